# ==============================================================================
# check_views.py : hand-off views against the top's own inputs
# ==============================================================================

import argparse
import filecmp
import glob
import gzip
import os
import re
import sys

import klayout.db as kdb

LEVELS = ["oqa_slice", "oqa_merge", "oqa_top"]
PARTITIONS = {"oqa_slice": 4, "oqa_merge": 1}
CORNERS = {"slow": "0.63", "typical": "0.70", "fast": "0.77"}
TOP_CORNERS = ["slow", "fast"]

# The top keeps release 1.1's layout, so its flow reads that release's
# partition views, committed compressed and unpacked before its floorplan.
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BASE_VIEWS = os.path.join(ROOT, "flow", "oqa_top", "views_1_1")

failures = []


def report(ok, text):
    print(("VIEWS PASS " if ok else "VIEWS FAIL ") + text)
    if not ok:
        failures.append(text)


def results_dir(build, level):
    return os.path.join(build, level, "flow", "results", "asap7", level, "base")


def log_dir(build, level, variant="base"):
    return os.path.join(build, level, "flow", "logs", "asap7", level, variant)


# The top's final results are those of its ECO stage, which starts from the
# routed base.
def final_results_dir(build, level):
    variant = "eco" if level == "oqa_top" else "base"
    return os.path.join(build, level, "flow", "results", "asap7", level, variant)


def read_text(path):
    with open(path, errors="replace") as handle:
        return handle.read()


# ------------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------------
def expected_files(level):
    names = [f"{level}.gds", f"{level}.v", f"{level}.lef"]
    names += [f"{level}_{corner}.lib" for corner in CORNERS]
    names += [f"{level}_{corner}.spef" for corner in CORNERS]
    names += [f"{level}_{mode}.sdc" for mode in ("func", "shift")]
    return names


def check_files(views):
    for level in LEVELS:
        missing = [name for name in expected_files(level)
                   if not os.path.isfile(os.path.join(views, level, name))
                   or os.path.getsize(os.path.join(views, level, name)) == 0]
        report(not missing, f"{level}: files present" + (f", missing {' '.join(missing)}" if missing else ""))


# ------------------------------------------------------------------------------
# Top GDS with the partitions in it
# ------------------------------------------------------------------------------
# LayoutDiff also reports a layer that only one layout declares. Such a layer
# passes where the compared tree holds no shape on it.
def tree_has_shapes(layout, cell, layer_info):
    index = layout.find_layer(layer_info)
    if index is None:
        return False
    return not cell.begin_shapes_rec(index).at_end()


def compare_cells(top_layout, top_cell, part_layout, part_cell):
    diff = kdb.LayoutDiff()
    counts = {}
    layers_a = []
    layers_b = []

    def count(kind):
        return lambda *args: counts.__setitem__(kind, counts.get(kind, 0) + 1)

    diff.on_layer_in_a_only(lambda info: layers_a.append(info))
    diff.on_layer_in_b_only(lambda info: layers_b.append(info))
    for kind in ("cell_in_a_only", "cell_in_b_only", "cell_name_differs", "bbox_differs",
                 "polygon_in_a_only", "polygon_in_b_only", "box_in_a_only", "box_in_b_only",
                 "path_in_a_only", "path_in_b_only", "edge_in_a_only", "edge_in_b_only",
                 "text_in_a_only", "text_in_b_only", "instance_in_a_only", "instance_in_b_only",
                 "dbu_differs"):
        getattr(diff, "on_" + kind)(count(kind))
    diff.compare(top_cell, part_cell, 0)

    for info in layers_a:
        if tree_has_shapes(top_layout, top_cell, info):
            counts["shapes on a layer missing in the partition"] = 1
    for info in layers_b:
        if tree_has_shapes(part_layout, part_cell, info):
            counts["shapes on a layer missing in the top"] = 1
    return counts


def check_gds(views):
    top = kdb.Layout()
    top.read(os.path.join(views, "oqa_top", "oqa_top.gds"))
    top_cells = [cell.name for cell in top.top_cells()]
    report(top_cells == ["oqa_top"], f"oqa_top.gds: top cell {' '.join(top_cells)}")

    for level, count in PARTITIONS.items():
        cell = top.cell(level)
        if cell is None:
            report(False, f"oqa_top.gds: no cell {level}")
            continue
        placed = sum(1 for inst in top.top_cell().each_inst() if inst.cell.name == level)
        report(placed == count, f"oqa_top.gds: {placed} instances of {level}, {count} expected")

        part = kdb.Layout()
        part.read(os.path.join(views, level, f"{level}.gds"))
        counts = compare_cells(top, cell, part, part.top_cell())
        shapes = sum(cell.shapes(index).size() for index in top.layer_indexes())
        detail = ", ".join(f"{kind} {number}" for kind, number in sorted(counts.items()))
        report(not counts and shapes > 0,
               f"oqa_top.gds: cell {level} ({shapes} shapes, {len(list(cell.each_child_cell()))} child cells) "
               f"equals {level}.gds" + (f", differs: {detail}" if detail else ""))

    empty = sorted(cell.name for cell in top.each_cell()
                   if cell.bbox().empty() and cell.name != "oqa_top")
    print(f"VIEWS NOTE oqa_top.gds: empty cells {' '.join(empty) if empty else 'none'}")


# ------------------------------------------------------------------------------
# Partition abstracts against what the top read
# ------------------------------------------------------------------------------
def top_run_start(build):
    files = [path for path in glob.glob(os.path.join(results_dir(build, "oqa_top"), "[1-6]_*"))
             if not path.endswith("1_2_yosys.v") and not path.endswith("1_2_yosys.sdc")]
    return min(os.path.getmtime(path) for path in files) if files else None


def view_latency(text, cell, pin, kind):
    cell_at = re.search(r'cell *\( *"?%s"? *\)' % cell, text)
    if not cell_at:
        return None
    pin_at = re.compile(r'pin *\( *"?%s"? *\)' % pin).search(text, cell_at.start())
    if not pin_at:
        return None
    kind_at = re.compile(r"timing_type *: *%s *;" % kind).search(text, pin_at.start())
    if not kind_at:
        return None
    tables = re.compile(r'values *\( *"([0-9.eE+-]+)').findall(text, kind_at.start())
    if len(tables) < 2:
        return None
    return [float(tables[0]), float(tables[1])]


def check_abstracts(views, build):
    top_logs = sorted(glob.glob(os.path.join(log_dir(build, "oqa_top"), "[1-6]_*.log")))
    top_logs = [path for path in top_logs if "_merge" not in os.path.basename(path)]
    start = top_run_start(build)
    report(bool(top_logs) and start is not None, f"oqa_top: {len(top_logs)} stage logs of its run found")

    # LEF against the masters in the top's final database
    top_dump = os.path.join(views, "checks", "masters_top.txt")
    view_dump = os.path.join(views, "checks", "masters_views.txt")
    same = (os.path.isfile(top_dump) and os.path.isfile(view_dump)
            and os.path.getsize(top_dump) > 0 and filecmp.cmp(top_dump, view_dump, shallow=False))
    report(same, "partition LEF views equal the masters in the top's 6_final.odb")

    unpacked = os.path.join(build, "oqa_top", "views_1_1")
    for level in PARTITIONS:
        results = results_dir(build, level)

        # The hand-off view is the partition's own; the top's run read
        # release 1.1's, unpacked unchanged before it started.
        for corner in CORNERS:
            source = os.path.join(results, f"{level}_{corner}.lib")
            view = os.path.join(views, level, f"{level}_{corner}.lib")
            same = os.path.isfile(source) and os.path.isfile(view) and filecmp.cmp(source, view, shallow=False)
            report(same, f"{level}_{corner}.lib equals the partition's results copy")
            base = os.path.join(unpacked, f"{level}_{corner}.lib")
            packed = os.path.join(BASE_VIEWS, f"{level}_{corner}.lib.gz")
            try:
                with gzip.open(packed, "rb") as handle:
                    same = os.path.isfile(base) and handle.read() == open(base, "rb").read()
            except OSError:
                same = False
            report(same, f"{level}_{corner}.lib of release 1.1 unpacked equal to the committed view")
            if corner in TOP_CORNERS:
                line = f"read_liberty -corner {corner} {os.path.abspath(base)}"
                missing = [os.path.basename(path) for path in top_logs if line not in read_text(path)]
                report(not missing, f"{level}_{corner}.lib of release 1.1 read by every stage of the top's run"
                       + (f", not by {' '.join(missing)}" if missing else ""))
            if start is None or not os.path.isfile(base):
                report(False, f"{level}_{corner}.lib of release 1.1: missing in the top's build")
            else:
                report(os.path.getmtime(base) < start,
                       f"{level}_{corner}.lib of release 1.1 unpacked before the top's run started")

        for name in (f"{level}.lef", "6_final.gds"):
            source = os.path.join(results, name)
            if not os.path.isfile(source) or start is None:
                report(False, f"{level} {name}: missing in the partition's results")
                continue
            report(os.path.getmtime(source) < start, f"{level} {name} written before the top's run started")
        gds_line = os.path.abspath(os.path.join(results, "6_final.gds"))
        for variant in ("base", "eco"):
            merge_log = os.path.join(log_dir(build, "oqa_top", variant), "6_1_merge.log")
            report(os.path.isfile(merge_log) and gds_line in read_text(merge_log),
                   f"{level} 6_final.gds named in the top's {variant} GDS merge log")

    # Clock pin latency window that the top's local trees were built to
    cts_log = os.path.join(log_dir(build, "oqa_top"), "4_1_cts.log")
    cts_text = read_text(cts_log) if os.path.isfile(cts_log) else ""
    for corner in TOP_CORNERS:
        early = []
        late = []
        for level in PARTITIONS:
            text = read_text(os.path.join(build, "oqa_top", "views_1_1", f"{level}_{corner}.lib"))
            low = view_latency(text, level, "clk", "min_clock_tree_path")
            high = view_latency(text, level, "clk", "max_clock_tree_path")
            if low is None or high is None:
                report(False, f"{level}_{corner}.lib: no clock_tree_path arcs on clk")
                continue
            early += low
            late += high
        if not early:
            continue
        window = f"partition window at {corner} {min(early):.1f} to {max(late):.1f} ps"
        report(f"Local trees: {window}." in cts_text,
               f"release 1.1's views give the {window}, as the top's tree step read")


# ------------------------------------------------------------------------------
# One corner a run, without port drivers
# ------------------------------------------------------------------------------
def check_runs(views, build):
    for level in LEVELS:
        if level in PARTITIONS:
            logs = log_dir(build, level)
        else:
            logs = os.path.join(views, "logs", level)
        for corner, voltage in CORNERS.items():
            lib = os.path.join(views, level, f"{level}_{corner}.lib")
            if os.path.isfile(lib):
                match = re.search(r"nom_voltage\s*:\s*([0-9.]+)", read_text(lib))
                report(match is not None and abs(float(match.group(1)) - float(voltage)) < 1e-6,
                       f"{level}_{corner}.lib: nominal voltage {match.group(1) if match else 'missing'} V")

            log = os.path.join(logs, f"abstract_{corner}.log")
            if not os.path.isfile(log):
                report(False, f"{level}: no log {log}")
                continue
            text = read_text(log)
            corners = set(re.findall(r"^read_liberty -corner (\S+)", text, re.M))
            report(corners == {corner}, f"{level}_{corner}.lib run read corners {' '.join(sorted(corners))}")

            dropped = re.search(r"FLW-0882\] Abstract: (\d+) set_driving_cell lines", text)
            report(dropped is not None,
                   f"{level}_{corner}.lib run: "
                   + (f"{dropped.group(1)} set_driving_cell lines left out" if dropped
                      else "no record of the constraints read without set_driving_cell"))


# ------------------------------------------------------------------------------
# Netlist, parasitics and constraints
# ------------------------------------------------------------------------------
def check_rest(views, build):
    for level in LEVELS:
        folder = os.path.join(views, level)
        netlist = os.path.join(folder, f"{level}.v")
        if os.path.isfile(netlist):
            report(re.search(r"^module %s\b" % level, read_text(netlist), re.M) is not None,
                   f"{level}.v: module {level} found")

        spefs = [os.path.join(folder, f"{level}_{corner}.spef") for corner in CORNERS]
        source = os.path.join(final_results_dir(build, level), "6_final.spef")
        if all(os.path.isfile(path) for path in spefs) and os.path.isfile(source):
            same = all(filecmp.cmp(source, path, shallow=False) for path in spefs)
            report(same, f"{level}: SPEF of every corner equals 6_final.spef")

        for mode, period in (("func", "740.7"), ("shift", "10000")):
            sdc = os.path.join(folder, f"{level}_{mode}.sdc")
            if not os.path.isfile(sdc):
                continue
            text = read_text(sdc)
            clock = re.search(r"create_clock -name clk -period ([0-9.]+)", text)
            report(clock is not None and float(clock.group(1)) == float(period),
                   f"{level}_{mode}.sdc: clk period {clock.group(1) if clock else 'missing'} ps")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--build", required=True)
    arguments = parser.parse_args()

    checks = (check_files, check_gds, check_abstracts, check_runs, check_rest)
    for check in checks:
        try:
            if check in (check_files, check_gds):
                check(arguments.views)
            else:
                check(arguments.views, arguments.build)
        except Exception as error:
            report(False, f"{check.__name__} could not run: {error}")

    print(f"VIEWS {'FAIL' if failures else 'PASS'}: {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
