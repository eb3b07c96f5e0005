"""Broken copies of a layout with spares, each of which check_spares.py must fail."""

import argparse
import re
import sys
from pathlib import Path

MOVE_UM = 25.0


def section(text, name):
    start = text.index(f"\n{name} ")
    end = text.index(f"\nEND {name}", start)
    return start, end


def component(text, inst):
    start, end = section(text, "COMPONENTS")
    match = re.compile(r"\n\s*- " + re.escape(inst) + r" [^;]*;").search(text, start, end)
    if match is None:
        sys.exit(f"no component {inst}")
    return match


def drop_pin(text, inst, pin=None):
    """The text without the connections of a cell's pin (of every pin when none is named)."""
    start, end = section(text, "NETS")
    pattern = re.compile(r"\(\s*" + re.escape(inst) + r"\s+" + (re.escape(pin) if pin else r"\S+") + r"\s*\)")
    nets, count = pattern.subn("", text[start:end])
    if count == 0:
        sys.exit(f"no connection of {inst} {pin or ''}")
    return text[:start] + nets + text[end:]


def net_pins(text, net):
    start, end = section(text, "NETS")
    match = re.compile(r"\n\s*- " + re.escape(net) + r"\s([^;]*);").search(text, start, end)
    if match is None:
        sys.exit(f"no net {net}")
    return re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(1))


# Copies
# Each takes a different cluster, so that one fault cannot hide behind another.
def moved(text, clusters):
    inst = f"spare_{clusters[0]}_nand2_0"
    match = component(text, inst)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    place = re.search(r"\+ FIXED \( (-?\d+) (-?\d+) \)", match.group(0))
    x, y = int(place.group(1)), int(place.group(2))
    step = round(MOVE_UM * units)
    x = x + step if x < (die[0] + die[2]) / 2 else x - step
    line = match.group(0)[:place.start()] + f"+ PLACED ( {x} {y} )" + match.group(0)[place.end():]
    return text[:match.start()] + line + text[match.end():], f"{inst} moved {MOVE_UM:g} um and PLACED"


def untied(text, clusters):
    number = clusters[1 % len(clusters)]
    gates = [(inst, pin) for inst, pin in net_pins(text, f"spare_{number}_lo")
             if inst.startswith(f"spare_{number}_") and "_flop_" not in inst and "_tie" not in inst]
    if not gates:
        sys.exit(f"no gate input on spare_{number}_lo")
    inst, pin = gates[0]
    return drop_pin(text, inst, pin), f"{inst} {pin} off spare_{number}_lo"


def unclocked(text, clusters):
    inst = f"spare_{clusters[2 % len(clusters)]}_flop_0"
    return drop_pin(text, inst, "CLK"), f"{inst} CLK unconnected"


def removed(text, clusters):
    inst = f"spare_{clusters[3 % len(clusters)]}_xor2_0"
    match = component(text, inst)
    text = text[:match.start()] + text[match.end():]
    text = re.sub(r"\nCOMPONENTS (\d+) ;", lambda count: f"\nCOMPONENTS {int(count.group(1)) - 1} ;", text, count=1)

    # A cell left in a group's list stops the DEF reader
    if "\nGROUPS " in text:
        start, end = section(text, "GROUPS")
        text = text[:start] + re.sub(r"\s" + re.escape(inst) + r"(?=\s)", "", text[start:end]) + text[end:]
    return drop_pin(text, inst), f"{inst} removed"


# The check expected to catch each copy, as check_spares.py names it
CASES = {
    "moved": (moved, ["spares fixed", "spare clusters compact"]),
    "untied": (untied, ["spare ties"]),
    "unclocked": (unclocked, ["spare flop clocks"]),
    "removed": (removed, ["spare clusters complete"]),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="a layout that passes check_spares.py")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.def_file).read_text()
    start, end = section(text, "COMPONENTS")
    clusters = sorted(set(re.findall(r"\n\s*- spare_(\d\d)_", text[start:end])))
    if not clusters:
        sys.exit(f"no spare cells in {args.def_file}")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    expected = []
    for name, (make, checks) in CASES.items():
        broken, change = make(text, clusters)
        (out / f"{name}.def").write_text(broken)
        expected.append(f"{name}|{'|'.join(checks)}")
        print(f"{name}.def: {change}")
    (out / "cases.txt").write_text("\n".join(expected) + "\n")


main()
