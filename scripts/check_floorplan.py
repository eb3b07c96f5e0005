"""Floorplan and scan check of the placed slice, run in openroad -python; exits 1 on a miss."""

import argparse
import re
import sys
from pathlib import Path

import odb

import check_spares
from check_spares import Report

SRAM = "fakeram_256x64"
SCAN_FLOP = re.compile(r"SDFHx\d_ASAP7_75t_")
PLAIN_FLOP = re.compile(r"DFF|DHL|DLL|SDFL")
PASS_THROUGH = re.compile(r"(BUF|HB\d|INV)\w*_ASAP7_75t_")
WEST_PINS = ["clk", "rst_n", "slice_en", "busy", "scan_en"] + [f"scan_in[{i}]" for i in range(4)] + \
            [f"scan_out[{i}]" for i in range(4)]


def load(def_file, lefs):
    db = odb.dbDatabase.create()
    for lef in lefs:
        odb.read_lef(db, lef)
    odb.read_def(db.getTech(), def_file)
    return db.getChip().getBlock()


def tcl_list(text, name):
    match = re.search(r"set " + name + r" \{(.*?)\}\n", text, re.S)
    return match.group(1).split() if match else []


def settings(config):
    values = {}
    for line in Path(config).read_text().splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def pin_shapes(bterm):
    shapes = []
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            shapes.append(box)
    return shapes


def check_utilization(report, start, core):
    x0, y0, x1, y1 = core
    area = 0.0
    for inst in start.getInsts():
        master = inst.getMaster()
        area += microns(start, master.getWidth()) * microns(start, master.getHeight())
    share = 100 * area / ((x1 - x0) * (y1 - y0))
    report.check(abs(share - 54.0) <= 2.0, "utilization at placement", f"{share:.1f}% (54 +- 2)")


def check_macros(report, block, halo, slots):
    srams = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == SRAM),
                   key=lambda inst: (inst.getBBox().xMin(), inst.getBBox().yMin()))
    report.check(len(srams) == 8, "SRAM count", f"{len(srams)} of 8")
    if len(srams) != 8:
        return

    # Four columns of two, the columns of each pair mirrored towards one channel
    columns = sorted({inst.getBBox().xMin() for inst in srams})
    shapes = []
    for inst in srams:
        column = columns.index(inst.getBBox().xMin())
        shapes.append((column, inst.getOrient(), inst.isFixed() or inst.getPlacementStatus() == "FIRM"))
    wanted = {0: "MY", 1: "R0", 2: "MY", 3: "R0"}
    orientation_ok = len(columns) == 4 and all(wanted[column] == orient for column, orient, _ in shapes)
    report.check(orientation_ok, "SRAM columns and mirroring",
                 " ".join(f"{microns(block, x):.3f}" for x in columns) + " " +
                 ",".join(orient for _, orient, _ in shapes))
    report.check(all(locked for _, _, locked in shapes), "SRAMs locked", "FIRM or FIXED")

    # Grid: sites and rows, and the M4 tracks of the pins
    on_grid = True
    for inst in srams:
        box = inst.getBBox()
        x, y = box.xMin(), box.yMin()
        on_grid &= x % 54 == 0 and y % 270 == 0 and y % 48 == 0
    report.check(on_grid, "SRAMs on the grid", "sites, rows and M4 tracks")

    placed = [(microns(block, inst.getBBox().xMin()), microns(block, inst.getBBox().yMin()), inst.getOrient())
              for inst in sorted(srams, key=lambda inst: inst.getName())]
    expected = [(float(x), float(y), orient) for x, y, orient in slots]
    report.check(sorted(placed) == sorted(expected), "SRAMs at the planned slots",
                 f"{len(expected)} slots from the floorplan settings")

    # Keep-outs: no row and no cell within the halo
    hx, hy = (round(value * block.getDbUnitsPerMicron()) for value in halo)
    intruders = 0
    rows = 0
    for inst in srams:
        box = inst.getBBox()
        keep = odb.Rect(box.xMin() - hx, box.yMin() - hy, box.xMax() + hx, box.yMax() + hy)
        for row in block.getRows():
            r = row.getBBox()
            if r.xMin() < keep.xMax() and r.xMax() > keep.xMin() and r.yMin() < keep.yMax() and r.yMax() > keep.yMin():
                rows += 1
        for other in block.getInsts():
            if other.getMaster().isBlock() or not other.isPlaced():
                continue
            o = other.getBBox()
            if o.xMin() < keep.xMax() and o.xMax() > keep.xMin() and o.yMin() < keep.yMax() and o.yMax() > keep.yMin():
                intruders += 1
    report.check(rows == 0 and intruders == 0, "SRAM keep-outs",
                 f"{rows} rows and {intruders} cells within {halo[0]} x {halo[1]} um")

    # Channels: soft or partial blockages in both pin channels and in the gap between the pairs
    blockages = [b for b in block.getBlockages() if b.isSoft() or b.getMaxDensity() > 0]
    covered = 0
    for west, east in ((0, 1), (1, 2), (2, 3)):
        for blockage in blockages:
            b = blockage.getBBox()
            if b.xMin() >= columns[west] and b.xMax() <= columns[east]:
                covered += 1
                break
    report.check(covered == 3, "channel blockages", f"{covered} of 3 channels")


def check_pins(report, block):
    die = block.getDieArea()
    misses = []
    counts = {"south": 0, "north": 0, "west": 0}
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        shapes = pin_shapes(bterm)
        if not shapes:
            misses.append(f"{name} unplaced")
            continue
        box = shapes[0]
        layer = box.getTechLayer().getName()
        if name.startswith("wr_"):
            side, layers, on_edge = "south", {"M5"}, box.yMin() == die.yMin()
        elif name.startswith("rd_"):
            side, layers, on_edge = "north", {"M5"}, box.yMax() == die.yMax()
        elif name in WEST_PINS:
            side, layers, on_edge = "west", {"M4", "M6"}, box.xMin() == die.xMin()
        else:
            misses.append(f"{name} has no side")
            continue
        if not on_edge or layer not in layers:
            misses.append(f"{name} {layer} off the {side} edge")
        else:
            counts[side] += 1
        if name == "clk":
            middle = (box.yMin() + box.yMax()) / 2
            offset = abs(middle - (die.yMin() + die.yMax()) / 2)
            if microns(block, offset) > 1.0:
                misses.append(f"clk {microns(block, offset):.2f} um from mid-height")
    detail = f"south {counts['south']}, north {counts['north']}, west {counts['west']}"
    if misses:
        detail += "; " + "; ".join(misses[:6]) + (f" and {len(misses) - 6} more" if len(misses) > 6 else "")
    report.check(not misses, "pin sides and layers", detail)


def supply_layers(block):
    layers = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                layer = shape.getTechLayer() if not shape.isVia() else None
                if layer is not None:
                    layers.add(layer.getName())
    return layers


def check_layers(report, block, values):
    low = values.get("MIN_ROUTING_LAYER", "")
    high = values.get("MAX_ROUTING_LAYER", "")
    report.check(low in ("M1", "M2") and high == "M6", "routing layers", f"{low} to {high} (M1 to M6)")
    levels = {f"M{i}" for i in range(1, 7)}
    grid = supply_layers(block)
    report.check(grid <= levels and "M6" in grid, "grid layers", " ".join(sorted(grid)))


def check_scan(report, block):
    flops = [inst for inst in block.getInsts() if SCAN_FLOP.match(inst.getMaster().getName())]
    plain = [inst.getName() for inst in block.getInsts()
             if PLAIN_FLOP.match(inst.getMaster().getName()) and not SCAN_FLOP.match(inst.getMaster().getName())]
    report.check(not plain, "every flop a scan flop", f"{len(flops)} SDFH, {len(plain)} others")

    positions, chain_lengths, problems = check_spares.trace_chains(block, range(4))
    lengths = [chain_lengths.get(chain, 0) for chain in range(4)]
    on_chain = set(positions)
    missing = len(flops) - len(on_chain)
    share = [length / max(1, len(flops)) * 4 for length in lengths]
    balanced = all(0.9 <= value <= 1.1 for value in share)
    report.check(not problems and missing == 0 and balanced, "scan chains",
                 f"lengths {lengths}, {missing} flops on no chain" + ("; " + "; ".join(problems) if problems else ""))

    # Test enables: every scan flop and clock gate hangs on the scan_en tree
    port = block.findBTerm("scan_en")
    reached = set()
    pending = [port.getNet()] if port else []
    visited = set()
    while pending:
        net = pending.pop()
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if PASS_THROUGH.match(master) and inst.getName() not in visited:
                visited.add(inst.getName())
                pending += [out.getNet() for out in inst.getITerms() if out.isOutputSignal() and out.getNet()]
            elif iterm.getMTerm().getName() == "SE":
                reached.add(inst.getName())
    gates = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("ICG")]
    wanted = {inst.getName() for inst in flops} | set(gates)
    left = len(wanted - reached)
    report.check(left == 0 and len(visited) > 0, "scan_en tree",
                 f"{len(reached)} test enables behind {len(visited)} buffers, {left} off the tree")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--placed", required=True, help="DEF after placement")
    parser.add_argument("--start", required=True, help="DEF at the start of placement")
    parser.add_argument("--floorplan", required=True, help="settings written by floorplan.py")
    parser.add_argument("--config", required=True, help="the flow's config.mk")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--plan", default="flow/spare_plan.txt", help="the spare plan")
    args = parser.parse_args()

    tech_lef = str(Path(args.lef[0]).parent / "asap7_tech_1x_201209.lef")
    lefs = [tech_lef] + args.lef
    plan = Path(args.floorplan).read_text()
    core = [float(value) for value in tcl_list(plan, "slice_core")]
    halo = [float(value) for value in tcl_list(plan, "slice_halo")]
    slots_text = re.search(r"set slice_sram_slots \{(.*?)\n\}", plan, re.S).group(1)
    slots = re.findall(r"\{(\S+) (\S+) (\S+)\}", slots_text)

    report = Report()
    start = load(args.start, lefs)
    check_utilization(report, start, core)
    placed = load(args.placed, lefs)
    check_macros(report, placed, halo, slots)
    check_pins(report, placed)
    check_layers(report, placed, settings(args.config))
    check_scan(report, placed)
    check_spares.check_level(report, placed, "slice", args.plan, "placed")

    print(f"{report.misses} checks missed" if report.misses else "all checks passed")
    sys.exit(1 if report.misses else 0)


main()
