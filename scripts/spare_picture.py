#!/usr/bin/env python3
"""Picture of a level's spare clusters over its placed cells, from the final DEF and the LEFs."""
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

import matplotlib

matplotlib.use("Agg")
import matplotlib.pyplot as plt
from matplotlib.collections import PatchCollection
from matplotlib.lines import Line2D
from matplotlib.patches import Circle, Patch, Rectangle

SPARE_NAME = re.compile(r"spare_(\d\d)_(?:(tielo|tiehi)|([a-z]+\d*)_\d+)$")
NOT_LOGIC = re.compile(r"(FILLER|DECAP|TAPCELL)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)[^;]*?\+\s*(?:PLACED|FIXED|FIRM|COVER)"
                       r"\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", re.M)
ROTATED = {"E", "W", "FE", "FW"}
COLOURS = {"flop": "tab:red", "gate": "tab:blue", "tie": "tab:green", "reach": "tab:purple"}


def fail(message):
    print(f"FAIL spare_picture: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True, help="cell and macro LEFs")
parser.add_argument("--level", required=True, choices=("slice", "top"))
parser.add_argument("--plan", default="flow/spare_plan.txt")
parser.add_argument("--out", required=True)
parser.add_argument("--width-inches", type=float, default=12.0)
args = parser.parse_args()

for path in [args.def_file, args.plan] + args.lef:
    if not Path(path).is_file():
        fail(f"no file {path}")

reach = None
for line in Path(args.plan).read_text().splitlines():
    fields = line.split("#")[0].split()
    if fields[:2] == [args.level, "distance"] and len(fields) == 3:
        reach = float(fields[2])
if reach is None:
    fail(f"{args.plan} gives no distance for {args.level}")

# Cell sizes
sizes, blocks = {}, set()
for path in args.lef:
    macro = None
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if fields[:1] == ["MACRO"]:
            macro = fields[1]
        elif fields == ["END", macro]:
            macro = None
        elif macro and fields[:2] == ["CLASS", "BLOCK"]:
            blocks.add(macro)
        elif macro and fields[:1] == ["SIZE"]:
            sizes[macro] = (float(fields[1]), float(fields[3]))

# Die and components
text = Path(args.def_file).read_text()
design = re.search(r"^DESIGN\s+(\S+)", text, re.M)
units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
die = re.search(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
section = re.search(r"^COMPONENTS\b[^;]*;(.*?)^END COMPONENTS", text, re.S | re.M)
if not (design and units and die and section):
    fail(f"{args.def_file} has no design name, units, rectangular die area or components")
scale = float(units.group(1))
die = [int(value) / scale for value in die.groups()]

# Sort the placed cells
macros, logic, spares, clusters = [], [], defaultdict(list), defaultdict(list)
for match in COMPONENT.finditer(section.group(1)):
    name, master, x, y, orient = match.groups()
    x, y = int(x) / scale, int(y) / scale
    if master not in sizes:
        fail(f"no LEF gives the size of {master} ({name})")
    width, height = sizes[master][::-1] if orient in ROTATED else sizes[master]
    spare = SPARE_NAME.match(name)
    if master in blocks:
        macros.append(Rectangle((x, y), width, height))
    elif spare:
        kind = "tie" if spare.group(2) else "flop" if spare.group(3) == "flop" else "gate"
        spares[kind].append((x + width / 2, y + height / 2))
        clusters[spare.group(1)].append((x + width / 2, y + height / 2))
    elif not NOT_LOGIC.match(master):
        logic.append(Rectangle((x, y), width, height))
if not clusters:
    fail(f"no spare cells in {args.def_file}")

# Die, macros and logic
die_width, die_height = die[2] - die[0], die[3] - die[1]
figure, axis = plt.subplots(figsize=(args.width_inches, args.width_inches * die_height / die_width + 1.2))
axis.add_patch(Rectangle(die[:2], die_width, die_height, fill=False, lw=1))
axis.add_collection(PatchCollection(macros, facecolor="0.88", edgecolor="0.55", lw=0.5))
# Logic cells get a hairline edge so that one narrower than a pixel still shows at the top's scale.
axis.add_collection(PatchCollection(logic, facecolor="0.72", edgecolor="0.72", lw=0.15))

# Spares, centres and reach
# Flops are drawn last because the gates of a cluster surround them and would hide them at the top's scale.
for kind in ("gate", "tie", "flop"):
    if spares[kind]:
        axis.scatter(*zip(*spares[kind]), s=5, marker="s", color=COLOURS[kind], linewidths=0, zorder=3)
for number, points in sorted(clusters.items()):
    centre_x = sum(x for x, _ in points) / len(points)
    centre_y = sum(y for _, y in points) / len(points)
    axis.add_patch(Circle((centre_x, centre_y), reach, fill=False, ls="--", lw=0.7, color=COLOURS["reach"], zorder=2))
    axis.plot(centre_x, centre_y, "k+", ms=9, mew=0.6, zorder=4)
    axis.annotate(str(int(number)), (centre_x, centre_y), xytext=(5, 5), textcoords="offset points", fontsize=7,
                  zorder=5, bbox=dict(boxstyle="round,pad=0.15", fc="white", ec="none", alpha=0.8))

handles = [Patch(facecolor="0.88", edgecolor="0.55", label=f"macros ({len(macros)})"),
           Patch(color="0.72", label=f"logic cells ({len(logic)})")]
handles += [Line2D([], [], ls="", marker="s", ms=5, color=COLOURS[kind], label=f"spare {kind}s ({len(spares[kind])})")
            for kind in ("flop", "gate", "tie")]
handles += [Line2D([], [], ls="", marker="+", ms=7, mew=1, color="k", label="cluster centre"),
            Line2D([], [], ls="--", lw=0.8, color=COLOURS["reach"], label=f"{reach:g} um from a centre")]
axis.legend(handles=handles, loc="upper center", bbox_to_anchor=(0.5, -0.07), ncol=4, fontsize=8, frameon=False)
axis.set_title(f"{design.group(1)} ({args.level}): {len(clusters)} spare clusters, {reach:g} um reach")
margin = 0.02 * max(die_width, die_height)
axis.set(xlim=(die[0] - margin, die[2] + margin), ylim=(die[1] - margin, die[3] + margin), aspect="equal",
         xlabel="x (um)", ylabel="y (um)")
figure.savefig(args.out, dpi=150, bbox_inches="tight")
print(f"wrote {args.out}: {len(clusters)} clusters, {len(logic)} logic cells, {len(macros)} macros")
