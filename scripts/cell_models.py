"""Simulation models of the ASAP7 cells at every threshold, from the kit's RVT models."""

import argparse
import re
from pathlib import Path

THRESHOLDS = ["R", "L", "SL"]
PHYSICAL = ["TAPCELL", "TAPCELL_WITH_FILLER", "FILLER", "FILLERxp5", "DECAPx1", "DECAPx2", "DECAPx2b",
            "DECAPx4", "DECAPx6", "DECAPx10"]


def parts(text):
    """Modules and primitives of a model file, each with the name it defines."""
    found = []
    for match in re.finditer(r"^(module|primitive)\s+(\w+).*?^end\1\b", text, re.S | re.M):
        found.append((match.group(1), match.group(2), match.group(0)))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="the platform's verilog/stdcell folder")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The kit ships the same primitives in several files, so each is written once.
    primitives = {}
    modules = {}
    for path in sorted(Path(args.kit).glob("asap7sc7p5t_*_RVT_*.v")):
        for kind, name, body in parts(path.read_text()):
            if kind == "primitive":
                primitives.setdefault(name, body)
            else:
                modules.setdefault(name, body)

    lines = ["`timescale 1ns/10ps"]
    lines += primitives.values()
    for threshold in THRESHOLDS:
        for name, body in modules.items():
            renamed = name.replace("_ASAP7_75t_R", f"_ASAP7_75t_{threshold}")
            lines.append(body.replace(name, renamed, 1))
        for cell in PHYSICAL:
            lines.append(f"module {cell}_ASAP7_75t_{threshold};\nendmodule")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n\n".join(lines) + "\n")
    print(f"{len(modules)} cells at {len(THRESHOLDS)} thresholds, {len(primitives)} primitives: {args.out}")


main()
