#!/usr/bin/env python3
# ==============================================================================
# power_table.py : power of a sign-off run by unit and kind
# ==============================================================================

import argparse
import csv
import json
import os
import re
import sys
import tomllib
from collections import Counter, defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PARTITIONS = ("oqa_slice", "oqa_merge")
KINDS = ["macro", "partition", "clock tree", "clock gates", "registers gated", "registers free", "registers", "logic"]
CLOCK_NAMES = re.compile(r"^(clkbuf_|bank_clock|lane_clock|htree_|clock_pad|clknet_)")
REGISTER_CELLS = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
BUFFER_CELLS = re.compile(r"^(BUF|INV|HB|CKINV|CKBUF)")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN", "rd_out", "rdata_out"}
CLOCK_PINS = {"CLK", "clk", "wclk", "rclk"}
TOLERANCE = 0.005


def fail(text):
    print("POWER TABLE FAIL " + text)
    sys.exit(1)


# ==============================================================================
# Inputs
# ==============================================================================

def read_instances(path):
    if not os.path.isfile(path):
        fail(f"{path} not found")
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: header not understood: {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                rows.append((fields[0], fields[1], *[float(value) for value in fields[2:]]))
            except ValueError:
                fail(f"{path} line {number} not understood: {line.strip()}")
    if not rows:
        fail(f"{path} holds no instance")
    return rows


def config_macro_mw(path):
    """power.macro_mw of a configuration and every file it includes."""
    found, seen, queue = {}, set(), [path]
    while queue:
        name = queue.pop()
        full = os.path.join(ROOT, name) if not os.path.isabs(name) else name
        if full in seen:
            continue
        seen.add(full)
        if not os.path.isfile(full):
            fail(f"configuration {full} not found")
        with open(full, "rb") as handle:
            config = tomllib.load(handle)
        include = config.get("include", [])
        queue += [include] if isinstance(include, str) else include
        found |= config.get("power", {}).get("macro_mw", {})
    return found


def block_mw_from_notes(report):
    notes = report.get("checks", {}).get("power", {}).get("notes", [])
    return {match[1]: float(match[2]) for note in notes
            if (match := re.match(r"each (\S+) counts with the ([\d.]+) mW of its own run", note))}


# ==============================================================================
# Netlist
# ==============================================================================

def read_netlist(path):
    """{instance: (cell, {pin: net})} of a flat Verilog netlist."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//.*", "", text)
    instances = {}
    statement = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*)\)\s*$", re.S)
    for part in text.split(";"):
        match = statement.match(part)
        if not match or match[1] in ("module", "input", "output", "inout", "wire", "assign", "reg"):
            continue
        name = match[2][1:] if match[2].startswith("\\") else match[2]
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:[^()]|\{[^}]*\})*?)\s*\)", match[3])}
        instances[name.strip()] = (match[1], pins)
    if not instances:
        fail(f"{path}: no instance read")
    return instances


def clock_structure(instances):
    """Clock tree cells by tracing clock pins back through buffers, and registers behind a clock gate."""
    driver = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                driver[net] = name

    def source(net, seen):
        while net in driver and net not in seen:
            seen.add(net)
            name = driver[net]
            cell, pins = instances[name]
            if cell.startswith("ICG"):
                return name, "gate"
            if BUFFER_CELLS.match(cell) and "A" in pins:
                net = pins["A"]
                continue
            return name, "other"
        return None, "port"

    tree, gated = set(), set()
    for name, (cell, pins) in instances.items():
        for pin in CLOCK_PINS & pins.keys():
            seen = set()
            origin, kind = source(pins[pin], seen)
            tree.update(driver[net] for net in seen if net in driver and not instances[driver[net]][0].startswith("ICG"))
            if kind == "gate" and REGISTER_CELLS.match(cell):
                gated.add(name)
    return tree, gated


def attribute_flat(instances, unit_of):
    """Units of cells without a hierarchical name, from the named cells they drive, else those that drive them."""
    loads, drivers = defaultdict(list), defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            (drivers if pin in OUTPUT_PINS else loads)[net].append(name)
    found = dict(unit_of)
    pending = [name for name in instances if name not in found]
    for direction in ("fanout", "fanin"):
        changed = True
        while changed and pending:
            changed, still = False, []
            for name in pending:
                cell, pins = instances[name]
                votes = Counter()
                for pin, net in pins.items():
                    if (pin in OUTPUT_PINS) == (direction == "fanout"):
                        for other in (loads if direction == "fanout" else drivers)[net]:
                            if other != name and other in found:
                                votes[found[other]] += 1
                if votes:
                    found[name] = votes.most_common(1)[0][0]
                    changed = True
                else:
                    still.append(name)
            pending = still
    return found


# ==============================================================================
# Classification
# ==============================================================================

def unit_of_name(level, name):
    if "." not in name:
        return None
    head = name.split(".")[0]
    return head


def kind_of(cell, name, tree, gated, split):
    if cell.startswith(("fakeram", "fakeregfile")):
        return "macro"
    if cell in PARTITIONS:
        return "partition"
    if cell.startswith("ICG"):
        return "clock gates"
    if REGISTER_CELLS.match(cell):
        if not split:
            return "registers"
        return "registers gated" if name in gated else "registers free"
    if CLOCK_NAMES.match(name) or name in tree:
        return "clock tree"
    return "logic"


def table(level, rows, netlist, extras, unit_names):
    split = netlist is not None
    tree, gated, attributed = set(), set(), {}
    if split:
        instances = read_netlist(netlist)
        tree, gated = clock_structure(instances)
        named = {name: unit_of_name(level, name) for name in instances if unit_of_name(level, name)}
        # Clock cells are shared, so they stay with the level rather than a
        # unit. A partition draws no flat cell of the top into itself.
        attributed = attribute_flat({name: value for name, value in instances.items()
                                     if name not in tree and value[0] not in PARTITIONS}, named)
    cells = defaultdict(lambda: defaultdict(float))
    leakage = defaultdict(float)
    counts = defaultdict(int)
    for name, cell, internal, switching, leak, total in rows:
        unit = name if cell in PARTITIONS else unit_of_name(level, name) or attributed.get(name)
        if unit is None:
            unit = unit_names["level"]
        kind = kind_of(cell, name, tree, gated, split)
        watts = total + extras.get(cell, 0.0) / 1e3
        cells[unit][kind] += watts
        leakage[unit] += leak
        if total > 0 or cell in extras:
            counts[unit] += 1
    return cells, leakage, counts


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def main():
    parser = argparse.ArgumentParser(description="Power of sign-off runs by unit and kind.")
    parser.add_argument("runs", nargs="+", help="LEVEL=FOLDER, a sign-off run folder holding power/instances.tsv (or LEVEL=FILE.tsv)")
    parser.add_argument("--report", action="append", default=[], help="LEVEL=report.json, if not in the run folder")
    parser.add_argument("--no-report", action="store_true", help="do not compare with a report.json")
    parser.add_argument("--netlist", action="append", default=[], help="LEVEL=final.v, if not in the run folder's layout/")
    parser.add_argument("--macro-extra", action="append", default=[], help="CELL=MW added to each copy, in place of the configuration's")
    parser.add_argument("--config", action="append", default=[], help="LEVEL=signoff/LEVEL.toml (default) for power.macro_mw")
    parser.add_argument("--block-mw", action="append", default=[], help="PARTITION=MW counted for each copy at the top")
    parser.add_argument("--rst", help="write the tables here")
    parser.add_argument("--csv", help="write the rows here")
    options = parser.parse_args()

    def pairs(values):
        found = {}
        for value in values:
            if "=" not in value:
                fail(f"{value} is not KEY=VALUE")
            key, _, text = value.partition("=")
            found[key] = text
        return found

    reports, netlists, configs = pairs(options.report), pairs(options.netlist), pairs(options.config)
    macro_extra = {cell: float(value) for cell, value in pairs(options.macro_extra).items()}
    block_mw = {cell: float(value) for cell, value in pairs(options.block_mw).items()}

    text, csv_rows, failed = [], [], []
    for level, path in pairs(options.runs).items():
        folder = path if os.path.isdir(path) else None
        tsv = os.path.join(folder, "power", "instances.tsv") if folder else path
        rows = read_instances(tsv)
        report_path = reports.get(level) or (os.path.join(folder, "report.json") if folder else None)
        report = None
        if not options.no_report:
            if not report_path or not os.path.isfile(report_path):
                fail(f"{level}: report {report_path} not found (--no-report to skip the comparison)")
            with open(report_path) as handle:
                report = json.load(handle)
        netlist = netlists.get(level) or (os.path.join(folder, "layout", "final.v") if folder else None)
        if netlist and not os.path.isfile(netlist):
            if level in netlists:
                fail(f"{level}: netlist {netlist} not found")
            netlist = None

        # ======================================================================
        # Extras that the check adds to instances
        # ======================================================================

        extras = dict(macro_extra) if macro_extra else config_macro_mw(configs.get(level, f"signoff/{level}.toml"))
        present = {cell for _, cell, *_ in rows}
        for partition in PARTITIONS:
            if partition in present and partition not in extras:
                value = block_mw.get(partition)
                if value is None and report is not None:
                    value = block_mw_from_notes(report).get(partition)
                if value is None:
                    fail(f"{level}: the power counted for {partition} is unknown; give --block-mw {partition}=MW")
                extras[partition] = value
        extras = {cell: value for cell, value in extras.items() if cell in present}

        cells, leakage, counts = table(level, rows, netlist, extras, {"level": "(level)"})
        total_mw = sum(sum(kinds.values()) for kinds in cells.values()) * 1e3

        # ======================================================================
        # Comparison with the report
        # ======================================================================

        check = ""
        if report is not None:
            power = report.get("figures", {}).get("power_mw")
            if power is None:
                fail(f"{level}: {report_path} has no power_mw")
            share = abs(total_mw - power) / power
            check = f" The report gives {power:.3f} mW, a difference of {100 * share:.3f}%."
            if share > TOLERANCE:
                failed.append(f"{level}: table total {total_mw:.3f} mW against the report's {power:.3f} mW ({100 * share:.2f}%)")

        # ======================================================================
        # Table
        # ======================================================================

        kinds = [kind for kind in KINDS if any(cells[unit].get(kind) for unit in cells)]
        header = ["unit", *kinds, "total", "leakage", "cells"]
        body = []
        for unit in sorted(cells, key=natural):
            values = [cells[unit].get(kind, 0.0) * 1e3 for kind in kinds]
            body.append([unit, *[f"{value:.3f}" for value in values], f"{sum(values):.3f}", f"{leakage[unit] * 1e3:.3f}", str(counts[unit])])
            for kind, value in zip(kinds, values):
                csv_rows.append([level, unit, kind, f"{value:.6f}"])
            csv_rows.append([level, unit, "leakage (in the above)", f"{leakage[unit] * 1e3:.6f}"])
        sums = [sum(cells[unit].get(kind, 0.0) for unit in cells) * 1e3 for kind in kinds]
        body.append(["all", *[f"{value:.3f}" for value in sums], f"{total_mw:.3f}",
                     f"{sum(leakage.values()) * 1e3:.3f}", str(sum(counts.values()))])

        added = ", ".join(f"{value:g} mW on each {cell}" for cell, value in sorted(extras.items()))
        method = ("Clock cells and gated registers come from tracing clock pins in the netlist, and cells without a "
                  "hierarchical name take the unit of the cells they drive." if netlist else
                  "No netlist was read, so cells without a hierarchical name stay with the level and registers are not split.")
        title = f"{level}: power in mW by unit and kind"
        text += [title, "-" * len(title), "",
                 f"The table below is read from {tsv}. {method} Added to the instances: {added or 'nothing'}.{check} "
                 "Leakage is part of each kind's figure and is shown again on its own. The cells column counts only cells that draw power.",
                 "", render(header, body), ""]

    output = "\n".join(text)
    print(output)
    if options.rst:
        with open(options.rst, "w") as handle:
            handle.write(output)
    if options.csv:
        with open(options.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["level", "unit", "kind", "mw"])
            writer.writerows(csv_rows)
    for line in failed:
        print("POWER TABLE FAIL " + line)
    if failed:
        sys.exit(1)


def render(header, body):
    widths = [max(len(row[column]) for row in [header] + body) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in body:
        lines.append("  ".join(row[0].ljust(widths[0]) if index == 0 else cell.rjust(width)
                               for index, (cell, width) in enumerate(zip(row, widths))).rstrip())
    lines.append(rule)
    return "\n".join(lines)


if __name__ == "__main__":
    main()
