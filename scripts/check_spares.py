"""Spare cells of a layout against the spare plan, run in openroad -python. Exits 1 on a miss."""

import argparse
import math
import re
import sys
from collections import defaultdict, namedtuple
from pathlib import Path

import odb

KINDS = ["flop", "inv", "buf", "nand2", "nor2", "and2", "or2", "and3", "ao21", "ao22", "ao32", "ao221",
         "oa332", "aoi22", "oai22", "xor2", "tielo", "tiehi"]
TIES = ("tielo", "tiehi")
SPARE_NAME = re.compile(r"spare_(\d\d)_(?:(tielo|tiehi)|([a-z]+\d*)_(\d+))$")
CHAINS = {"slice": range(0, 4), "top": range(32, 36)}
COMPACT_UM = 10.0
GATE = re.compile(r"ICG")
SCAN_FLOP = re.compile(r"SDFHx\d_ASAP7_75t_")
PASS_THROUGH = re.compile(r"(BUF|HB\d|INV|CKINV)")
CLOCK_CELL = re.compile(r"(BUF|INV|CKINV)")
NOT_LOGIC = re.compile(r"(FILLER|DECAP|TAPCELL|TIE|ICG)")
CHECKS = ["spare clusters", "spare clusters complete", "spares fixed", "spare ties", "spare outputs open",
          "spare flop D", "spare flop SE", "spare flop chains", "spare flop clocks", "spare clusters compact",
          "spare distance"]

# DEF names of the database's placement states. A cell FIXED in a DEF reads back as FIRM.
DEF_STATUS = {"FIRM": "FIXED", "LOCKED": "FIXED", "PLACED": "PLACED", "COVER": "COVER", "SUGGESTED": "PLACED",
              "UNPLACED": "UNPLACED", "NONE": "UNPLACED"}

Spare = namedtuple("Spare", "inst cluster kind index")
Plan = namedtuple("Plan", "distance clusters contents")


class Report:
    def __init__(self):
        self.misses = 0

    def check(self, passed, name, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<28} {detail}")
        if not passed:
            self.misses += 1


def info(name, detail):
    print(f"INFO  {name:<28} {detail}")


def listed(items, limit=4):
    items = list(items)
    text = ", ".join(items[:limit])
    return text + (f" and {len(items) - limit} more" if len(items) > limit else "")


def read_plan(path, level):
    """The level's plan, or None and the reason it cannot be read."""
    if not Path(path).is_file():
        return None, f"no plan at {path}"
    values = {}
    contents = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("#")[0].split()
        if not fields or fields[0] != level:
            continue
        if len(fields) == 3 and fields[1] in ("distance", "clusters"):
            values[fields[1]] = fields[2]
        elif len(fields) == 4 and fields[1] in KINDS:
            contents[fields[1]] = (fields[2], int(fields[3]))
        else:
            return None, f"{path}:{number} not understood: {line.strip()}"
    missing = [item for item in ("distance", "clusters") if item not in values]
    if missing or not contents:
        return None, f"{path} gives no {' or '.join(missing) or 'cluster contents'} for {level}"
    return Plan(float(values["distance"]), int(values["clusters"]), contents), None


def load(def_file, lefs):
    """The layout's block, or None and the reason it cannot be read."""
    for path in lefs + [def_file]:
        if not Path(path).is_file():
            return None, f"no file {path}"
    db = odb.dbDatabase.create()
    for lef in lefs:
        odb.read_lef(db, lef)
    odb.read_def(db.getTech(), def_file)
    chip = db.getChip()
    block = chip.getBlock() if chip else None
    if block is None or not block.getInsts():
        return None, f"no cells read from {def_file}"
    return block, None


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def centre(block, inst):
    box = inst.getBBox()
    return microns(block, (box.xMin() + box.xMax()) / 2), microns(block, (box.yMin() + box.yMax()) / 2)


def area(block, inst):
    master = inst.getMaster()
    return microns(block, master.getWidth()) * microns(block, master.getHeight())


def find_spares(block):
    """Spares by cluster number, and the names that start like a spare but break the naming."""
    clusters = defaultdict(list)
    misnamed = []
    for inst in block.getInsts():
        name = inst.getName()
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        kind = match and (match.group(2) or match.group(3))
        if not match or kind not in KINDS or (kind in TIES) != (match.group(4) is None):
            misnamed.append(name)
            continue
        index = int(match.group(4)) if match.group(4) is not None else 0
        clusters[match.group(1)].append(Spare(inst, match.group(1), kind, index))
    return clusters, misnamed


def inputs(inst):
    return [iterm for iterm in inst.getITerms() if iterm.isInputSignal() and not iterm.isOutputSignal()]


def outputs(inst):
    return [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]


def net_of(inst, pin):
    iterm = inst.findITerm(pin)
    return iterm.getNet() if iterm else None


def drivers(net):
    return [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]


def is_open(iterm):
    net = iterm.getNet()
    return net is None or (len(net.getITerms()) == 1 and not net.getBTerms())


def is_clock_pin(iterm):
    mterm = iterm.getMTerm()
    return mterm.getSigType() == "CLOCK" or (iterm.getInst().getMaster().isBlock() and mterm.getName() == "clk")


def clock_tree_cell(inst):
    if not CLOCK_CELL.match(inst.getMaster().getName()):
        return False
    for out in outputs(inst):
        net = out.getNet()
        if net is None:
            continue
        if net.getSigType() == "CLOCK" or any(is_clock_pin(load) for load in net.getITerms() if load != out):
            return True
    return False


def logic_cells(block):
    cells = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced() or inst.getName().startswith("spare_"):
            continue
        if NOT_LOGIC.match(master.getName()) or clock_tree_cell(inst):
            continue
        cells.append(inst)
    return cells


def cluster_misses(cells, plan):
    """What a cluster lacks against the plan, empty when it is complete."""
    by_kind = defaultdict(list)
    for spare in cells:
        by_kind[spare.kind].append(spare)
    misses = []
    for kind, (master, count) in plan.contents.items():
        found = by_kind.get(kind, [])
        if len(found) != count:
            misses.append(f"{len(found)} {kind} of {count}")
        others = sorted({spare.inst.getMaster().getName() for spare in found} - {master})
        if others:
            misses.append(f"{kind} as {' '.join(others)}")
        if kind not in TIES and sorted(spare.index for spare in found) != list(range(len(found))):
            misses.append(f"{kind} numbered {' '.join(str(spare.index) for spare in sorted(found, key=lambda s: s.index))}")
    for kind in sorted(set(by_kind) - set(plan.contents)):
        misses.append(f"{len(by_kind[kind])} unplanned {kind}")
    return misses


def scan_enable_nets(block):
    """Nets of the scan enable tree, from the port through buffers and inverters."""
    port = block.findBTerm("scan_en")
    pending = [port.getNet()] if port and port.getNet() else []
    nets = set()
    while pending:
        net = pending.pop()
        if net.getName() in nets:
            continue
        nets.add(net.getName())
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if iterm.isOutputSignal() or not PASS_THROUGH.match(inst.getMaster().getName()):
                continue
            pending += [out.getNet() for out in outputs(inst) if out.getNet() is not None]
    return nets


def scan_loads(net, seen):
    """Scan inputs and scan outputs behind a net, through buffers and inverters."""
    found = []
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if SCAN_FLOP.match(master) and iterm.getMTerm().getName() == "SI":
            found.append(inst)
        elif PASS_THROUGH.match(master) and inst.getName() not in seen:
            seen.add(inst.getName())
            for out in outputs(inst):
                if out.getNet() is not None:
                    found += scan_loads(out.getNet(), seen)
    for bterm in net.getBTerms():
        if bterm.getName().startswith("scan_out"):
            found.append(bterm)
    return found


def trace_chains(block, chains):
    """Chain index and position (from 1 at scan_in) of every flop on the chains, their lengths and problems."""
    positions = {}
    lengths = {}
    problems = []
    for chain in chains:
        port = block.findBTerm(f"scan_in[{chain}]")
        net = port.getNet() if port else None
        if net is None:
            problems.append(f"no scan_in[{chain}]")
            continue
        length = 0
        while True:
            found = scan_loads(net, set())
            if len(found) != 1:
                problems.append(f"chain {chain} forks or ends after {length} flops ({len(found)} loads)")
                break
            item = found[0]
            if isinstance(item, odb.dbBTerm):
                if item.getName() != f"scan_out[{chain}]":
                    problems.append(f"chain {chain} ends at {item.getName()}")
                break
            if item.getName() in positions:
                problems.append(f"chain {chain} meets {item.getName()} twice")
                break
            length += 1
            positions[item.getName()] = (chain, length)
            pin = item.findITerm("QN")
            net = pin.getNet() if pin else None
            if net is None:
                problems.append(f"chain {chain} stops at {item.getName()}")
                break
        lengths[chain] = length
    return positions, lengths, problems


def clock_source(iterm):
    """The clock gate or the clock port behind a clock pin and the cells between, or None and what stands in the way."""
    net = iterm.getNet()
    hops = 0
    seen = set()
    while True:
        if net is None:
            return None, "unconnected" if hops == 0 else f"open after {hops} cells"
        if net.getName() in seen:
            return None, f"loop at {net.getName()}"
        seen.add(net.getName())
        sources = drivers(net)
        if not sources and any(bterm.getName() == "clk" for bterm in net.getBTerms()):
            return "clk", hops
        if len(sources) != 1:
            what = "a port" if net.getBTerms() and not sources else f"{len(sources)} drivers"
            return None, f"{net.getName()} driven by {what}"
        inst = sources[0].getInst()
        master = inst.getMaster().getName()
        if GATE.match(master) and sources[0].getMTerm().getName() == "GCLK":
            return inst, hops
        if not PASS_THROUGH.match(master) or len(inputs(inst)) != 1:
            return None, f"{net.getName()} driven by {master}"
        net = inputs(inst)[0].getNet()
        hops += 1


def check_clusters(report, block, clusters, misnamed, plan):
    numbers = sorted(clusters)
    wanted = [f"{number:02d}" for number in range(plan.clusters)]
    detail = f"{len(numbers)} of {plan.clusters}"
    if numbers and numbers != wanted:
        detail += f", numbered {listed(numbers, 6)}"
    report.check(numbers == wanted, "spare clusters", detail if numbers else "no spare cells in the layout")

    complete = []
    misses = []
    for number in numbers:
        lacks = cluster_misses(clusters[number], plan)
        if lacks:
            misses.append(f"{number}: {', '.join(lacks)}")
        else:
            complete.append(number)
    detail = f"{len(complete)} of {len(numbers)} complete"
    if misnamed:
        detail += f", {len(misnamed)} misnamed ({listed(misnamed, 3)})"
    if misses:
        detail += "; " + "; ".join(misses[:4]) + (f" and {len(misses) - 4} more" if len(misses) > 4 else "")
    report.check(numbers and not misses and not misnamed, "spare clusters complete", detail)

    cells = [spare for number in numbers for spare in clusters[number]]
    loose = [spare.inst.getName() for spare in cells if DEF_STATUS[spare.inst.getPlacementStatus()] != "FIXED"]
    detail = f"{len(cells) - len(loose)} of {len(cells)} FIXED"
    report.check(cells and not loose, "spares fixed", detail + (f", not {listed(loose)}" if loose else ""))
    return complete


def check_ties(report, block, clusters):
    problems = []
    untied = []
    tied = 0
    for number, cells in sorted(clusters.items()):
        lo = block.findNet(f"spare_{number}_lo")
        lows = [spare.inst for spare in cells if spare.kind == "tielo"]
        highs = [spare.inst for spare in cells if spare.kind == "tiehi"]
        if lo is None:
            problems.append(f"no net spare_{number}_lo")
        elif not lows or [pin.getInst().getName() for pin in drivers(lo)] != [lows[0].getName()]:
            problems.append(f"spare_{number}_lo driven by {' '.join(p.getInst().getName() for p in drivers(lo)) or 'nothing'}")
        for tie in highs:
            net = net_of(tie, "H")
            if net is not None and net.getName() != f"spare_{number}_hi":
                problems.append(f"{tie.getName()} drives {net.getName()}")
        for spare in cells:
            if spare.kind in TIES or spare.kind == "flop":
                continue
            for pin in inputs(spare.inst):
                if lo is not None and pin.getNet() == lo:
                    tied += 1
                else:
                    untied.append(f"{spare.inst.getName()}/{pin.getMTerm().getName()}")
    detail = f"{tied} gate inputs on their own cluster's low net"
    if untied:
        detail += f", {len(untied)} not ({listed(untied)})"
    if problems:
        detail += "; " + listed(problems)
    report.check(tied and not untied and not problems, "spare ties", detail)


def check_outputs(report, clusters):
    gates = [spare.inst for cells in clusters.values() for spare in cells if spare.kind not in TIES + ("flop",)]
    driving = [f"{inst.getName()}/{pin.getMTerm().getName()}" for inst in gates for pin in outputs(inst)
               if not is_open(pin)]
    detail = f"{len(gates) - len(driving)} of {len(gates)} gates drive nothing"
    report.check(gates and not driving, "spare outputs open", detail + (f", {listed(driving)} loaded" if driving else ""))


def check_flops(report, block, clusters, level, stage):
    flops = [spare for cells in clusters.values() for spare in cells if spare.kind == "flop"]
    names = [spare.inst.getName() for spare in flops]

    loose = []
    for spare in flops:
        net = net_of(spare.inst, "D")
        if net is None or net.getName() != f"spare_{spare.cluster}_lo":
            loose.append(spare.inst.getName())
    report.check(flops and not loose, "spare flop D",
                 f"{len(flops) - len(loose)} of {len(flops)} on their own cluster's low net" +
                 (f", not {listed(loose)}" if loose else ""))

    # Scan enable, chains and clock
    tree = scan_enable_nets(block)
    off = [spare.inst.getName() for spare in flops
           if net_of(spare.inst, "SE") is None or net_of(spare.inst, "SE").getName() not in tree]
    detail = f"{len(flops) - len(off)} of {len(flops)} on the scan_en tree ({len(tree)} nets)"
    report.check(flops and tree and not off, "spare flop SE", detail + (f", not {listed(off)}" if off else ""))

    chains = CHAINS[level]
    positions, lengths, problems = trace_chains(block, chains)
    missing = [name for name in names if name not in positions]
    per_chain = defaultdict(int)
    for name in names:
        if name in positions:
            per_chain[positions[name][0]] += 1
    detail = f"{len(names) - len(missing)} of {len(names)} on chains {chains[0]} to {chains[-1]} " \
             f"(spares {' '.join(str(per_chain[chain]) for chain in chains)}, " \
             f"lengths {' '.join(str(lengths.get(chain, 0)) for chain in chains)})"
    if missing:
        detail += f", not {listed(missing)}"
    if problems:
        detail += "; " + listed(problems)
    report.check(flops and not missing and not problems, "spare flop chains", detail)

    # Spare flops hang on the free clock at both levels
    gates = set()
    hops = []
    unclocked = []
    for spare in flops:
        pin = spare.inst.findITerm("CLK")
        gate, reason = clock_source(pin) if pin else (None, "no CLK pin")
        if gate is None:
            unclocked.append(f"{spare.inst.getName()} {reason}")
        elif gate != "clk":
            unclocked.append(f"{spare.inst.getName()} on {gate if gate == 'clk' else gate.getName()}, not the planned clock")
        else:
            gates.add(gate if gate == "clk" else gate.getName())
            hops.append(reason)
    source = "the clk port"
    detail = f"{len(hops)} of {len(flops)} reach {source} ({len(gates)} sources"
    if stage == "placed":
        detail += f", {hops.count(0)} directly)"
    else:
        detail += f", up to {max(hops, default=0)} tree cells between)"
    report.check(flops and not unclocked, "spare flop clocks", detail + (f"; {listed(unclocked)}" if unclocked else ""))


def check_distances(report, block, clusters, complete, plan):
    """Spread of each cluster and reach of the complete ones; returns the logic cells measured."""
    spread = []
    for number, cells in sorted(clusters.items()):
        points = [(centre(block, spare.inst), spare.inst.getName()) for spare in cells]
        middle_x = sum(point[0] for point, _ in points) / len(points)
        middle_y = sum(point[1] for point, _ in points) / len(points)
        for (x, y), name in points:
            spread.append((math.hypot(x - middle_x, y - middle_y), name))
    far = [name for distance, name in spread if distance > COMPACT_UM]
    largest, name = max(spread, default=(0.0, "none"))
    detail = f"largest {largest:.2f} um of {COMPACT_UM:.0f} ({name})"
    report.check(spread and not far, "spare clusters compact", detail + (f", {len(far)} beyond" if far else ""))

    # Logic cells to the nearest complete cluster
    middles = []
    for number in complete:
        points = [centre(block, spare.inst) for spare in clusters[number]]
        middles.append((sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)))
    cells = logic_cells(block)
    worst, worst_cell = -1.0, None
    for inst in cells:
        x, y = centre(block, inst)
        nearest = min(((x - cx) ** 2 + (y - cy) ** 2 for cx, cy in middles), default=math.inf)
        if nearest > worst:
            worst, worst_cell = nearest, inst
    worst = math.sqrt(worst) if worst >= 0 else math.inf
    if not middles or not cells:
        detail = f"not measured: {len(middles)} complete clusters, {len(cells)} logic cells"
    else:
        x, y = centre(block, worst_cell)
        detail = f"largest {worst:.2f} um of {plan.distance:g} ({worst_cell.getName()} at {x:.2f} {y:.2f}), " \
                 f"{len(cells)} logic cells, {len(middles)} complete clusters"
    report.check(middles and cells and worst <= plan.distance, "spare distance", detail)
    return cells


def check_level(report, block, level, plan_file, stage):
    """Every spare check of one level's layout, each failing when it cannot run."""
    plan, reason = read_plan(plan_file, level)
    if plan is None:
        for name in CHECKS:
            report.check(False, name, f"not run: {reason}")
        return

    clusters, misnamed = find_spares(block)
    complete = check_clusters(report, block, clusters, misnamed, plan)
    check_ties(report, block, clusters)
    check_outputs(report, clusters)
    check_flops(report, block, clusters, level, stage)
    logic = check_distances(report, block, clusters, complete, plan)

    # Area against the logic cells
    spares = [spare.inst for cells in clusters.values() for spare in cells]
    spare_area = sum(area(block, inst) for inst in spares)
    logic_area = sum(area(block, inst) for inst in logic)
    share = 100 * spare_area / (spare_area + logic_area) if spare_area + logic_area else 0.0
    info("spare area", f"{len(spares)} cells, {spare_area:.2f} um2, {share:.2f}% of {spare_area + logic_area:.1f} um2 "
                       "in logic cells and spares")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--level", required=True, choices=sorted(CHAINS))
    parser.add_argument("--plan", default="flow/spare_plan.txt")
    parser.add_argument("--stage", default="final", choices=["placed", "final"], help="placed: before the clock tree")
    parser.add_argument("--lef", action="append", required=True, help="tech LEF first, then cells and macros")
    args = parser.parse_args()

    report = Report()
    block, reason = load(args.def_file, args.lef)
    if block is None:
        for name in CHECKS:
            report.check(False, name, f"not run: {reason}")
    else:
        check_level(report, block, args.level, args.plan, args.stage)

    print(f"{report.misses} checks missed" if report.misses else "all checks passed")
    sys.exit(1 if report.misses else 0)


if __name__ == "__main__":
    main()
