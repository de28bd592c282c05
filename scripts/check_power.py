#!/usr/bin/env python3
# ==============================================================================
# check_power.py : power figures of the sign-off runs against the targets
# ==============================================================================

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LEVELS = ["oqa_slice", "oqa_merge", "oqa_top"]
KINDS = ["workload", "idle", "slots"]
SUFFIX = {"workload": "", "idle": ".idle", "slots": ".slots"}


class Missing(Exception):
    pass


# ==============================================================================
# Reading a run
# ==============================================================================

def read_report(folder, level):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        raise Missing(f"{path} not found")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise Missing(f"{path} cannot be read ({error})")
    if report.get("top") != level:
        raise Missing(f"{path} is a run of {report.get('top')}, not {level}")
    status = report.get("checks", {}).get("power", {}).get("status")
    if status != "pass":
        raise Missing(f"{path}: the power check is {status or 'absent'}")
    return report


def figure(report, name, folder):
    value = report.get("figures", {}).get(name)
    if isinstance(value, dict):
        value = value.get("value")
    if not isinstance(value, (int, float)):
        raise Missing(f"{folder}/report.json has no {name}")
    return float(value)


def counted_partitions(report, folder):
    """{partition: mW counted for each copy} from the top's power notes."""
    notes = report.get("checks", {}).get("power", {}).get("notes", [])
    counted = {match[1]: float(match[2]) for note in notes
               if (match := re.match(r"each (\S+) counts with the ([\d.]+) mW of its own run", note))}
    return counted


def top_own(folder, partitions):
    """mW of the top's own cells: every instance of power/instances.tsv but the partitions."""
    path = os.path.join(folder, "power", "instances.tsv")
    if not os.path.isfile(path):
        raise Missing(f"{path} not found")
    total, copies = 0.0, {name: 0 for name in partitions}
    with open(path) as handle:
        if handle.readline().split("\t")[:2] != ["instance", "cell"]:
            raise Missing(f"{path}: header not understood")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                watts = float(fields[5])
            except ValueError:
                raise Missing(f"{path} line {number} not understood")
            if fields[1] in copies:
                copies[fields[1]] += 1
            else:
                total += watts
    for name, expected in partitions.items():
        if copies[name] != expected:
            raise Missing(f"{path} holds {copies[name]} {name}, not {expected}")
    return total * 1e3


# ==============================================================================
# Figures
# ==============================================================================

def level_figure(level, kind, folders, targets):
    """The figure that the target applies to, with a short account of how it was formed."""
    folder = folders[(level, kind)]
    report = read_report(folder, level)
    power = figure(report, "power_mw", folder)
    if kind == "idle":
        whole = figure(read_report(folders[(level, "workload")], level), "workload_ns", folders[(level, "workload")])
        window = figure(report, "workload_ns", folder)
        if window >= whole:
            raise Missing(f"{folder}: the analysed window ({window:.1f} ns) is not shorter than the whole run ({whole:.1f} ns)")
    if level != "oqa_top" or kind == "workload":
        return power, ""

    # The top's own run counts each partition with the power of the report
    # that it found for the partition's GDS, which is a whole sign-off run
    # where one exists. So the top's own cells are taken from its run, and
    # each partition's figure from that partition's run of the same kind.
    partitions = targets["partitions"]
    own = top_own(folder, partitions)
    counted = counted_partitions(report, folder)
    for name, copies in partitions.items():
        if name not in counted:
            raise Missing(f"{folder}/report.json does not say what {name} counted for")
    check = own + sum(copies * counted[name] for name, copies in partitions.items())
    if abs(check - power) > 0.005 * power:
        raise Missing(f"{folder}: own cells {own:.3f} mW and the counted partitions do not add up to power_mw {power:.3f}")
    total, parts = own, []
    for name, copies in partitions.items():
        value = figure(read_report(folders[(name, kind)], name), "power_mw", folders[(name, kind)])
        total += copies * value
        parts.append(f"{copies} x {name} {value:.3f}")
    return total, f"(own cells {own:.3f} + " + " + ".join(parts) + ")"


def check(folders, targets, levels, kinds):
    lines, failed = [], False
    for kind in kinds:
        for level in levels:
            limit = targets.get(kind, {}).get(level)
            if not isinstance(limit, (int, float)):
                lines.append(f"POWER MISSING {level} {kind} - - (no target in the targets file)")
                failed = True
                continue
            try:
                value, account = level_figure(level, kind, folders, targets)
            except Missing as error:
                lines.append(f"POWER MISSING {level} {kind} - {limit:.3f} ({error})")
                failed = True
                continue
            verdict = "PASS" if value <= limit else "FAIL"
            failed |= verdict != "PASS"
            lines.append(f"POWER {verdict} {level} {kind} {value:.3f} {limit:.3f}" + (f" {account}" if account else ""))
    return lines, failed


def load_targets(path):
    if not os.path.isfile(path):
        print(f"POWER MISSING targets file {path} not found")
        sys.exit(1)
    with open(path, "rb") as handle:
        return tomllib.load(handle)


def default_folders(build):
    return {(level, kind): os.path.join(build, level + SUFFIX[kind]) for level in LEVELS for kind in KINDS}


# ==============================================================================
# Self-test
# ==============================================================================

def write_run(folder, level, power_mw, window_ns, notes=(), instances=()):
    os.makedirs(os.path.join(folder, "power"), exist_ok=True)
    report = {"name": level, "top": level, "verdict": "PARTIAL", "not_run": ["timing"],
              "figures": {"power_mw": power_mw, "workload_ns": window_ns},
              "checks": {"power": {"status": "pass", "items": [], "notes": list(notes),
                                   "figures": {"power_mw": {"value": power_mw}}}}}
    with open(os.path.join(folder, "report.json"), "w") as handle:
        json.dump(report, handle)
    with open(os.path.join(folder, "power", "instances.tsv"), "w") as handle:
        handle.write("instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n")
        for name, cell, watts in instances:
            handle.write(f"{name}\t{cell}\t{watts}\t0.0\t0.0\t{watts}\n")


def good_set(build):
    """Runs below every bar; the top counts its partitions with their whole runs."""
    slice_mw = {"workload": 50.0, "idle": 15.0, "slots": 55.0}
    merge_mw = {"workload": 10.0, "idle": 6.0, "slots": 11.0}
    own_mw = {"workload": 3.0, "idle": 1.5, "slots": 3.2}
    window = {"workload": 7064.1, "idle": 494.1, "slots": 69000.0}
    for kind in KINDS:
        write_run(os.path.join(build, "oqa_slice" + SUFFIX[kind]), "oqa_slice", slice_mw[kind], window[kind])
        write_run(os.path.join(build, "oqa_merge" + SUFFIX[kind]), "oqa_merge", merge_mw[kind], window[kind])
        instances = [("u_slice%d" % index, "oqa_slice", 0.0) for index in range(4)] + [("u_merge", "oqa_merge", 0.0)]
        instances += [("u_regfile.flop", "DFFHQNx1_ASAP7_75t_R", own_mw[kind] / 2e3), ("clkbuf_0_clk", "BUFx16f_ASAP7_75t_R", own_mw[kind] / 2e3)]
        top_mw = own_mw[kind] + 4 * slice_mw["workload"] + merge_mw["workload"]
        notes = [f"each oqa_slice counts with the {slice_mw['workload']:.4g} mW of its own run",
                 f"each oqa_merge counts with the {merge_mw['workload']:.4g} mW of its own run"]
        write_run(os.path.join(build, "oqa_top" + SUFFIX[kind]), "oqa_top", top_mw, window[kind], notes, instances)


def self_test(targets_path):
    load_targets(targets_path)

    def damage_power(build, level, kind, value):
        path = os.path.join(build, level + SUFFIX[kind], "report.json")
        with open(path) as handle:
            report = json.load(handle)
        report["figures"]["power_mw"] = value
        with open(path, "w") as handle:
            json.dump(report, handle)

    def heavy_idle_top(build):
        damage_power(build, "oqa_slice", "idle", 19.9)
        damage_power(build, "oqa_merge", "idle", 7.9)
        instances = [("u_slice%d" % index, "oqa_slice", 0.0) for index in range(4)] + [("u_merge", "oqa_merge", 0.0)]
        instances += [("u_regfile.flop", "DFFHQNx1_ASAP7_75t_R", 0.020)]
        notes = ["each oqa_slice counts with the 50 mW of its own run", "each oqa_merge counts with the 10 mW of its own run"]
        write_run(os.path.join(build, "oqa_top.idle"), "oqa_top", 20.0 + 200.0 + 10.0, 494.1, notes, instances)

    def drop_figure(build, level, kind):
        path = os.path.join(build, level + SUFFIX[kind], "report.json")
        with open(path) as handle:
            report = json.load(handle)
        del report["figures"]["power_mw"]
        with open(path, "w") as handle:
            json.dump(report, handle)

    def remove(build, level, kind):
        shutil.rmtree(os.path.join(build, level + SUFFIX[kind]))

    def whole_window(build, level, kind):
        path = os.path.join(build, level + SUFFIX[kind], "report.json")
        with open(path) as handle:
            report = json.load(handle)
        report["figures"]["workload_ns"] = 7064.1
        with open(path, "w") as handle:
            json.dump(report, handle)

    def failed_check(build, level, kind):
        path = os.path.join(build, level + SUFFIX[kind], "report.json")
        with open(path) as handle:
            report = json.load(handle)
        report["checks"]["power"]["status"] = "fail"
        with open(path, "w") as handle:
            json.dump(report, handle)

    cases = [
        ("good set", None, True, None),
        ("slice power over the bar", lambda b: damage_power(b, "oqa_slice", "workload", 85.457), False, "POWER FAIL oqa_slice workload"),
        ("merge idle over the bar", lambda b: damage_power(b, "oqa_merge", "idle", 8.5), False, "POWER FAIL oqa_merge idle"),
        ("top idle over the bar, partitions under theirs", heavy_idle_top, False, "POWER FAIL oqa_top idle"),
        ("merge slots figure missing", lambda b: drop_figure(b, "oqa_merge", "slots"), False, "POWER MISSING oqa_merge slots"),
        ("top idle run missing", lambda b: remove(b, "oqa_top", "idle"), False, "POWER MISSING oqa_top idle"),
        ("idle run without a window", lambda b: whole_window(b, "oqa_slice", "idle"), False, "POWER MISSING oqa_slice idle"),
        ("failed power check", lambda b: failed_check(b, "oqa_merge", "workload"), False, "POWER MISSING oqa_merge workload"),
    ]
    bad = 0
    for title, damage, should_pass, expected in cases:
        with tempfile.TemporaryDirectory() as build:
            good_set(build)
            if damage:
                damage(build)
            result = subprocess.run([sys.executable, os.path.abspath(__file__), "--build", build, "--targets", targets_path],
                                    capture_output=True, text=True)
            passed = result.returncode == 0
            seen = expected is None or any(line.startswith(expected) for line in result.stdout.splitlines())
            ok = passed == should_pass and seen
            bad += not ok
            print(f"SELFTEST {'PASS' if ok else 'FAIL'} {title}: check exit {result.returncode}, "
                  f"expected {'0' if should_pass else 'non-zero'}" + (f" with '{expected}'" if expected else ""))
            if not ok:
                print(result.stdout, end="")
    if bad:
        print(f"SELFTEST FAIL {bad} of {len(cases)} cases")
        sys.exit(1)
    print(f"SELFTEST PASS {len(cases)} of {len(cases)} cases")


def main():
    parser = argparse.ArgumentParser(description="Power of the sign-off, idle and slot runs against the targets.")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "signoff"), help="folder of LEVEL, LEVEL.idle and LEVEL.slots")
    parser.add_argument("--run", action="append", default=[], help="LEVEL:KIND=FOLDER in place of the default folder")
    parser.add_argument("--targets", default=os.path.join(ROOT, "signoff", "power_targets.toml"))
    parser.add_argument("--levels", nargs="*", default=LEVELS)
    parser.add_argument("--kinds", nargs="*", default=KINDS)
    parser.add_argument("--self-test", action="store_true", help="check damaged copies, which must fail")
    options = parser.parse_args()

    if options.self_test:
        self_test(options.targets)
        return
    targets = load_targets(options.targets)
    folders = default_folders(options.build)
    for entry in options.run:
        match = re.match(r"^(\w+):(\w+)=(.+)$", entry)
        if not match or match[1] not in LEVELS or match[2] not in KINDS:
            print(f"POWER MISSING --run {entry} is not LEVEL:KIND=FOLDER")
            sys.exit(1)
        folders[(match[1], match[2])] = match[3]
    lines, failed = check(folders, targets, options.levels, options.kinds)
    print("\n".join(lines))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
