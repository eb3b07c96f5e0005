"""Routed wires of a DEF, as OpenROAD reads it back, against the database it was written from.

Runs in openroad -python, after net_wires.tcl has listed the database's wires.
"""

import argparse
import sys

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
parser.add_argument("--database-wires", required=True, help="net and length, from net_wires.tcl")
parser.add_argument("--show", action="append", default=[], help="nets whose lengths are printed")
args = parser.parse_args()

expected = {}
with open(args.database_wires) as handle:
    for line in handle:
        name, length = line.rstrip("\n").split("\t")
        expected[name] = int(length)
if not expected:
    print(f"FAIL def_wires: no nets in {args.database_wires}")
    sys.exit(1)

tech = Tech()
for lef in args.lef:
    tech.readLef(lef)
design = Design(tech)
design.readDef(args.def_file)
block = design.getBlock()
found = {}
for net in block.getNets():
    wire = net.getWire()
    found[net.getName()] = wire.getLength() if wire else 0

dbu = block.getDbUnitsPerMicron()
for name in args.show:
    print(f"{name:<40} database {expected.get(name, 0) / dbu:9.3f} um  DEF {found.get(name, 0) / dbu:9.3f} um")
missing = sorted(set(expected) - set(found))
extra = sorted(set(found) - set(expected))
shorter = sorted(name for name in set(expected) & set(found) if found[name] != expected[name])
total_expected = sum(expected.values()) / dbu
total_found = sum(found.values()) / dbu
print(f"{len(found)} nets, {total_found:.1f} um of wire in the DEF against {total_expected:.1f} um in the database")
misses = []
if missing:
    misses.append(f"{len(missing)} nets of the database missing ({missing[0]} ...)")
if extra:
    misses.append(f"{len(extra)} nets not in the database ({extra[0]} ...)")
if shorter:
    worst = max(shorter, key=lambda name: abs(expected[name] - found[name]))
    misses.append(f"{len(shorter)} nets with other wire lengths, worst {worst} "
                  f"({found[worst] / dbu:.3f} um against {expected[worst] / dbu:.3f} um)")
for miss in misses:
    print(f"FAIL def_wires: {args.def_file}: {miss}")
sys.exit(1 if misses else 0)
