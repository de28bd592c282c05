#!/usr/bin/env python3
# ==============================================================================
# damage_netlist.py : netlist copies with one broken scan link
# ==============================================================================

import argparse
import os
import re
import sys

# no bytecode folder beside the sources
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402
import trace_chains  # noqa: E402


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


class Editor:
    """Pin edits on the raw text, so that every other line stays as written."""

    def __init__(self, text):
        self.text = text

    def block(self, instance):
        pattern = re.compile(r"^ \w+ " + re.escape(verilog_name(instance)) + r"\s*\((.*?)\);",
                             re.MULTILINE | re.DOTALL)
        match = pattern.search(self.text)
        if match is None:
            raise netlist.NetlistError(f"instance {instance} not found")
        return match

    def pin(self, instance, pin):
        match = self.block(instance)
        connection = re.search(r"\." + pin + r"\((.*?)\)(?=,\s*\.|\s*$)", match.group(1), re.DOTALL)
        if connection is None:
            raise netlist.NetlistError(f"{instance} has no pin {pin}")
        return connection.group(1)

    def set_pin(self, instance, pin, value):
        match = self.block(instance)
        body = match.group(1)
        connection = re.search(r"\." + pin + r"\((.*?)\)(?=,\s*\.|\s*$)", body, re.DOTALL)
        body = body[:connection.start(1)] + value + body[connection.end(1):]
        start, end = match.span(1)
        self.text = self.text[:start] + body + self.text[end:]

    def set_cell(self, instance, cell):
        match = self.block(instance)
        line_start = match.start()
        old = re.match(r"^ (\w+) ", self.text[line_start:]).group(1)
        self.text = self.text[:line_start + 1] + cell + self.text[line_start + 1 + len(old):]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["swap", "tie", "gate", "order", "invert"])
    parser.add_argument("netlist")
    parser.add_argument("report")
    parser.add_argument("out")
    parser.add_argument("--kit", required=True)
    parser.add_argument("--macro", action="append", default=[], metavar="FILE")
    options = parser.parse_args()

    with open(options.netlist) as handle:
        editor = Editor(handle.read())
    chains = trace_chains.read_report(options.report)
    if len(chains) < 4:
        raise netlist.NetlistError("the damage cases need four chains")

    if options.kind == "swap":
        # scan inputs of two flops in chains 0 and 1 exchanged
        first = chains[0]["flops"][len(chains[0]["flops"]) // 2]
        second = chains[1]["flops"][len(chains[1]["flops"]) // 2]
        first_net, second_net = editor.pin(first, "SI"), editor.pin(second, "SI")
        editor.set_pin(first, "SI", second_net)
        editor.set_pin(second, "SI", first_net)
        print(f"swapped SI of {first} (chain 0) and {second} (chain 1)")

    elif options.kind == "tie":
        tie = re.search(r"^ TIELOx1_ASAP7_75t_\w+ \S+ *\(\.L\((.*?)\)\);", editor.text, re.MULTILINE)
        if tie is None:
            raise netlist.NetlistError("no TIELO cell in the netlist")
        victim = chains[2]["flops"][len(chains[2]["flops"]) // 2]
        editor.set_pin(victim, "SI", tie.group(1))
        print(f"tied SI of {victim} (chain 2) to the TIELO net {tie.group(1).strip()}")

    elif options.kind == "gate":
        # a clock gate's test enable taken from its own enable
        gate = re.search(r"^ ICGx\w+ (\S+) *\(", editor.text, re.MULTILINE)
        if gate is None:
            raise netlist.NetlistError("no clock gate in the netlist")
        name = gate.group(1).lstrip("\\")
        editor.set_pin(name, "SE", editor.pin(name, "ENA"))
        print(f"test enable of clock gate {name} now follows its enable")

    elif options.kind == "order":
        # a, A, B, d becomes a, B, A, d: same length and inversions
        flops = chains[3]["flops"]
        position = len(flops) // 2
        first, second, after = flops[position], flops[position + 1], flops[position + 2]
        into_first, into_second, into_after = (editor.pin(name, "SI") for name in (first, second, after))
        editor.set_pin(second, "SI", into_first)
        editor.set_pin(first, "SI", into_after)
        editor.set_pin(after, "SI", into_second)
        print(f"exchanged {first} and {second} in chain 3")

    else:
        # a link buffer becomes an inverter, in the second half of chain 0
        # if one stands there, else in the first chain that has one
        library = netlist.Library()
        library.read_kit(options.kit)
        for path in options.macro:
            library.read_ansi(path)
        modules = netlist.parse_modules(editor.text)
        module = next(iter(modules.values()))
        drivers = netlist.build_drivers(module, library)
        by_name = {name: pins for _, name, pins in module.instances}
        candidates = [(0, name) for name in chains[0]["flops"][len(chains[0]["flops"]) // 2:]]
        for index, chain in sorted(chains.items()):
            candidates += [(index, name) for name in chain["flops"]]
        for index, name in candidates:
            source = drivers.get(by_name[name]["SI"][0])
            if source and source[0] == "cell":
                cell, buffer, _ = module.instances[source[1]]
                if cell.startswith("BUFx"):
                    editor.set_cell(buffer, "INVx2_ASAP7_75t_R")
                    print(f"buffer {buffer} ({cell}) before {name} in chain {index} is now INVx2")
                    break
        else:
            raise netlist.NetlistError("no buffer drives an SI pin in any chain")

    with open(options.out, "w") as handle:
        handle.write(editor.text)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (netlist.NetlistError, OSError, KeyError) as error:
        print(f"ERROR {error}")
        sys.exit(2)
