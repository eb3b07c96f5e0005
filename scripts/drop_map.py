#!/usr/bin/env python3
"""Static drop map of both rails from a sign-off run's ir folder."""
import argparse
import matplotlib
import pandas as pd

matplotlib.use("Agg")
import matplotlib.pyplot as plt

parser = argparse.ArgumentParser()
parser.add_argument("run", help="sign-off run folder, holding ir/VDD.voltage.csv and ir/VSS.voltage.csv")
parser.add_argument("--out", required=True)
parser.add_argument("--title", default="")
parser.add_argument("--volts", type=float, default=0.7)
parser.add_argument("--die", type=float, nargs=2, default=[563.328, 375.300])
args = parser.parse_args()

figure, axes = plt.subplots(1, 2, figsize=(13, 4.6))
for axis, net in zip(axes, ["VDD", "VSS"]):
    nodes = pd.read_csv(f"{args.run}/ir/{net}.voltage.csv")
    drop = args.volts - nodes["Voltage"] if net == "VDD" else nodes["Voltage"]
    percent = drop / args.volts * 100
    # Each rail on its own scale, so that the shape shows on the good rail too
    dots = axis.scatter(nodes["X location"], nodes["Y location"], c=percent, s=0.3, cmap="inferno_r",
                        vmin=0, vmax=max(percent.max(), 0.1), rasterized=True)
    axis.set_aspect("equal")
    axis.set_xlim(0, args.die[0])
    axis.set_ylim(0, args.die[1])
    axis.set_title(f"{net}: worst {percent.max():.2f} %, least {percent.min():.2f} %")
    figure.colorbar(dots, ax=axis, shrink=0.8, label=f"drop, % of {args.volts} V")
figure.suptitle(args.title)
figure.tight_layout()
figure.savefig(args.out, dpi=90)
