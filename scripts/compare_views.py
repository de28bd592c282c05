#!/usr/bin/env python3
# ==============================================================================
# compare_views.py : hand-off views of a level against a reference copy
# ==============================================================================
#
# usage: scripts/compare_views.py LEVEL VIEWS_DIR REFERENCE_DIR
#
# Every file of the level's views must equal the reference's byte for byte,
# except the GDS, whose library and structure records carry the time they
# were written: those dates are masked and every other record compared.

import filecmp
import os
import struct
import sys

DATED_RECORDS = {0x0102, 0x0502}  # BGNLIB, BGNSTR


def gds_records(path):
    with open(path, "rb") as handle:
        data = handle.read()
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"{path}: truncated record at byte {position}")
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4:
            if length == 0 and not data[position:].strip(b"\0"):
                return
            raise ValueError(f"{path}: record of length {length} at byte {position}")
        body = data[position + 4:position + length]
        if kind in DATED_RECORDS:
            body = b"\0" * len(body)
        yield kind, body
        position += length


def same_gds(first, second):
    records = zip(gds_records(first), gds_records(second))
    count = 0
    for count, (left, right) in enumerate(records, 1):
        if left != right:
            return False, f"record {count} differs"
    tail_first = sum(1 for _ in gds_records(first))
    tail_second = sum(1 for _ in gds_records(second))
    if tail_first != tail_second:
        return False, f"{tail_first} records against {tail_second}"
    return True, f"{tail_first} records, dates masked"


def main():
    level, views, reference = sys.argv[1:4]
    folder = os.path.join(views, level)
    reference_folder = os.path.join(reference, level)
    names = sorted(set(os.listdir(folder)) | set(os.listdir(reference_folder)))
    if not names:
        print(f"COMPARE FAIL {level}: no views")
        return 1
    failed = 0
    for name in names:
        path = os.path.join(folder, name)
        other = os.path.join(reference_folder, name)
        if not os.path.isfile(path) or not os.path.isfile(other):
            print(f"COMPARE FAIL {level}/{name}: missing in {'views' if not os.path.isfile(path) else 'reference'}")
            failed += 1
            continue
        if name.endswith(".gds"):
            try:
                same, detail = same_gds(path, other)
            except ValueError as error:
                same, detail = False, str(error)
        else:
            same = filecmp.cmp(path, other, shallow=False)
            detail = "byte for byte"
        print(f"COMPARE {'PASS' if same else 'FAIL'} {level}/{name}: {detail}")
        failed += 0 if same else 1
    print(f"COMPARE {'PASS' if failed == 0 else 'FAIL'} {level}: {len(names) - failed} of {len(names)} files equal")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
