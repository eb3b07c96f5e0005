"""SLVT share of the instances of each level and of the unit, from the layouts' DEF."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

LIMIT_PCT = 25.0
THRESHOLD = re.compile(r"_ASAP7_75t_(SL|L|R)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def count(def_file):
    """Logic cells by threshold, physical-only cells, and the other masters (macros, partitions)."""
    cells = Counter()
    physical = 0
    blocks = Counter()
    inside = False
    with open(def_file) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            fields = line.split()
            if len(fields) < 3 or fields[0] != "-":
                continue
            master = fields[2]
            match = THRESHOLD.search(master)
            if not match:
                blocks[master] += 1
            elif PHYSICAL.match(master):
                physical += 1
            else:
                cells[match.group(1)] += 1
    return cells, physical, blocks


def share(cells):
    total = sum(cells.values())
    return 100.0 * cells["SL"] / total if total else 0.0


def line(name, cells, physical):
    return (f"{name:<6} {share(cells):5.1f}% SLVT  ({cells['SL']} SLVT, {cells['L']} LVT, {cells['R']} RVT "
            f"of {sum(cells.values())}; {physical} fill, decap and tap cells left out)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice", required=True, help="DEF of the slice")
    parser.add_argument("--top", help="DEF of the top")
    parser.add_argument("--partition", default="rgu_slice")
    args = parser.parse_args()

    misses = []
    if not Path(args.slice).is_file():
        print("FAIL vt_share: not measured: no layout of the slice")
        sys.exit(1)
    slice_cells, slice_physical, _ = count(args.slice)
    print(f"slice: {args.slice}")
    print(line("slice", slice_cells, slice_physical))
    if not sum(slice_cells.values()):
        misses.append("slice: no cells found")
    elif share(slice_cells) > LIMIT_PCT:
        misses.append(f"slice at {share(slice_cells):.1f}%")

    if args.top and Path(args.top).is_file():
        top_cells, top_physical, blocks = count(args.top)
        copies = blocks[args.partition]
        print(f"top: {args.top}")
        print(line("top", top_cells, top_physical))
        if share(top_cells) > LIMIT_PCT:
            misses.append(f"top at {share(top_cells):.1f}%")
        if copies == 0:
            misses.append(f"unit: the top holds no {args.partition}")
        unit = Counter({key: top_cells[key] + copies * slice_cells[key] for key in ("SL", "L", "R")})
        print(line("unit", unit, top_physical + copies * slice_physical) + f", {copies} slices")
        if share(unit) > LIMIT_PCT:
            misses.append(f"unit at {share(unit):.1f}%")
    else:
        misses.append(f"top and unit not measured: no DEF of the top ({args.top})")

    for miss in misses:
        print(f"FAIL vt_share: {miss} (limit {LIMIT_PCT:.0f}%)")
    if not misses:
        print(f"PASS vt_share: every level at or below {LIMIT_PCT:.0f}% SLVT")
    sys.exit(1 if misses else 0)


main()
