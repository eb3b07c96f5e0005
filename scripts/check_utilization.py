"""Utilization at the start of placement, run in openroad -python; exits 1 outside the target."""

import argparse
import sys
from pathlib import Path

import odb


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="DEF at the start of placement")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--target", type=float, default=54.0)
    parser.add_argument("--tolerance", type=float, default=2.0)
    args = parser.parse_args()

    if not Path(args.def_file).is_file():
        print(f"FAIL utilization: not measured: no layout at the start of placement ({args.def_file})")
        sys.exit(1)
    db = odb.dbDatabase.create()
    for lef in args.lef:
        odb.read_lef(db, lef)
    odb.read_def(db.getTech(), args.def_file)
    block = db.getChip().getBlock()
    micron = block.getDbUnitsPerMicron()

    # Standard cells, taps among them, and macros, as the flow's utilization counts them
    areas = {"cells": 0.0, "taps": 0.0, "macros": 0.0}
    counts = {"cells": 0, "taps": 0, "macros": 0}
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / micron ** 2
        if master.isBlock():
            kind = "macros"
        elif master.getType() == "CORE_WELLTAP":
            kind = "taps"
        else:
            kind = "cells"
        areas[kind] += area
        counts[kind] += 1
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / micron ** 2

    used = sum(areas.values())
    share = 100.0 * used / core_area
    without_taps = 100.0 * (used - areas["taps"]) / core_area
    print(f"layout: {args.def_file}")
    print(f"core {core.dx() / micron:.3f} x {core.dy() / micron:.3f} um = {core_area:.0f} um2")
    for kind in areas:
        print(f"{kind:<7} {counts[kind]:>6}  {areas[kind]:9.1f} um2")
    print(f"utilization {share:.2f}% ({without_taps:.2f}% without taps)")

    if abs(share - args.target) > args.tolerance:
        print(f"FAIL utilization: {share:.2f}% is outside {args.target:g} +- {args.tolerance:g}%")
        sys.exit(1)
    print(f"PASS utilization: {share:.2f}% within {args.target:g} +- {args.tolerance:g}%")


main()
