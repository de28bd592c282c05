#!/usr/bin/env python3
# ==============================================================================
# trace_chains.py : scan chains traced in a routed netlist
# ==============================================================================

import argparse
import json
import os
import re
import sys

# no bytecode folder beside the sources
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

BUFFER = re.compile(r"^(BUFx|HB\d)")
INVERTER = re.compile(r"^(INVx|CKINVDCx)")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
PLAIN_FLOP = re.compile(r"^DFF[HL]Q(N?)x")
CLOCK_GATE = re.compile(r"^ICGx")
SYNCHRONIZER = re.compile(r"_sync\.|reset_sync")

# Chains at the top pins that pass through a partition (the Interface
# specification, section 3.1): chain -> (instance, partition chain).
TOP_PARTITION_CHAINS = {
    **{chain: (f"u_slice{chain // 4}", chain % 4) for chain in range(16)},
    **{chain: ("u_merge", chain - 16) for chain in range(16, 20)},
}


def split_bit(bit):
    match = re.match(r"^(.*)\[(\d+)\]$", bit)
    if match:
        return match.group(1), int(match.group(2))
    return bit, None


def read_report(path):
    chains = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            header = re.match(r"^chain (\d+) clock (\S+) length (\d+)$", line.rstrip("\n"))
            if header:
                current = int(header.group(1))
                chains[current] = {"clock": header.group(2), "length": int(header.group(3)), "flops": []}
            elif line.startswith("  ") and current is not None and line.strip():
                chains[current]["flops"].append(line.strip().replace("\\[", "[").replace("\\]", "]"))
            elif line.strip():
                raise netlist.NetlistError(f"{path}:{number}: unparsed line {line.strip()[:60]!r}")
    for index, chain in chains.items():
        if len(chain["flops"]) != chain["length"]:
            raise netlist.NetlistError(f"{path}: chain {index} lists {len(chain['flops'])} flops "
                                       f"under length {chain['length']}")
    if not chains:
        raise netlist.NetlistError(f"{path}: no chain")
    return chains


class Design:
    def __init__(self, library, modules):
        self.library = library
        self.modules = modules
        self.source_memo = {}

    def base(self, cell):
        return self.library.kit_name(cell)

    # --------------------------------------------------------------------------
    # Chain walk, from a scan output back to an input port
    # --------------------------------------------------------------------------
    def walk(self, module, bit, path, chain):
        seen = set()
        while True:
            if bit in seen:
                chain["errors"].append(f"loop at {path}{bit}")
                return None
            seen.add(bit)
            if bit.startswith("const:"):
                chain["errors"].append(f"tied to constant {bit[6:]} at {path}")
                return None
            source = module.drivers.get(bit)
            if source is None:
                chain["errors"].append(f"undriven net {path}{bit}")
                return None
            if source[0] == "port":
                return source[2]
            if source[0] == "assign":
                bit = source[1]
                continue

            _, index, pin, pin_bit = source
            cell, name, pins = module.instances[index]
            base = self.base(cell)
            if cell in self.modules:
                child = self.modules[cell]
                exit_bit = pin if pin_bit is None else f"{pin}[{pin_bit}]"
                before = len(chain["stages"])
                reached = self.walk(child, exit_bit, f"{path}{name}/", chain)
                if reached is None:
                    return None
                entry_name, entry_index = split_bit(reached)
                chain["segments"].append({
                    "instance": f"{path}{name}", "module": cell, "exit": exit_bit, "entry": reached,
                    "stages": len(chain["stages"]) - before})
                bit = netlist.pin_bit(self.library, cell, pins, entry_name, entry_index)
                if bit is None:
                    chain["errors"].append(f"{path}{name} leaves {reached} open")
                    return None
            elif BUFFER.match(base):
                chain["buffers"] += 1
                bit = pins["A"][0]
            elif INVERTER.match(base):
                chain["inverters"] += 1
                bit = pins["A"][0]
            elif SCAN_FLOP.match(base) and pin == "QN":
                chain["stages"].append({"name": f"{path}{name}", "cell": cell, "kind": "scan", "inverting": True})
                bit = pins["SI"][0]
            elif PLAIN_FLOP.match(base):
                inverting = PLAIN_FLOP.match(base).group(1) == "N"
                chain["stages"].append({"name": f"{path}{name}", "cell": cell, "kind": "plain",
                                        "inverting": inverting})
                bit = pins["D"][0]
            else:
                chain["errors"].append(f"driven by {cell} {path}{name} pin {pin}")
                return None

    # --------------------------------------------------------------------------
    # Control sources: clocks, scan_en and test_mode
    # --------------------------------------------------------------------------
    def source(self, module, bit):
        """Input port behind a control net, and the inversions on the way."""
        key = (module.name, bit)
        if key in self.source_memo:
            return self.source_memo[key]
        inversions = 0
        result = None
        for _ in range(256):
            if bit.startswith("const:"):
                result = (f"constant {bit[6:]}", inversions)
                break
            source = module.drivers.get(bit)
            if source is None:
                result = (f"undriven {bit}", inversions)
                break
            if source[0] == "port":
                result = (source[2], inversions)
                break
            if source[0] == "assign":
                bit = source[1]
                continue
            _, index, pin, _ = source
            cell, name, pins = module.instances[index]
            base = self.base(cell)
            if BUFFER.match(base):
                bit = pins["A"][0]
            elif INVERTER.match(base):
                inversions += 1
                bit = pins["A"][0]
            elif CLOCK_GATE.match(base):
                bit = pins["CLK"][0]
            else:
                result = (f"{cell} {name}", inversions)
                break
        if result is None:
            result = (f"no port within 256 cells of {bit}", inversions)
        self.source_memo[key] = result
        return result


def check_control(design, module, pins, pin, expected, label, errors, clocks=None):
    reached, inversions = design.source(module, pins[pin][0])
    if clocks is not None:
        if reached not in clocks:
            errors.append(f"{label} {pin} comes from {reached}, not a clock port")
            return None
        if inversions % 2:
            errors.append(f"{label} {pin} is the inverse of {reached}")
    elif reached != expected or inversions % 2:
        errors.append(f"{label} {pin} comes from {reached} with {inversions} inversions, "
                      f"not from {expected}")
        return None
    return reached


# ------------------------------------------------------------------------------
# One level
# ------------------------------------------------------------------------------

def trace_level(design, level, reports):
    module = design.modules[level]
    errors = []
    if "scan_out" not in module.ports or "scan_in" not in module.ports:
        raise netlist.NetlistError(f"{level} has no scan_in or scan_out port")
    count = len(module.bits_of("scan_out"))
    clocks = {name for name in ("clk", "pclk") if name in module.ports}

    # Own scan flops and their controls
    own_flops = {}
    stage_clocks = {}
    for cell, name, pins in module.instances:
        base = design.base(cell)
        if SCAN_FLOP.match(base):
            own_flops[name] = check_control(design, module, pins, "CLK", None, name, errors, clocks)
            stage_clocks[name] = own_flops[name]
            check_control(design, module, pins, "SE", "scan_en", "scan flop " + name, errors)
        elif PLAIN_FLOP.match(base):
            stage_clocks[name] = design.source(module, pins["CLK"][0])[0]
        elif cell in design.modules:
            check_control(design, module, pins, "scan_en", "scan_en", name, errors)
            check_control(design, module, pins, "test_mode", "test_mode", name, errors)
            stage_clocks[name] = check_control(design, module, pins, "clk", None, name, errors, clocks)
        elif CLOCK_GATE.match(base):
            check_control(design, module, pins, "SE", "test_mode", "clock gate " + name, errors)

    chains = []
    for index in range(count):
        chain = {"index": index, "stages": [], "segments": [], "inverters": 0, "buffers": 0, "errors": []}
        reached = design.walk(module, f"scan_out[{index}]", "", chain)
        chain["stages"].reverse()
        chain["segments"].reverse()
        chain["source"] = reached
        if reached is not None and reached != f"scan_in[{index}]":
            chain["errors"].append(f"scan_out[{index}] is fed from {reached}, not scan_in[{index}]")
        chain["length"] = len(chain["stages"])
        chain["inversions"] = sum(s["inverting"] for s in chain["stages"]) + chain["inverters"]
        chain["parity"] = chain["inversions"] % 2
        scan_stages = sum(s["kind"] == "scan" for s in chain["stages"])
        if chain["parity"] != scan_stages % 2:
            chain["errors"].append(f"{chain['inversions']} inverting stages over {scan_stages} scan flops: "
                                   f"the links add an inversion")

        own = [s["name"] for s in chain["stages"] if "/" not in s["name"] and s["kind"] == "scan"]
        chain_clocks = {stage_clocks.get(s["name"]) for s in chain["stages"] if "/" not in s["name"]}
        chain_clocks |= {stage_clocks.get(s["instance"]) for s in chain["segments"]}
        if len(chain_clocks) > 1:
            chain["errors"].append(f"mixes clocks {sorted(str(c) for c in chain_clocks)}")
        chain["clock"] = chain_clocks.pop() if len(chain_clocks) == 1 else None
        for stage in chain["stages"]:
            if SYNCHRONIZER.search(stage["name"]):
                chain["errors"].append(f"synchronizer flop {stage['name']} in the chain")
        if chain["stages"]:
            chain["first"] = chain["stages"][0]["name"]
            chain["last"] = chain["stages"][-1]["name"]

        # Against the layout flow's report
        if level == "oqa_top" and index in TOP_PARTITION_CHAINS:
            instance, inner = TOP_PARTITION_CHAINS[index]
            compare_partition(chain, instance, inner, reports, design)
        else:
            compare_report(chain, own, reports.get(level, {}).get(index), f"{level} report chain {index}")
        chains.append(chain)

    # Every scan flop of this level in exactly one chain
    placed = {}
    for chain in chains:
        for stage in chain["stages"]:
            if "/" not in stage["name"] and stage["kind"] == "scan":
                placed.setdefault(stage["name"], []).append(chain["index"])
    orphans = sorted(set(own_flops) - set(placed))
    doubles = sorted(name for name, where in placed.items() if len(where) > 1)
    if orphans:
        errors.append(f"{len(orphans)} scan flops in no chain, first {orphans[0]}")
    if doubles:
        errors.append(f"{len(doubles)} scan flops in two chains, first {doubles[0]}")

    errors = list(dict.fromkeys(errors))
    return {"level": level, "chains": chains, "errors": errors, "scan_flops": len(own_flops),
            "orphans": orphans[:20]}


def compare_report(chain, own, reported, label):
    if reported is None:
        chain["errors"].append(f"{label} is missing")
        return
    chain["report_length"] = reported["length"]
    if own != reported["flops"]:
        position = next((i for i, (a, b) in enumerate(zip(own, reported["flops"])) if a != b),
                        min(len(own), len(reported["flops"])))
        chain["errors"].append(
            f"netlist order differs from {label} at flop {position}: "
            f"{len(own)} flops traced, {reported['length']} reported")
    if chain.get("clock") not in (None, reported["clock"]):
        chain["errors"].append(f"clock {chain['clock']} against {reported['clock']} in {label}")


def compare_partition(chain, instance, inner, reports, design):
    segments = chain["segments"]
    expected_exit = f"scan_out[{inner}]"
    expected_entry = f"scan_in[{inner}]"
    if len(segments) != 1 or segments[0]["instance"] != instance \
            or segments[0]["exit"] != expected_exit or segments[0]["entry"] != expected_entry:
        found = ", ".join(f"{s['instance']} {s['entry']} to {s['exit']}" for s in segments) or "none"
        chain["errors"].append(f"expected {instance} {expected_entry} to {expected_exit}, found {found}")
        return
    module = segments[0]["module"]
    inside = [s["name"].split("/", 1)[1] for s in chain["stages"] if s["name"].startswith(instance + "/")]
    first = next((i for i, s in enumerate(chain["stages"]) if s["name"].startswith(instance + "/")),
                 len(chain["stages"]))
    before = chain["stages"][:first]
    after = chain["stages"][first + len(inside):]
    chain["partition"] = {"instance": instance, "chain": inner, "length": len(inside)}
    chain["top_stages"] = {"before": [s["name"] for s in before], "after": [s["name"] for s in after]}
    compare_report(chain, inside, reports.get(module, {}).get(inner), f"{module} report chain {inner}")

    # The top registers a partition chain in plain flops that belong to no
    # chain: one after the partition, and at most one ahead of it.
    scan_stages = [s["name"] for s in before + after if s["kind"] != "plain"]
    if scan_stages:
        chain["errors"].append(f"top scan flops {', '.join(scan_stages)} in a partition chain")
    if len(after) != 1 or len(before) > 1:
        chain["errors"].append(f"{len(before)} top stages ahead of {instance} and {len(after)} behind it, "
                               f"where at most one and exactly one are expected")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--netlist", action="append", default=[], metavar="FILE")
    parser.add_argument("--report", action="append", default=[], metavar="MODULE=FILE")
    parser.add_argument("--kit", required=True, help="folder of the kit's cell models")
    parser.add_argument("--macro", action="append", default=[], metavar="FILE")
    parser.add_argument("--out", required=True, help="JSON result")
    options = parser.parse_args()

    library = netlist.Library()
    library.read_kit(options.kit)
    for path in options.macro:
        library.read_ansi(path)
    modules = {}
    for path in options.netlist:
        for name, module in netlist.read_netlist(path).items():
            if name in modules:
                raise netlist.NetlistError(f"module {name} read twice")
            modules[name] = module
            library.add_module(module)
    if options.level not in modules:
        raise netlist.NetlistError(f"no module {options.level} in the netlists")
    for module in modules.values():
        netlist.build_drivers(module, library)

    reports = {}
    for entry in options.report:
        name, path = entry.split("=", 1)
        reports[name] = read_report(path)

    result = trace_level(Design(library, modules), options.level, reports)
    with open(options.out, "w") as handle:
        json.dump(result, handle, indent=1)

    failed = bool(result["errors"])
    print(f"{options.level}: {result['scan_flops']} scan flops of its own")
    print(f"{'chain':>5}  {'clock':<5}  {'bits':>5}  {'report':>6}  {'inv':>5}  {'parity':<6}  {'bufs':>4}  last stage")
    for chain in result["chains"]:
        reported = chain.get("report_length", "-")
        if "partition" in chain:
            top_stages = len(chain["top_stages"]["before"]) + len(chain["top_stages"]["after"])
            reported = f"{reported}+{top_stages}"
        print(f"{chain['index']:>5}  {str(chain['clock']):<5}  {chain['length']:>5}  {reported:>6}  "
              f"{chain['inversions']:>5}  {'odd' if chain['parity'] else 'even':<6}  {chain['buffers']:>4}  "
              f"{chain.get('last', '-')}")
        for error in chain["errors"]:
            print(f"ERROR chain {chain['index']}: {error}")
            failed = True
    for error in result["errors"]:
        print(f"ERROR {error}")
    print("TRACE FAIL" if failed else "TRACE PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (netlist.NetlistError, OSError, KeyError, ValueError) as error:
        print(f"ERROR {error}")
        print("TRACE FAIL")
        sys.exit(2)
