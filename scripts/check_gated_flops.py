"""Share of flops behind a clock gate, per level and over the unit, run in openroad -python."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

import odb

LIMIT_PCT = 90.0
GATE = re.compile(r"^ICG")
PASS_THROUGH = re.compile(r"^(BUF|HB\d|INV|CKINV)")


def load(def_file, lefs):
    db = odb.dbDatabase.create()
    for lef in lefs:
        odb.read_lef(db, lef)
    odb.read_def(db.getTech(), def_file)
    return db.getChip().getBlock()


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def gates_above(iterm, cache):
    """Clock gates between a clock pin and its root, or None where the path meets other logic."""
    net = iterm.getNet()
    if net is None:
        return None
    key = net.getName()
    if key in cache:
        return cache[key]
    cache[key] = None
    source = driver(net)
    if source is None:
        found = 0 if net.getBTerms() else None
    else:
        inst = source.getInst()
        master = inst.getMaster().getName()
        if GATE.match(master):
            above = gates_above(inst.findITerm("CLK"), cache)
            found = None if above is None else above + 1
        elif PASS_THROUGH.match(master):
            inputs = [pin for pin in inst.getITerms() if pin.isInputSignal()]
            found = gates_above(inputs[0], cache) if len(inputs) == 1 else None
        else:
            found = None
    cache[key] = found
    return found


def clock_pins(block):
    """Clock pins of the flops, and of the partitions placed in this level."""
    flops = []
    partitions = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            pin = inst.findITerm("clk")
            if pin is not None and not master.getName().startswith("fakeram"):
                partitions.append(pin)
        elif master.isSequential() and not GATE.match(master.getName()):
            for pin in inst.getITerms():
                if pin.getMTerm().getSigType() == "CLOCK" or pin.getMTerm().getName() == "CLK":
                    flops.append(pin)
                    break
    return flops, partitions


def summary(name, depths):
    total = sum(depths.values())
    gated = total - depths[0] - depths[None]
    levels = ", ".join(f"{depth}: {depths[depth]}" for depth in sorted(key for key in depths if key is not None))
    other = f", {depths[None]} behind other logic" if depths[None] else ""
    print(f"{name:<6} {100.0 * gated / max(1, total):6.2f}% gated ({gated} of {total} flops; "
          f"by gates above: {levels}{other})")
    return gated, total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice", required=True, help="DEF of the slice")
    parser.add_argument("--top", help="DEF of the top")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--partition-lef", action="append", default=[], help="the slice's abstract, for the top")
    args = parser.parse_args()

    misses = []
    if not Path(args.slice).is_file():
        print("FAIL gated_flops: not measured: no layout of the slice")
        sys.exit(1)
    block = load(args.slice, args.lef)
    flops, _ = clock_pins(block)
    cache = {}
    slice_depths = Counter(gates_above(pin, cache) for pin in flops)
    print(f"slice: {args.slice}")
    slice_gated, slice_total = summary("slice", slice_depths)
    if slice_total == 0 or 100.0 * slice_gated / slice_total < LIMIT_PCT:
        misses.append(f"slice at {100.0 * slice_gated / max(1, slice_total):.1f}%")

    if args.top and Path(args.top).is_file():
        block = load(args.top, args.lef + args.partition_lef)
        flops, partitions = clock_pins(block)
        cache = {}
        top_depths = Counter(gates_above(pin, cache) for pin in flops)
        print(f"top: {args.top}")
        top_gated, top_total = summary("top", top_depths)
        if 100.0 * top_gated / max(1, top_total) < LIMIT_PCT:
            misses.append(f"top at {100.0 * top_gated / max(1, top_total):.1f}%")

        # A slice whose clock pin is gated in the top has every flop gated
        unit = Counter()
        for depth, number in top_depths.items():
            unit[depth] += number
        for pin in partitions:
            above = gates_above(pin, cache)
            for depth, number in slice_depths.items():
                if above is None or depth is None:
                    unit[None] += number
                else:
                    unit[above + depth] += number
        if not partitions:
            misses.append("unit: the top holds no partition")
        unit_gated, unit_total = summary("unit", unit)
        print(f"       {len(partitions)} slices")
        if 100.0 * unit_gated / max(1, unit_total) < LIMIT_PCT:
            misses.append(f"unit at {100.0 * unit_gated / max(1, unit_total):.1f}%")
    else:
        misses.append("top and unit not measured: no DEF of the top")

    for miss in misses:
        print(f"FAIL gated_flops: {miss} (at least {LIMIT_PCT:.0f}%)")
    if not misses:
        print(f"PASS gated_flops: every level at or above {LIMIT_PCT:.0f}%")
    sys.exit(1 if misses else 0)


main()
