#!/usr/bin/env python3
# ==============================================================================
# split_supply_pins.py : partition LEF with supply pins cut into pieces
# ==============================================================================
"""Copy a partition's abstract LEF, cutting each supply pin rectangle into
pieces no longer than a given length along its long side.

The pieces cover exactly the metal of the original rectangle. The drop
analysis ties an instance's current node to the middle of each pin
rectangle, so with the pieces a partition's current enters each strap next
to the via stacks along it, rather than at the strap's middle alone.

usage: split_supply_pins.py IN.lef OUT.lef PIECE_UM [NET ...]
"""

import re
import sys


def split(rect, piece):
    x1, y1, x2, y2 = rect
    upright = y2 - y1 >= x2 - x1
    low, high = (y1, y2) if upright else (x1, x2)
    count = max(1, int(-(-(high - low) // piece)))
    edges = [round(low + index * (high - low) / count, 3) for index in range(count)] + [high]
    if upright:
        return [(x1, edges[index], x2, edges[index + 1]) for index in range(count)]
    return [(edges[index], y1, edges[index + 1], y2) for index in range(count)]


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    source, target, piece = sys.argv[1], sys.argv[2], float(sys.argv[3])
    nets = set(sys.argv[4:]) or {"VDD", "VSS"}
    if piece <= 0:
        sys.exit("split_supply_pins: the piece length must be positive")

    pin = None
    rects = 0
    pieces = 0
    lines = []
    for line in open(source):
        match = re.match(r"\s*PIN\s+(\S+)", line)
        if match:
            pin = match.group(1)
        elif re.match(r"\s*END\s+(\S+)", line) and pin is not None and line.split()[1] == pin:
            pin = None
        rect = re.match(r"(\s*)RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
        if pin in nets and rect:
            indent = rect.group(1)
            box = tuple(float(value) for value in rect.group(2, 3, 4, 5))
            cut = split(box, piece)
            rects += 1
            pieces += len(cut)
            for x1, y1, x2, y2 in cut:
                lines.append(f"{indent}RECT {x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f} ;\n")
            continue
        lines.append(line)

    if rects == 0:
        sys.exit(f"split_supply_pins: no RECT of {sorted(nets)} in {source}")
    with open(target, "w") as output:
        output.writelines(lines)
    print(f"split_supply_pins: {rects} rectangles of {sorted(nets)} cut into {pieces} pieces")


if __name__ == "__main__":
    main()
