"""Scan shift simulation against the chains of the layout, run in openroad -python."""

import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

import odb

SCAN_FLOP = re.compile(r"^SDFH")
PLAIN_FLOP = re.compile(r"^DFF")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")


def load(def_file, lefs):
    db = odb.dbDatabase.create()
    for lef in lefs:
        odb.read_lef(db, lef)
    odb.read_def(db.getTech(), def_file)
    return db.getChip().getBlock()


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            return iterm.getNet()
    return None


def stops(net, inversions, seen, partitions):
    """Where a chain goes from a net: (kind, object, inversions on the way), through buffers and inverters."""
    found = []
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        pin = iterm.getMTerm().getName()
        if SCAN_FLOP.match(master) and pin == "SI":
            found.append(("flop", inst, inversions))
        elif PLAIN_FLOP.match(master) and pin == "D":
            # a register of the scan path itself, such as a pipeline stage at the edge
            found.append(("stage", inst, inversions))
        elif master in partitions and pin.startswith("scan_in["):
            found.append(("partition", iterm, inversions))
        elif (BUFFER.match(master) or INVERTER.match(master)) and inst.getName() not in seen:
            seen.add(inst.getName())
            after = output_net(inst)
            if after is not None:
                found += stops(after, inversions + (1 if INVERTER.match(master) else 0), seen, partitions)
    for bterm in net.getBTerms():
        if bterm.getName().startswith("scan_out["):
            found.append(("port", bterm, inversions))
    return found


def trace(block, chains, partitions, stages):
    """Flops and inverting stages of each chain, scan_in[i] to scan_out[i]; a partition adds its own chain."""
    results = {}
    for chain in range(chains):
        port = block.findBTerm(f"scan_in[{chain}]")
        net = port.getNet() if port else None
        flops = 0
        inverting = 0
        visited = set()
        problem = None
        while problem is None:
            found = stops(net, 0, set(), partitions) if net is not None else []
            if len(found) != 1:
                problem = f"forks or ends after {flops} flops ({len(found)} continuations)"
                break
            kind, item, inversions = found[0]
            inverting += inversions
            if kind == "port":
                if item.getName() != f"scan_out[{chain}]":
                    problem = f"ends at {item.getName()}"
                break
            if kind in ("flop", "stage"):
                name = item.getName()
                if name in visited:
                    problem = f"meets {name} twice"
                    break
                visited.add(name)
                stages.add(name)
                flops += 1
                output = item.findITerm("QN")
                if output is None:
                    output = item.findITerm("Q")
                else:
                    inverting += 1
                net = output.getNet()
            else:
                index = int(re.search(r"\[(\d+)\]", item.getMTerm().getName()).group(1))
                inner_flops, inner_inverting = partitions[item.getInst().getMaster().getName()][index]
                flops += inner_flops
                inverting += inner_inverting
                out = item.getInst().findITerm(f"scan_out[{index}]")
                net = out.getNet() if out else None
        results[chain] = (flops, inverting, problem)
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="layout of the level whose chains are shifted")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--partition-def", help="layout of the slice, for a top that places it")
    parser.add_argument("--partition-lef", action="append", default=[])
    parser.add_argument("--partition", default="rgu_slice")
    parser.add_argument("--partition-chains", type=int, default=4)
    parser.add_argument("--simulate", required=True, help="simulator command line of the shift bench")
    parser.add_argument("--log", required=True)
    args = parser.parse_args()

    misses = []

    # Chains expected from the layout
    partitions = {}
    if args.partition_def:
        inner = trace(load(args.partition_def, args.lef), args.partition_chains, {}, set())
        partitions[args.partition] = {chain: (flops, inverting) for chain, (flops, inverting, _) in inner.items()}
    block = load(args.def_file, args.lef + (args.partition_lef if args.partition_def else []))
    on_path = set()
    expected = trace(block, args.chains, partitions, on_path)
    flops = sum(1 for inst in block.getInsts() if SCAN_FLOP.match(inst.getMaster().getName()))
    plain = [inst.getName() for inst in block.getInsts() if inst.getMaster().isSequential()
             and not inst.getMaster().isBlock() and not re.match(r"^(SDFH|ICG)", inst.getMaster().getName())]
    path_registers = sum(1 for name in plain if name in on_path)
    flops += path_registers
    plain = [name for name in plain if name not in on_path]
    flops += sum(sum(chain[0] for chain in partitions[inst.getMaster().getName()].values())
                 for inst in block.getInsts() if inst.getMaster().getName() in partitions)

    # Shift simulation of the netlist
    with open(args.log, "w") as handle:
        status = subprocess.run(shlex.split(args.simulate), stdout=handle, stderr=subprocess.STDOUT).returncode
    text = Path(args.log).read_text()
    measured = {int(chain): (int(length), int(inverted))
                for chain, length, inverted in re.findall(r"^CHAIN (\d+) length (\d+) inverted (\d)", text, re.M)}
    if status != 0 and not measured:
        misses.append(f"the shift simulation failed ({args.log})")

    print(f"layout: {args.def_file}, {flops} flops: {flops - path_registers} scan flops, {path_registers} plain "
          f"registers on the scan path, {len(plain)} flops off the chains")
    if plain:
        misses.append(f"{len(plain)} flops are neither scan flops nor on a scan path, such as {plain[0]}")
    for chain in range(args.chains):
        length, inverting, problem = expected[chain]
        if chain not in measured:
            line = "shifts no pattern"
            misses.append(f"chain {chain} shifts no pattern")
        else:
            shift, inverted = measured[chain]
            line = f"{shift} flops, {'inverted' if inverted else 'not inverted'}"
            if problem:
                misses.append(f"chain {chain} in the layout {problem}")
            elif shift != length or inverted != inverting % 2:
                misses.append(f"chain {chain} shifts through {shift} flops, inverted {inverted}, where the layout "
                              f"has {length} flops and {inverting} inverting stages")
        print(f"chain {chain:>2}: simulated {line}; layout {length} flops, {inverting} inverting stages"
              + (f" ({problem})" if problem else ""))
    on_chains = sum(expected[chain][0] for chain in range(args.chains))
    if on_chains != flops:
        misses.append(f"{on_chains} of {flops} scan flops on the chains")

    for miss in misses:
        print(f"FAIL scan_shift: {miss}")
    if misses:
        sys.exit(1)
    print(f"PASS scan_shift: {args.chains} chains shift {on_chains} flops with the layout's length and polarity")


main()
