"""Clock arrivals of the port registers by edge, from sign-off runs of the top."""

import argparse
import json
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
EDGES = {"u_producer_": "south", "u_router/": "south", "u_launch/": "north",
         "u_clock_reset/": "west", "u_scan_io/": "west"}
COLOURS = {"south": "tab:blue", "north": "tab:orange", "west": "tab:green", "other": "tab:grey"}


def edge_of(pin):
    for prefix, edge in EDGES.items():
        if pin.startswith(prefix):
            return edge
    return "other"


def read_run(folder):
    """{corner: (mean, {edge: [offset from the mean in ps]})} of one sign-off run."""
    timing = Path(folder) / "timing" / "func"
    figures = json.loads((Path(folder) / "report.json").read_text())["figures"]
    registers = set()
    for line in (timing / "SS" / "audit.tsv").read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "port_register":
            registers.add(fields[1])
    result = {}
    for corner in CORNERS:
        mean = figures[f"clock_arrival_core_clk_func_{corner}_ns"]
        mean = (mean["value"] if isinstance(mean, dict) else mean) * 1000
        offsets = {}
        for line in (timing / corner / "sta.tsv").read_text().splitlines():
            fields = line.split("\t")
            if fields[0] == "sink" and fields[1] == "core_clk" and fields[2] in registers:
                offsets.setdefault(edge_of(fields[2]), []).append(float(fields[3]) * 1000 - mean)
        result[corner] = (mean, offsets)
    return result


def table(runs):
    rows = []
    for name, run in runs.items():
        for corner in CORNERS:
            mean, offsets = run[corner]
            for edge in sorted(offsets):
                values = offsets[edge]
                rows.append((name, corner, f"{mean:.1f}", edge, str(len(values)),
                             f"{min(values):+.1f}", f"{max(values):+.1f}"))
    header = ("Run", "Corner", "Mean (ps)", "Edge", "Registers", "Earliest", "Latest")
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def plot(runs, limit, out):
    import matplotlib
    matplotlib.use("Agg")
    import matplotlib.pyplot as plt

    figure, axes = plt.subplots(len(CORNERS), len(runs), figsize=(4.2 * len(runs), 7), squeeze=False,
                                sharex=True)
    bins = [value * 2.5 for value in range(-36, 25)]
    for column, (name, run) in enumerate(runs.items()):
        for row, corner in enumerate(CORNERS):
            axis = axes[row][column]
            mean, offsets = run[corner]
            edges = sorted(offsets)
            axis.hist([offsets[edge] for edge in edges], bins=bins, stacked=True,
                      color=[COLOURS[edge] for edge in edges], label=edges)
            for side in (-limit, limit):
                axis.axvline(side, color="red", linewidth=1)
            axis.set_title(f"{name}, {corner}, mean {mean:.0f} ps", fontsize=9)
            axis.tick_params(labelsize=8)
            if column == 0:
                axis.set_ylabel("registers", fontsize=8)
            if row == len(CORNERS) - 1:
                axis.set_xlabel("arrival against the mean (ps)", fontsize=8)
    axes[0][0].legend(fontsize=8)
    figure.tight_layout()
    figure.savefig(out, dpi=72)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", action="append", required=True, help="NAME=FOLDER of a sign-off run")
    parser.add_argument("--limit", type=float, default=45.45, help="allowed offset from the mean, in ps")
    parser.add_argument("--png")
    args = parser.parse_args()
    runs = {}
    for item in args.run:
        name, folder = item.split("=", 1)
        runs[name] = read_run(folder)
    print(table(runs))
    if args.png:
        plot(runs, args.limit, args.png)


if __name__ == "__main__":
    main()
