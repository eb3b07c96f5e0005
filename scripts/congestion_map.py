#!/usr/bin/env python3
"""Map of global routing's overflow from its congestion report, over the floorplan."""
import argparse
import json
import re
import matplotlib

matplotlib.use("Agg")
import matplotlib.pyplot as plt
from matplotlib.patches import Rectangle

parser = argparse.ArgumentParser()
parser.add_argument("report", help="congestion report of global_route")
parser.add_argument("--floorplan", required=True, help="floorplan.json of flow/top/floorplan.py")
parser.add_argument("--out", required=True)
parser.add_argument("--title", default="")
args = parser.parse_args()

edges = re.findall(r"violation type: (\w+) congestion.*?congestion:(\d+)\s+"
                   r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)",
                   open(args.report).read(), re.S)
plan = json.load(open(args.floorplan))

figure, axis = plt.subplots(figsize=(11, 7.6))
die = plan["die"]
axis.add_patch(Rectangle((0, 0), die[2], die[3], fill=False))
for strip in plan["strip"].values():
    axis.add_patch(Rectangle(strip[:2], strip[2] - strip[0], strip[3] - strip[1], color="0.95"))
for one in plan["slices"]:
    axis.add_patch(Rectangle((one["x"], one["y"]), plan["slice"]["width"], plan["slice"]["height"], color="0.85"))

# Edges are drawn a little larger than their gcell, so that single ones show
tracks = {"Horizontal": 0, "Vertical": 0}
for kind, over, x0, y0, x1, y1 in edges:
    x0, y0, x1, y1 = map(float, (x0, y0, x1, y1))
    tracks[kind] += int(over)
    axis.add_patch(Rectangle((x0 - 0.6, y0 - 0.6), x1 - x0 + 1.2, y1 - y0 + 1.2, lw=0,
                             color="tab:red" if kind == "Horizontal" else "tab:blue",
                             alpha=min(1.0, 0.3 + 0.2 * int(over))))
axis.set_xlim(0, die[2])
axis.set_ylim(0, die[3])
axis.set_aspect("equal")
axis.set_title(f"{args.title}: {len(edges)} gcell edges over, {tracks['Horizontal']} tracks on horizontal "
               f"layers (red), {tracks['Vertical']} on vertical (blue)")
figure.tight_layout()
figure.savefig(args.out, dpi=80)
print(f"{len(edges)} edges, {tracks}")
