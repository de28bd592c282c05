#!/usr/bin/env python3
# ==============================================================================
# eco_patch.py : netlist patch between two syntheses of the top
# ==============================================================================
#
# usage: scripts/eco_patch.py BASE_NETLIST NEW_NETLIST OUTPUT --liberty FILE...
#                              --layout BASE_LAYOUT_NETLIST [--commit SHA]
#
# Gate and net names differ between two syntheses, and register names do
# not, so every endpoint (register data pin, output port, partition or memory
# input) is keyed by name. An endpoint has changed when it is new, when its
# cone reads a new register, or when both syntheses, simulated on the same
# random values of the registers, ports and macro outputs, give it different
# values. A changed endpoint takes the new synthesis's cone, down to any net
# whose cone hash equals one of the base's, which the base's own gate then
# drives, if the base layout still holds that gate. Base gates that feed only
# changed endpoints are removed where the layout holds them. Sameness
# rests on simulation here, and the equivalence check of the ECO netlist
# proves it.

import argparse
import hashlib
import random
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
PREFIX = "eco_1_1"
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")


class NetlistError(Exception):
    pass


def strip(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def split_concat(text):
    text = text.strip()
    if text.startswith("{"):
        return [strip(part) for part in text[1:-1].split(",")]
    return [strip(text)]


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.cells = {}
        self.macros = {}
        self.driver = {}
        self.loads = {}
        self.read(path)

    def read(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(");", text.index("module ")) + 2:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            head = statement.split(None, 1)[0]
            if head in ("input", "output"):
                self.read_port(head, statement)
            elif head == "wire":
                continue
            elif head == "assign":
                raise NetlistError(f"{path}: assign statements are not handled: {statement[:60]}")
            else:
                self.read_instance(statement)

    def read_port(self, direction, statement):
        match = re.match(r"^(input|output)\s*(\[(\d+):(\d+)\])?\s*(\S+)$", statement)
        if not match:
            raise NetlistError(f"{self.path}: unparsed port {statement[:60]}")
        name = strip(match.group(5))
        if match.group(2):
            high, low = int(match.group(3)), int(match.group(4))
            for bit in range(min(high, low), max(high, low) + 1):
                self.ports[f"{name}[{bit}]"] = direction
        else:
            self.ports[name] = direction

    def read_instance(self, statement):
        match = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, flags=re.S)
        if not match:
            raise NetlistError(f"{self.path}: unparsed statement {statement[:60]}")
        master, name, pins = match.group(1), strip(match.group(2)), match.group(3)
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(((?:[^()]|\{[^}]*\})*)\)", pins, flags=re.S):
            connections[pin] = split_concat(net)
        if "_ASAP7_" in master:
            cell = {"master": master, "pins": {pin: nets[0] for pin, nets in connections.items()}}
            self.cells[name] = cell
            for pin, net in cell["pins"].items():
                if pin in OUTPUT_PINS:
                    if net in self.driver:
                        raise NetlistError(f"{self.path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        else:
            self.macros[name] = {"master": master, "pins": connections}

    def macro_bits(self):
        # (macro, pin, bit) of every macro connection, by net
        bits = {}
        for name, macro in self.macros.items():
            for pin, nets in macro["pins"].items():
                width = len(nets)
                for index, net in enumerate(nets):
                    key = f"{name}/{pin}[{width - 1 - index}]" if width > 1 else f"{name}/{pin}"
                    bits.setdefault(net, []).append(key)
        return bits


def is_register(cell):
    return bool(REGISTER.match(cell["master"]))


class Cones:
    def __init__(self, netlist):
        self.netlist = netlist
        self.macro_bits = netlist.macro_bits()
        self.hashes = {}

    def leaf(self, net):
        netlist = self.netlist
        if net in netlist.ports and netlist.ports[net] == "input":
            return f"port:{net}"
        if net in netlist.driver:
            name, pin = netlist.driver[net]
            if is_register(netlist.cells[name]):
                return f"reg:{name}/{pin}"
            return None
        if net in self.macro_bits:
            return "macro:" + "|".join(sorted(self.macro_bits[net]))
        raise NetlistError(f"{netlist.path}: net {net} has no driver")

    def net_hash(self, net):
        if net in self.hashes:
            return self.hashes[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.hashes:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.hashes[current] = leaf
                stack.pop()
                continue
            name, pin = self.netlist.driver[current]
            cell = self.netlist.cells[name]
            inputs = sorted((p, n) for p, n in cell["pins"].items() if p not in OUTPUT_PINS)
            missing = [n for _, n in inputs if n not in self.hashes]
            if missing:
                stack.extend(missing)
                continue
            text = cell["master"] + "/" + pin + "(" + ",".join(f"{p}={self.hashes[n]}" for p, n in inputs) + ")"
            self.hashes[current] = "h:" + hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.hashes[net]

    def cone_nets(self, net):
        nets = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in nets:
                continue
            nets.add(current)
            if self.leaf(current) is not None:
                continue
            name, _ = self.netlist.driver[current]
            for pin, input_net in self.netlist.cells[name]["pins"].items():
                if pin not in OUTPUT_PINS:
                    stack.append(input_net)
        return nets

    def cone_cells(self, net):
        cells = set()
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if self.leaf(current) is not None:
                continue
            name, _ = self.netlist.driver[current]
            cells.add(name)
            for pin, input_net in self.netlist.cells[name]["pins"].items():
                if pin not in OUTPUT_PINS:
                    stack.append(input_net)
        return cells


def endpoints(netlist):
    # endpoint key -> net
    points = {}
    for name, cell in netlist.cells.items():
        if is_register(cell):
            for pin, net in cell["pins"].items():
                if pin not in OUTPUT_PINS and pin not in ("CLK",):
                    points[f"reg:{name}/{pin}"] = net
    for port, direction in netlist.ports.items():
        if direction == "output":
            points[f"port:{port}"] = port
    for name, macro in netlist.macros.items():
        for pin, nets in macro["pins"].items():
            width = len(nets)
            for index, net in enumerate(nets):
                key = f"{name}/{pin}[{width - 1 - index}]" if width > 1 else f"{name}/{pin}"
                # macro outputs are leaves, not endpoints
                if net in netlist.driver or (net in netlist.ports and netlist.ports[net] == "input"):
                    points[f"macro:{key}"] = net
    return points


def read_functions(paths):
    functions = {}
    for path in paths:
        text = open(path).read()
        starts = [match for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            block = text[match.end():end]
            outputs = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", block):
                body = block[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*(\w+)", body)
                function = re.search(r"(?<!_)function\s*:\s*\"([^\"]*)\"", body)
                if direction and direction.group(1) == "output" and function:
                    outputs[pin.group(1)] = function.group(1)
            if outputs:
                functions[match.group(1)] = outputs
    return functions


def compile_function(text):
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b([A-Za-z]\w*)\b", r"v['\1']", expression)
    return compile(expression.strip(), text, "eval")


class Simulator:
    def __init__(self, netlist, cones, functions, width, leaf_values):
        self.netlist = netlist
        self.cones = cones
        self.functions = functions
        self.mask = (1 << width) - 1
        self.leaf_values = leaf_values
        self.values = {}
        self.compiled = {}

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            leaf = self.cones.leaf(current)
            if leaf is not None:
                self.values[current] = self.leaf_values(leaf)
                stack.pop()
                continue
            name, pin = self.netlist.driver[current]
            cell = self.netlist.cells[name]
            inputs = {p: n for p, n in cell["pins"].items() if p not in OUTPUT_PINS}
            missing = [n for n in inputs.values() if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            key = (cell["master"], pin)
            if key not in self.compiled:
                function = self.functions.get(cell["master"], {}).get(pin)
                if function is None:
                    raise NetlistError(f"no Liberty function for {cell['master']} pin {pin}")
                self.compiled[key] = compile_function(function)
            v = {p: self.values[n] for p, n in inputs.items()}
            self.values[current] = eval(self.compiled[key], {}, {"v": v}) & self.mask
            stack.pop()
        return self.values[net]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("new")
    parser.add_argument("output")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--commit", default="unknown")
    parser.add_argument("--patterns", type=int, default=4096)
    arguments = parser.parse_args()
    functions = read_functions(arguments.liberty)
    layout_cells = set()
    instance = re.compile(r"^\s*\w+\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
    with open(arguments.layout) as handle:
        for line in handle:
            match = instance.match(line)
            if match:
                layout_cells.add(strip(match.group(1)))
    if not layout_cells:
        print(f"eco_patch: no instance in {arguments.layout}")
        return 1
    if not functions:
        print("eco_patch: no cell functions in the Liberty files")
        return 1

    try:
        base = Netlist(arguments.base)
        new = Netlist(arguments.new)
    except (NetlistError, OSError, ValueError) as error:
        print(f"eco_patch: {error}")
        return 1
    base_cones = Cones(base)
    new_cones = Cones(new)
    base_points = endpoints(base)
    new_points = endpoints(new)

    removed_points = sorted(set(base_points) - set(new_points))
    if removed_points:
        print(f"eco_patch: endpoints of the base missing from the new netlist: {removed_points[:5]}")
        return 1
    # random values of every leaf, the same in both netlists
    leaf_seed = random.Random(1)
    leaf_table = {}

    def leaf_values(leaf):
        if leaf not in leaf_table:
            leaf_table[leaf] = leaf_seed.getrandbits(arguments.patterns)
        return leaf_table[leaf]

    new_registers = sorted(name for name, cell in new.cells.items()
                           if is_register(cell) and name not in base.cells)
    new_leaves = {f"reg:{name}/{pin}" for name in new_registers for pin in new.cells[name]["pins"]}
    try:
        base_sim = Simulator(base, base_cones, functions, arguments.patterns, leaf_values)
        new_sim = Simulator(new, new_cones, functions, arguments.patterns, leaf_values)
        changed = []
        for key, net in sorted(new_points.items()):
            if key not in base_points:
                changed.append(key)
                continue
            cone_leaves = {new_cones.leaf(n) for n in new_cones.cone_nets(net)}
            if cone_leaves & new_leaves:
                changed.append(key)
                continue
            if new_sim.value(net) != base_sim.value(base_points[key]):
                changed.append(key)
        kept = [key for key in base_points if key not in changed]
    except NetlistError as error:
        print(f"eco_patch: {error}")
        return 1

    for name in new_registers:
        if not new.cells[name]["master"].startswith("DFFHQN"):
            print(f"eco_patch: new register {name} is a {new.cells[name]['master']}, not a plain flop")
            return 1

    # New gates of the changed cones, down to nets that a base gate already
    # computes in the same way.
    base_drivers = {}
    for net, (name, pin) in base.driver.items():
        if not is_register(base.cells[name]) and name in layout_cells:
            base_drivers.setdefault(base_cones.net_hash(net), (name, pin))
    reused = {}
    added = set()
    stack = [new_points[key] for key in changed]
    stack += [net for name in new_registers for pin, net in new.cells[name]["pins"].items()
              if pin not in OUTPUT_PINS and pin != "CLK"]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if new_cones.leaf(net) is not None:
            continue
        match = base_drivers.get(new_cones.net_hash(net))
        if match is not None:
            reused[net] = match
            continue
        name, _ = new.driver[net]
        added.add(name)
        for pin, input_net in new.cells[name]["pins"].items():
            if pin not in OUTPUT_PINS:
                stack.append(input_net)
    added_gates = sorted(added)

    # base gates feeding only changed endpoints, and not reused
    used = set()
    for key in kept:
        used |= base_cones.cone_cells(base_points[key])
    for name, pin in reused.values():
        used |= {name} | base_cones.cone_cells(base.cells[name]["pins"][pin])
    removed = set()
    for key in changed:
        if key in base_points:
            removed |= base_cones.cone_cells(base_points[key]) - used
    absent = sorted(removed - layout_cells)
    removed = sorted(removed & layout_cells)

    # nets of the patch: leaves of the base design, or nets of new cells
    # Gate and net names of the new synthesis can repeat the base's, so the
    # patch's own take a prefix.
    def new_net(net):
        return f"new:{net}" if net in new.ports else f"new:{PREFIX}{net}"

    def new_cell(name):
        return name if name in new_registers else f"{PREFIX}{name}"

    def reference(net):
        if net in reused:
            return "cell:{}/{}".format(*reused[net])
        leaf = new_cones.leaf(net)
        if leaf is None:
            return new_net(net)
        if leaf.startswith("reg:"):
            name = leaf[4:].split("/")[0]
            if name in new_registers:
                return new_net(net)
            return leaf
        if leaf.startswith("macro:"):
            return leaf.split("|")[0]
        return leaf

    lines = [
        "# ============================================================================",
        "# eco_1_1.patch : netlist patch of release 1.1 on the top of release 1.0",
        "# ============================================================================",
        f"# Generated by scripts/eco_patch.py from {arguments.base}, the routed base's",
        f"# netlist and the synthesis of the RTL at commit {arguments.commit}.",
        "# Do not edit.",
        "#",
        "# register NAME MASTER      new register (a plain flop of the synthesis)",
        "# cell NAME MASTER          new gate",
        "# pin NAME PIN NET          connection of a new cell",
        "# endpoint KEY NET          existing endpoint moved to a net of the patch",
        "# port NAME NET             new output port and its driver's net",
        "# remove NAME               base gate that feeds only changed endpoints",
        "# NET is new:NAME (made by the patch), or in the base design reg:INSTANCE/PIN",
        "# (a register's output), cell:INSTANCE/PIN (a gate's output), port:NAME or",
        "# macro:INSTANCE/PIN[BIT]; clock:NAME is the clock port of a new register.",
        "",
    ]
    for key in changed:
        lines.append(f"# changed {key}")
    lines.append("")
    for name in new_registers:
        lines.append(f"register {name} {new.cells[name]['master']}")
    for name in added_gates:
        lines.append(f"cell {new_cell(name)} {new.cells[name]['master']}")
    for name in new_registers + added_gates:
        for pin, net in sorted(new.cells[name]["pins"].items()):
            if name in new_registers and pin == "CLK":
                lines.append(f"pin {new_cell(name)} {pin} clock:{net}")
                continue
            lines.append(f"pin {new_cell(name)} {pin} {reference(net)}")
    for key in changed:
        if key.startswith("port:"):
            port = key[5:]
            if port in base.ports:
                lines.append(f"endpoint {key} {reference(new_points[key])}")
            else:
                lines.append(f"port {port} {reference(new_points[key])}")
        elif key.startswith("reg:") and key[4:].split("/")[0] in new_registers:
            continue
        else:
            lines.append(f"endpoint {key} {reference(new_points[key])}")
    for name in removed:
        lines.append(f"remove {name}")
    for name in absent:
        lines.append(f"# absent from the layout {name}")
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"eco_patch: {len(changed)} endpoints changed, {len(new_registers)} registers and "
          f"{len(added_gates)} gates added, {len(reused)} base gates reused, {len(removed)} gates removed, "
          f"{len(absent)} more absent from the layout")
    return 0


if __name__ == "__main__":
    sys.exit(main())
