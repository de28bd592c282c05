#!/usr/bin/env python3
# ==============================================================================
# activity_counts.py : event counts of the testbench runs on RTL
# ==============================================================================

import argparse
import csv
import hashlib
import json
import math
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PERIOD_NS = 0.740

BUSY = ["busy.pipe_offered", "busy.slice_report", "busy.query_open", "busy.slice_open",
        "busy.slice_close", "busy.merge_partial", "busy.axi"]

SUMMARY = [
    ("read_enable", "lane%d.read_enable"),
    ("read_word", "lane%d.read_word"),
    ("bank_read", "lane%d.bank_read"),
    ("s2_write", "lane%d.s2_write"),
    ("close_read", "lane%d.close_read"),
    ("slot_changes", "lane%d.slot_change"),
    ("reports", "lane%d.report"),
]


def fail(text):
    print("COUNTS FAIL " + text)
    sys.exit(1)


def run_name(plusargs):
    name = re.sub(r"^\+", "", plusargs.strip())
    name = re.sub(r" \+", ",", name)
    return re.sub(r"[^A-Za-z0-9_=,]", "_", name)


# ==============================================================================
# Sources
# ==============================================================================

def copy_rtl(revision, target):
    if os.path.isdir(target):
        shutil.rmtree(target)
    os.makedirs(target)
    if revision:
        names = subprocess.run(["git", "-C", ROOT, "ls-tree", "--name-only", revision, "rtl/"],
                               check=True, capture_output=True, text=True).stdout.split()
        if not names:
            fail(f"no rtl/ in {revision}")
        for name in names:
            text = subprocess.run(["git", "-C", ROOT, "show", f"{revision}:{name}"],
                                  check=True, capture_output=True, text=True).stdout
            with open(os.path.join(target, os.path.basename(name)), "w") as handle:
                handle.write(text)
    else:
        for name in sorted(os.listdir(os.path.join(ROOT, "rtl"))):
            shutil.copy2(os.path.join(ROOT, "rtl", name), target)


def source_list(rtl_copy, path):
    lines = []
    with open(os.path.join(ROOT, "tb", "oqa_tb.f")) as handle:
        for line in handle:
            entry = line.strip()
            if not entry or entry.startswith("//"):
                continue
            if entry.startswith("rtl/"):
                entry = os.path.join(rtl_copy, entry[4:])
            else:
                entry = os.path.join(ROOT, entry)
            if not os.path.isfile(entry):
                fail(f"source {entry} not found")
            lines.append(entry)
    lines.append(os.path.join(ROOT, "tests", "power", "oqa_power_counts.sv"))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def bench_runs():
    with open(os.path.join(ROOT, "designs", "oqa_top.json")) as handle:
        return json.load(handle)["bench"]["plusargs"]


# ==============================================================================
# Traces
# ==============================================================================

def read_trace(path):
    names, events, end = {}, [], None
    read_word = None
    if not os.path.isfile(path):
        fail(f"trace {path} not found")
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if fields[:1] == ["NAME"] and len(fields) == 3:
                names[int(fields[1])] = fields[2]
            elif fields[:1] == ["E"] and len(fields) == 4:
                events.append((float(fields[1]), int(fields[2]), int(fields[3], 16)))
            elif fields[:1] == ["END"] and len(fields) == 3:
                end = (float(fields[1]), int(fields[2]))
            elif fields[:1] == ["READ_WORD"] and len(fields) == 2:
                read_word = fields[1] == "present"
            else:
                fail(f"{path} line {number} not understood: {line.strip()}")
    if end is None:
        fail(f"{path} has no END line, so the run did not finish")
    if read_word is None:
        fail(f"{path} does not say whether read_word was traced")
    return names, events, end, read_word


def read_figures(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            if match := re.match(r"^FIGURE (\w+) (\S+)$", line.strip()):
                figures[match[1]] = float(match[2])
    return figures


def window_of(value, figures):
    if value is None:
        return None
    try:
        return float(value)
    except ValueError:
        if value not in figures:
            return None
        return figures[value]


def count(names, events, start_ns=None, end_ns=None):
    totals = {name: 0 for name in names.values()}
    for time_ns, _, bits in events:
        if start_ns is not None and time_ns < start_ns:
            continue
        if end_ns is not None and time_ns >= end_ns:
            continue
        for index, name in names.items():
            if bits >> index & 1:
                totals[name] += 1
    return totals


def cycles_between(events, end, start_ns, end_ns):
    # Untraced cycles have no line, so the edge times come from the first and
    # last traced edges. The bench rounds each half period to 1 ps, which
    # makes the clock 0.740 ns rather than 0.7407 ns.
    if len(events) < 2:
        fail("too few traced cycles to place the clock edges")
    (first_ns, first_cycle, _), (last_ns, last_cycle, _) = events[0], events[-1]
    period = (last_ns - first_ns) / (last_cycle - first_cycle)
    edge_zero = first_ns - first_cycle * period
    low = max(0, math.ceil((start_ns - edge_zero) / period - 1e-6))
    high = min(end[1], math.ceil((end_ns - edge_zero) / period - 1e-6))
    return max(0, high - low)


def idle_stretches(names, events, end):
    """Stretches outside reset with no busy event, as (from_ns, to_ns, cycles)."""
    busy_mask = sum(1 << index for index, name in names.items() if name in BUSY)
    reset_mask = sum(1 << index for index, name in names.items() if name.startswith("reset."))
    last_reset = max((time_ns for time_ns, _, bits in events if bits & reset_mask), default=None)

    # A cycle with no line holds no event, so a stretch starts one period
    # after the last busy or reset line.
    stretches, start, previous = [], None, None
    for time_ns, _, bits in events:
        if previous is not None and time_ns <= previous:
            continue
        previous = time_ns
        if bits & (busy_mask | reset_mask):
            if start is not None and time_ns - start > PERIOD_NS / 2:
                stretches.append((start, time_ns))
            start = time_ns + PERIOD_NS
    if start is not None and end[0] - start > PERIOD_NS / 2:
        stretches.append((start, end[0]))
    return last_reset, [(a, b, int(round((b - a) / PERIOD_NS))) for a, b in stretches]


def busy_in(names, events, start_ns, end_ns):
    busy = {name: 0 for name in BUSY}
    for time_ns, _, bits in events:
        if start_ns <= time_ns < end_ns:
            for index, name in names.items():
                if name in busy and bits >> index & 1:
                    busy[name] += 1
    return busy


# ==============================================================================
# Tables
# ==============================================================================

def simple_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).rjust(width) if isinstance(cell, (int, float)) else str(cell).ljust(width)
                               for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Count activity of the testbench runs on a copy of the RTL.")
    parser.add_argument("--revision", help="take rtl/ from this commit (default: a copy of the working tree)")
    parser.add_argument("--out", required=True, help="folder under build/h_power")
    parser.add_argument("--runs", nargs="*", help="plusarg strings (default: the bench's runs in designs/oqa_top.json)")
    parser.add_argument("--from-ns", help="idle window start, a time or a FIGURE name")
    parser.add_argument("--to-ns", help="idle window end, a time or a FIGURE name")
    parser.add_argument("--reuse", action="store_true", help="read the traces already in --out")
    options = parser.parse_args()

    out = os.path.abspath(options.out)
    traces = os.path.join(out, "runs")
    runs = options.runs or bench_runs()

    # ==========================================================================
    # Simulation
    # ==========================================================================

    if not options.reuse:
        rtl_copy = os.path.join(out, "rtl")
        copy_rtl(options.revision, rtl_copy)
        with open(os.path.join(out, "rtl_manifest.txt"), "w") as handle:
            handle.write(f"rtl/ from {options.revision or 'the working tree'}\n")
            for name in sorted(os.listdir(rtl_copy)):
                with open(os.path.join(rtl_copy, name), "rb") as source:
                    handle.write(f"{hashlib.sha256(source.read()).hexdigest()}  {name}\n")
        source_list(rtl_copy, os.path.join(out, "sources.f"))
        os.makedirs(traces, exist_ok=True)
        with open(os.path.join(rtl_copy, "oqa_lane.sv")) as handle:
            has_read_word = re.search(r"\blogic\s+read_word\b", handle.read()) is not None
        simulator = os.environ.get("COUNTS_SIM")
        if not simulator:
            fail("COUNTS_SIM names no simulator script (make power-counts sets it)")
        command = [os.path.join(ROOT, simulator), "-f", os.path.join(out, "sources.f"), "-o", traces]
        if has_read_word:
            command += ["-d", "OQA_COUNT_READ_WORD"]
        result = subprocess.run(command + runs, cwd=ROOT)
        if result.returncode != 0:
            fail("the simulator runs did not all pass")

    # ==========================================================================
    # Counts
    # ==========================================================================

    rows, details, long_rows, idle_rows, window_rows = [], [], [], [], []
    for plusargs in runs:
        name = run_name(plusargs)
        names, events, end, read_word = read_trace(os.path.join(traces, name + ".trace"))
        figures = read_figures(os.path.join(traces, name + ".log"))
        whole = count(names, events)
        start_ns, end_ns = figures.get("workload_start_ns"), figures.get("workload_end_ns")
        window = count(names, events, start_ns, end_ns) if start_ns is not None else None
        window_cycles = cycles_between(events, end, start_ns, end_ns) if start_ns is not None else None

        def lanes(totals, pattern):
            if totals is None:
                return "-"
            if "read_word" in pattern and not read_word:
                return "n/a"
            return sum(totals[pattern % lane] for lane in range(8))

        rows.append([name, end[1], window_cycles if window_cycles is not None else "-",
                     *[lanes(whole, pattern) for _, pattern in SUMMARY],
                     sum(whole[f"tracker.pipe{pipe}.marker_or_close"] for pipe in range(8)), whole["tracker.close_read"],
                     whole["merge.store_read"], whole["merge.store_write"], whole["merge.table_enable"],
                     whole["merge.table_write"]])
        detail = []
        for counter in names.values():
            shown_whole = whole[counter] if (read_word or "read_word" not in counter) else "n/a"
            shown_window = "-" if window is None else (window[counter] if (read_word or "read_word" not in counter) else "n/a")
            detail.append([counter, shown_whole, shown_window])
            long_rows.append([name, counter, shown_whole, shown_window])
        details.append((name, end, window_cycles, start_ns, end_ns, detail))

        last_reset, stretches = idle_stretches(names, events, end)
        longest = max(stretches, key=lambda stretch: stretch[2], default=None)
        idle_rows.append([name, f"{last_reset:.3f}" if last_reset is not None else "-",
                          f"{stretches[0][0]:.3f}-{stretches[0][1]:.3f}" if stretches else "none",
                          f"{longest[0]:.3f}-{longest[1]:.3f} ({longest[2]})" if longest else "none"])

        if options.from_ns and options.to_ns:
            low, high = window_of(options.from_ns, figures), window_of(options.to_ns, figures)
            if low is None or high is None:
                window_rows.append([name, options.from_ns, options.to_ns, "-", "no such FIGURE in this run", "not applicable"])
            else:
                busy = busy_in(names, events, low, high)
                held = sum(busy.values())
                window_rows.append([name, f"{low:.3f}", f"{high:.3f}", cycles_between(events, end, low, high),
                                    ", ".join(f"{key[5:]} {value}" for key, value in busy.items() if value) or "none",
                                    "idle" if held == 0 else "BUSY"])

    # ==========================================================================
    # Output
    # ==========================================================================

    header = ["run", "cycles", "window cycles", *[label for label, _ in SUMMARY], "tracker marker or close",
              "tracker close reads", "store reads", "store writes", "table enables", "table writes"]
    text = ["Slice 0 sums over its eight lanes, counted over each whole run (cycles of clk).", "",
            simple_table(header, rows), ""]
    for name, end, window_cycles, start_ns, end_ns, detail in details:
        text.append(f"Run {name}: {end[1]} cycles to {end[0]:.3f} ns"
                    + (f", workload window {start_ns:.1f} to {end_ns:.1f} ns ({window_cycles} cycles)." if start_ns is not None else "."))
        text += ["", simple_table(["counter", "whole run", "workload window"], detail), ""]
    text += ["Idle stretches outside reset (no report offered or in flight, no query open, no close or partial, no AXI traffic).", "",
             simple_table(["run", "last reset ns", "first idle stretch ns", "longest idle stretch ns (cycles)"], idle_rows), ""]
    if window_rows:
        text += [f"Busy events in the window from {options.from_ns} to {options.to_ns}.", "",
                 simple_table(["run", "from ns", "to ns", "cycles", "busy events", "verdict"], window_rows), ""]
    most = max(rows, key=lambda row: row[header.index("slot_changes")] if isinstance(row[header.index("slot_changes")], int) else -1)
    text.append(f"Most slot changes on slice 0: {most[0]} with {most[header.index('slot_changes')]}.")
    report = "\n".join(text) + "\n"
    print(report)
    with open(os.path.join(out, "counts.rst"), "w") as handle:
        handle.write(report)
    with open(os.path.join(out, "counts.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["run", "counter", "whole_run", "workload_window"])
        writer.writerows(long_rows)
    with open(os.path.join(out, "summary.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(header)
        writer.writerows(rows)
    if window_rows and any(row[-1] == "BUSY" for row in window_rows):
        fail(f"the window {options.from_ns} to {options.to_ns} holds busy cycles")
    if window_rows and not any(row[-1] == "idle" for row in window_rows):
        fail(f"no run defines the window {options.from_ns} to {options.to_ns}")


if __name__ == "__main__":
    main()
