#!/usr/bin/env python3
"""Picture of the ECO's cells in the south strip of the routed top, over the cells of release 1.1."""

import argparse
import re
import sys

import matplotlib

matplotlib.use("Agg")
import matplotlib.patches as patches  # noqa: E402
import matplotlib.pyplot as plt  # noqa: E402

GROUPS = (
    ("mask_copy_buffer_", "mask buffers", "tab:red"),
    ("mask_repeat_0_tap_", "route register taps", "tab:orange"),
    ("mask_repeat_1_tap_", None, "tab:orange"),
    ("mask_repeat_", "compare and keep", "tab:blue"),
    ("mask_field_", "field gates", "tab:green"),
)


def cell_widths(lefs):
    widths = {}
    for path in lefs:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                widths[macro] = (float(words[1]), float(words[3]))
    return widths


def components(path):
    units = 1000.0
    placed = re.compile(r"-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return
            elif inside:
                match = placed.search(line)
                if match:
                    name, master, x, y = match.groups()
                    yield name.replace("\\", ""), master, int(x) / units, int(y) / units


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--start", required=True, help="DEF of the ECO's start, whose cells are not new")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--area", nargs=4, type=float, default=(40, 0, 380, 32), metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--new-cells", type=int, required=True, help="cells the ECO must have placed")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    widths = cell_widths(args.lef)
    start = {name for name, _, _, _ in components(args.start)}
    x0, y0, x1, y1 = args.area
    figure, axes = plt.subplots(figsize=(16, 2.4), dpi=100)
    found = 0
    for name, master, x, y in components(args.layout):
        if not (x0 <= x <= x1 and y0 <= y <= y1) or master not in widths:
            continue
        width, height = widths[master]
        colour = None
        for prefix, _, group_colour in GROUPS:
            if name.startswith(prefix):
                colour = group_colour
                break
        if colour is None and name not in start and "FILLER" not in name:
            colour = "tab:purple"
        if colour is None:
            if "FILLER" in name or master.startswith(("DECAP", "FILLER", "TAP")):
                continue
            axes.add_patch(patches.Rectangle((x, y), width, height, color="0.8", linewidth=0))
        else:
            found += 1
            axes.add_patch(patches.Rectangle((x, y), width, height, color=colour, linewidth=0))
    if found != args.new_cells:
        print(f"FAIL eco picture: {found} new cells found in the area, {args.new_cells} expected")
        return 1
    for _, label, colour in GROUPS + (("", "repair buffers", "tab:purple"),):
        if label:
            axes.add_patch(patches.Rectangle((0, 0), 0, 0, color=colour, label=label))
    axes.set_xlim(x0, x1)
    axes.set_ylim(y0, y1)
    axes.set_aspect("equal")
    axes.set_xlabel("x (um)")
    axes.legend(loc="upper right", fontsize=8, ncol=5)
    figure.tight_layout()
    figure.savefig(args.out)
    print(f"{found} new cells drawn in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
