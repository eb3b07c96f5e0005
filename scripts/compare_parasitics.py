#!/usr/bin/env python3
"""Per-layer wire R and C of two extractions of one routed layout, fitted over its nets."""
import argparse
import collections
import re
import sys

import numpy as np

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
CUTS = ["V1", "V2", "V3", "V4", "V5", "V6"]


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Wire length per layer (um) and via count per cut layer of every routed signal net.

    A via of several cuts counts once, so its fitted value is that of the whole via."""
    nets = {}
    scale = 1000.0
    in_nets = False
    name = None
    lengths = vias = None
    last = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                name = unescape(text.split()[1])
                lengths = collections.Counter()
                vias = collections.Counter()
                nets[name] = (lengths, vias)
            words = text.replace("(", " ( ").replace(")", " ) ").split()
            if "ROUTED" in words or "NEW" in words:
                start = words.index("ROUTED") if "ROUTED" in words else words.index("NEW")
                layer = words[start + 1]
                index = start + 2
                last = None
                while index < len(words):
                    word = words[index]
                    if word == "(":
                        x, y = words[index + 1], words[index + 2]
                        x = last[0] if x == "*" else float(x)
                        y = last[1] if y == "*" else float(y)
                        if last is not None:
                            lengths[layer] += (abs(x - last[0]) + abs(y - last[1])) / scale
                        last = (x, y)
                        index = words.index(")", index) + 1
                    elif word == "RECT":
                        index = words.index(")", index) + 1
                    elif word.upper().startswith("VIA") and len(word) >= 5 and word[3:5].isdigit():
                        vias["V%s" % word[3]] += 1
                        index += 1
                    else:
                        index += 1
    return nets


def read_spef(path):
    """Total C, ground C, coupling C (pF) and summed R (ohm) of every net."""
    names = {}
    nets = {}
    divider = "/"
    current = None
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*DIVIDER"):
                divider = line.split()[1]
            elif line.startswith("*D_NET"):
                _, key, total = line.split()[:3]
                name = names.get(key, key)
                current = [float(total), 0.0, 0.0, 0.0]
                nets[unescape(name).replace(divider, "/")] = current
                section = None
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CONN"):
                section = None
            elif line.startswith("*END"):
                section = None
            elif section is None and line.startswith("*") and line[1:2].isdigit() and current is None:
                key, name = line.split(maxsplit=1)
                names[key] = name.strip()
            elif section == "cap":
                words = line.split()
                if len(words) == 3:
                    current[1] += float(words[2])
                elif len(words) == 4:
                    current[2] += float(words[3])
            elif section == "res":
                words = line.split()
                if len(words) == 4:
                    current[3] += float(words[3])
    return nets


def fit(rows, columns, values):
    """Least squares through the origin; returns the coefficients and the spread of the residuals."""
    matrix = np.array([[row[c] for c in columns] for row in rows])
    target = np.array(values)
    keep = [i for i, c in enumerate(columns) if matrix[:, i].sum() > 0]
    coefficients = np.zeros(len(columns))
    solution, *_ = np.linalg.lstsq(matrix[:, keep], target, rcond=None)
    coefficients[keep] = solution
    residual = target - matrix @ coefficients
    return coefficients, float(np.sqrt(np.mean(residual ** 2)) / max(np.mean(target), 1e-30))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--flow", required=True, help="SPEF of the layout flow")
    parser.add_argument("--signoff", required=True, help="SPEF of sign-off")
    parser.add_argument("--dominant", type=float, default=0.9, help="share of the net on one layer")
    parser.add_argument("--min-length", type=float, default=50.0, help="um of wire")
    parser.add_argument("--table", help="TSV of the sampled nets")
    args = parser.parse_args()

    wires = read_def(args.def_file)
    flow = read_spef(args.flow)
    signoff = read_spef(args.signoff)
    shared = [n for n in wires if n in flow and n in signoff and sum(wires[n][0].values()) > 0]
    print("nets: %d routed, %d in both extractions" % (len(wires), len(shared)))

    rows = []
    for name in shared:
        lengths, vias = wires[name]
        row = {layer: lengths.get(layer, 0.0) for layer in LAYERS}
        row.update({cut: float(vias.get(cut, 0)) for cut in CUTS})
        row["name"] = name
        row["length"] = sum(lengths.values())
        row["flow"] = flow[name]
        row["signoff"] = signoff[name]
        rows.append(row)

    if args.table:
        with open(args.table, "w") as out:
            out.write("\t".join(["net"] + LAYERS + CUTS + ["flow_c_pf", "flow_r_ohm", "signoff_c_pf", "signoff_r_ohm"]) + "\n")
            for row in rows:
                out.write("\t".join([row["name"]] + ["%.3f" % row[k] for k in LAYERS + CUTS]
                                    + ["%.6g" % row["flow"][0], "%.6g" % row["flow"][3],
                                       "%.6g" % row["signoff"][0], "%.6g" % row["signoff"][3]]) + "\n")

    # Whole layout
    for label, index in (("C total", 0), ("C ground", 1), ("C coupling", 2), ("R sum", 3)):
        a = sum(r["flow"][index] for r in rows)
        b = sum(r["signoff"][index] for r in rows)
        print("%-11s flow %.4g signoff %.4g ratio signoff/flow %.3f" % (label, a, b, b / a if a else float("nan")))

    # Nets on one layer: per-um figures by layer
    print("\nNets with %.0f%% or more of at least %.0f um on one layer" % (100 * args.dominant, args.min_length))
    print("%-5s %6s %9s %12s %12s %7s %12s %12s %7s" % ("layer", "nets", "um", "flow R/um", "signoff R/um", "ratio",
                                                        "flow fF/um", "signoff fF/um", "ratio"))
    for layer in LAYERS:
        chosen = [r for r in rows if r["length"] >= args.min_length and r[layer] >= args.dominant * r["length"]]
        if not chosen:
            continue
        length = sum(r[layer] for r in chosen)
        figures = []
        for side in ("flow", "signoff"):
            r_um = np.median([r[side][3] / r["length"] for r in chosen])
            c_um = np.median([1000 * r[side][0] / r["length"] for r in chosen])
            figures.append((r_um, c_um))
        print("%-5s %6d %9.0f %12.3f %12.3f %7.3f %12.4f %12.4f %7.3f" % (
            layer, len(chosen), length, figures[0][0], figures[1][0], figures[1][0] / figures[0][0],
            figures[0][1], figures[1][1], figures[1][1] / figures[0][1]))

    # Fit over every net longer than the floor: R = sum(r_layer L_layer) + sum(r_cut N_cut)
    chosen = [r for r in rows if r["length"] >= args.min_length]
    columns = LAYERS + CUTS
    print("\nFit over %d nets of %.0f um or more (R per um or per via, C per um of wire, no pin term)" % (
        len(chosen), args.min_length))
    results = {}
    for side in ("flow", "signoff"):
        r_coef, r_spread = fit(chosen, columns, [r[side][3] for r in chosen])
        c_coef, c_spread = fit(chosen, LAYERS, [1000 * r[side][0] for r in chosen])
        results[side] = (r_coef, c_coef)
        print("%s: R spread %.1f%%, C spread %.1f%%" % (side, 100 * r_spread, 100 * c_spread))
    print("%-5s %12s %12s %7s %12s %12s %7s" % ("item", "flow R", "signoff R", "ratio", "flow fF/um", "signoff fF/um", "ratio"))
    for i, item in enumerate(columns):
        fr, sr = results["flow"][0][i], results["signoff"][0][i]
        line = "%-5s %12.4f %12.4f %7s" % (item, fr, sr, "%.3f" % (sr / fr) if fr else "-")
        if item in LAYERS:
            fc, sc = results["flow"][1][i], results["signoff"][1][i]
            line += " %12.4f %12.4f %7s" % (fc, sc, "%.3f" % (sc / fc) if fc else "-")
        print(line)


if __name__ == "__main__":
    sys.exit(main())
