# ==============================================================================
# netlist.py : structural reader for flat routed Verilog netlists
# ==============================================================================

import os
import re

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<punct>[()\[\]{},;.:=#])
""", re.VERBOSE)

COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.DOTALL)

KIT_FLAVOUR = re.compile(r"^(\w+_ASAP7_75t_)(R|L|SL)$")


class NetlistError(Exception):
    pass


def tokens(text):
    text = COMMENT.sub(" ", text)
    position = 0
    result = []
    for match in TOKEN.finditer(text):
        gap = text[position:match.start()]
        if gap.strip():
            raise NetlistError(f"unparsed text {gap.strip()[:40]!r}")
        position = match.end()
        kind = match.lastgroup
        value = match.group()
        if kind == "escaped":
            kind, value = "name", value[1:]
        result.append((kind, value))
    if text[position:].strip():
        raise NetlistError(f"unparsed text {text[position:].strip()[:40]!r}")
    return result


def constant_bits(text, width=None):
    if "'" not in text:
        value = format(int(text), "b")
        size = width or 32
        return ["const:" + bit for bit in value.rjust(size, "0")[-size:]]
    size, rest = text.split("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "").lower()
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if per_digit is None:
        value = format(int(digits), "b")
    else:
        value = "".join(
            c * per_digit if c in "xz" else format(int(c, 16), "b").rjust(per_digit, "0")
            for c in digits)
    size = int(size) if size else len(value)
    return ["const:" + bit for bit in value.rjust(size, "0")[-size:]]


# ------------------------------------------------------------------------------
# Modules
# ------------------------------------------------------------------------------

class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}        # name -> (direction, msb, lsb) with None for scalars
        self.wires = {}        # name -> (msb, lsb)
        self.instances = []    # (cell, name, {pin: [bits]})
        self.assigns = []      # (lhs bits, rhs bits)
        self.drivers = None

    def range_of(self, name):
        if name in self.ports:
            return self.ports[name][1:]
        return self.wires.get(name, (None, None))

    def bits_of(self, name):
        msb, lsb = self.range_of(name)
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]

    def port_bits(self, name):
        return self.bits_of(name)


def read_range(stream):
    if stream.peek() != "[":
        return None, None
    stream.take("[")
    msb = int(stream.take())
    stream.take(":")
    lsb = int(stream.take())
    stream.take("]")
    return msb, lsb


class Stream:
    def __init__(self, items):
        self.items = items
        self.index = 0

    def peek(self, offset=0):
        if self.index + offset >= len(self.items):
            return None
        return self.items[self.index + offset][1]

    def take(self, expected=None):
        if self.index >= len(self.items):
            raise NetlistError("unexpected end of file")
        value = self.items[self.index][1]
        if expected is not None and value != expected:
            raise NetlistError(f"expected {expected!r}, found {value!r}")
        self.index += 1
        return value

    def kind(self):
        return self.items[self.index][0]


def read_expression(stream, module):
    """Bits of a connection expression, most significant first."""
    if stream.peek() == "{":
        stream.take("{")
        bits = []
        while True:
            bits += read_expression(stream, module)
            if stream.peek() == ",":
                stream.take(",")
                continue
            stream.take("}")
            return bits
    if stream.kind() == "number":
        return constant_bits(stream.take())
    name = stream.take()
    if stream.peek() == "[":
        stream.take("[")
        high = int(stream.take())
        if stream.peek() == ":":
            stream.take(":")
            low = int(stream.take())
            stream.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        stream.take("]")
        return [f"{name}[{high}]"]
    return module.bits_of(name)


def parse_modules(text):
    stream = Stream(tokens(text))
    modules = {}
    while stream.peek() is not None:
        stream.take("module")
        module = Module(stream.take())
        stream.take("(")
        while stream.peek() != ")":
            name = stream.take()
            if name != ",":
                module.port_order.append(name)
        stream.take(")")
        stream.take(";")

        while stream.peek() != "endmodule":
            word = stream.take()
            if word in ("input", "output", "inout"):
                msb, lsb = read_range(stream)
                while True:
                    module.ports[stream.take()] = (word, msb, lsb)
                    if stream.take() == ";":
                        break
            elif word == "wire":
                msb, lsb = read_range(stream)
                while True:
                    module.wires[stream.take()] = (msb, lsb)
                    if stream.take() == ";":
                        break
            elif word == "assign":
                lhs = read_expression(stream, module)
                stream.take("=")
                rhs = read_expression(stream, module)
                stream.take(";")
                module.assigns.append((lhs, rhs))
            else:
                cell = word
                name = stream.take()
                pins = {}
                stream.take("(")
                while stream.peek() != ")":
                    stream.take(".")
                    pin = stream.take()
                    stream.take("(")
                    pins[pin] = [] if stream.peek() == ")" else read_expression(stream, module)
                    stream.take(")")
                    if stream.peek() == ",":
                        stream.take(",")
                stream.take(")")
                stream.take(";")
                module.instances.append((cell, name, pins))
        stream.take("endmodule")
        modules[module.name] = module
    return modules


def read_netlist(path):
    with open(path) as handle:
        return parse_modules(handle.read())


# ------------------------------------------------------------------------------
# Pin directions
# ------------------------------------------------------------------------------

class Library:
    """Output pins of kit cells, macros and loaded modules."""

    def __init__(self):
        self.outputs = {}
        self.widths = {}

    def read_kit(self, folder):
        found = 0
        for entry in sorted(os.listdir(folder)):
            if not entry.startswith("asap7sc7p5t_") or not entry.endswith(".v"):
                continue
            with open(os.path.join(folder, entry)) as handle:
                text = COMMENT.sub(" ", handle.read())
            for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.DOTALL):
                name, body = match.group(1), match.group(3)
                outputs = set()
                for declaration in re.finditer(r"\boutput\s+(?:reg\s+)?([\w\s,]+);", body):
                    outputs.update(p.strip() for p in declaration.group(1).split(","))
                self.outputs[name] = outputs
                found += 1
        if not found:
            raise NetlistError(f"no cell models in {folder}")

    def read_ansi(self, path):
        with open(path) as handle:
            text = COMMENT.sub(" ", handle.read())
        for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\);", text, re.DOTALL):
            outputs = set()
            widths = {}
            for port in re.finditer(r"\b(input|output)\s+(?:logic|wire|reg)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)",
                                    match.group(2)):
                direction, msb, lsb, name = port.groups()
                if direction == "output":
                    outputs.add(name)
                widths[name] = (int(msb), int(lsb)) if msb else (None, None)
            self.outputs[match.group(1)] = outputs
            self.widths[match.group(1)] = widths

    def add_module(self, module):
        self.outputs[module.name] = {n for n, p in module.ports.items() if p[0] == "output"}
        self.widths[module.name] = {n: p[1:] for n, p in module.ports.items()}

    def kit_name(self, cell):
        """The flavour that the kit models, since only RVT models ship."""
        match = KIT_FLAVOUR.match(cell)
        if match and cell not in self.outputs:
            return match.group(1) + "R"
        return cell

    def output_pins(self, cell):
        name = self.kit_name(cell)
        if name not in self.outputs:
            raise NetlistError(f"no model for cell {cell}")
        return self.outputs[name]


def pin_index(library, cell, pin, position, count):
    """Index of the bit at position in a bus pin's connection."""
    msb, lsb = library.widths.get(cell, {}).get(pin, (None, None))
    if msb is None:
        return None if count == 1 else count - 1 - position
    return msb - position if msb >= lsb else msb + position


def build_drivers(module, library):
    """Map every driven bit to its source."""
    drivers = {}

    def claim(bit, source):
        if bit.startswith("const:"):
            return
        if bit in drivers:
            raise NetlistError(f"{module.name}: {bit} has two drivers")
        drivers[bit] = source

    for name, (direction, _, _) in module.ports.items():
        if direction == "input":
            for bit in module.bits_of(name):
                claim(bit, ("port", name, bit))
    for index, (cell, _, pins) in enumerate(module.instances):
        outputs = library.output_pins(cell)
        for pin, bits in pins.items():
            if pin in outputs:
                for position, bit in enumerate(bits):
                    claim(bit, ("cell", index, pin, pin_index(library, cell, pin, position, len(bits))))
    for lhs, rhs in module.assigns:
        if len(lhs) != len(rhs):
            raise NetlistError(f"{module.name}: assign of unequal widths")
        for left, right in zip(lhs, rhs):
            claim(left, ("assign", right))
    module.drivers = drivers
    return drivers


def pin_bit(library, cell, pins, pin, index):
    bits = pins.get(pin)
    if bits is None:
        return None
    if index is None:
        return bits[0] if bits else None
    msb, lsb = library.widths.get(cell, {}).get(pin, (len(bits) - 1, 0))
    position = msb - index if msb >= lsb else index - msb
    return bits[position] if 0 <= position < len(bits) else None
