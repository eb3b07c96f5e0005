#!/usr/bin/env python3
"""Compares the unit's hand-off views of two layouts: every port's Liberty arcs at each corner and the LEF.

It fails where a port, an arc or a LEF shape is in one view alone, and lists the arcs whose values changed."""

import argparse
import re
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")


def liberty_pins(path):
    """Pin name -> {"capacitance": value, "arcs": {(related, type, table): [values]}}."""
    text = Path(path).read_text()
    pins = {}
    pin = None
    arc = None
    table = None
    values = []
    for line in text.splitlines():
        stripped = line.strip()
        match = re.match(r'pin\("?([^")]+)"?\)\s*\{', stripped)
        if match:
            pin = pins.setdefault(match.group(1), {"capacitance": None, "arcs": {}})
            arc = None
            continue
        if pin is None:
            continue
        if stripped.startswith("capacitance :") and arc is None:
            pin["capacitance"] = float(stripped.split(":")[1].strip(" ;"))
        elif stripped.startswith("timing()"):
            arc = {"related": "", "type": "combinational"}
        elif arc is not None and stripped.startswith("related_pin"):
            arc["related"] = stripped.split(":")[1].strip(' ";')
        elif arc is not None and stripped.startswith("timing_type"):
            arc["type"] = stripped.split(":")[1].strip(' ";')
        elif arc is not None and re.match(r"(%s)\(" % "|".join(TABLES), stripped):
            table = stripped.split("(")[0]
            values = []
        elif table is not None and "values" in stripped or (table is not None and stripped.startswith('"')):
            values += [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", stripped.replace("values", ""))]
            if stripped.endswith(");"):
                pin["arcs"][(arc["related"], arc["type"], table)] = values
                table = None
    return pins


def lef_view(path):
    """Macro size, pin shapes by pin, and obstruction shapes."""
    size = None
    pins = {}
    obstructions = []
    current = None
    layer = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (words[1], words[3])
        elif words[0] == "PIN":
            current = pins.setdefault(words[1], [])
        elif words[0] == "OBS":
            current = obstructions
        elif words[0] == "END" and len(words) > 1 and words[1] in pins:
            current = None
        elif words[0] == "LAYER" and current is not None:
            layer = words[1]
        elif words[0] == "RECT" and current is not None:
            current.append((layer, tuple(words[1:5])))
    return size, pins, sorted(obstructions)


def port_group(name):
    return re.sub(r"\[\d+\]$", "[*]", name)


def compare_liberty(before, after):
    """Rows of port group -> ports, arcs, the largest change of any table entry and where."""
    groups = {}
    problems = []
    for name in sorted(set(before) | set(after)):
        group = groups.setdefault(port_group(name), {"ports": 0, "arcs": 0, "change": 0.0, "where": "",
                                                     "capacitance": 0.0})
        group["ports"] += 1
        if name not in before or name not in after:
            problems.append(f"port {name} is only in the {'new' if name in after else 'old'} view")
            continue
        old, new = before[name], after[name]
        if old["capacitance"] is not None and new["capacitance"] is not None:
            group["capacitance"] = max(group["capacitance"], abs(new["capacitance"] - old["capacitance"]))
        for key in sorted(set(old["arcs"]) | set(new["arcs"])):
            group["arcs"] += 1
            if key not in old["arcs"] or key not in new["arcs"]:
                problems.append(f"arc {key} of {name} is only in the {'new' if key in new['arcs'] else 'old'} view")
                continue
            a, b = old["arcs"][key], new["arcs"][key]
            if len(a) != len(b):
                problems.append(f"arc {key} of {name} has {len(a)} values before and {len(b)} after")
                continue
            change = max((abs(x - y) for x, y in zip(a, b)), default=0.0)
            if change > group["change"]:
                group["change"] = change
                group["where"] = f"{name} {key[1]} {key[2]} from {key[0]}"
    return groups, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="views folder of the earlier layout")
    parser.add_argument("--after", required=True, help="views folder of the later layout")
    parser.add_argument("--name", default="rgu")
    parser.add_argument("--limit-ps", type=float, default=1.0, help="arc changes above this are listed after the tables")
    parser.add_argument("--out", required=True, help="reStructuredText table")
    args = parser.parse_args()

    lines = []
    failed = []
    changed = []
    for corner in CORNERS:
        before = Path(args.before) / f"{args.name}_{corner}.lib"
        after = Path(args.after) / f"{args.name}_{corner}.lib"
        for path in (before, after):
            if not path.is_file():
                print(f"FAIL compare_views: {path} is missing")
                return 1
        groups, problems = compare_liberty(liberty_pins(before), liberty_pins(after))
        if not groups:
            print(f"FAIL compare_views: no pins read from {before}")
            return 1
        failed += [f"{corner}: {problem}" for problem in problems]
        lines += [f"Liberty at {corner}", "-" * len(f"Liberty at {corner}"), "",
                  "=" * 24 + " ===== ===== ======== ======== " + "=" * 60,
                  f"{'Ports':<24} {'Count':>5} {'Arcs':>5} {'Cap fF':>8} {'Arc ps':>8} Largest change",
                  "=" * 24 + " ===== ===== ======== ======== " + "=" * 60]
        for group, row in sorted(groups.items()):
            lines.append(f"{group:<24} {row['ports']:>5} {row['arcs']:>5} {row['capacitance']:>8.3f} "
                         f"{row['change']:>8.2f} {row['where'] or 'none'}")
            if row["change"] > args.limit_ps:
                changed.append(f"{corner}: {group} by {row['change']:.2f} ps ({row['where']})")
        lines += ["=" * 24 + " ===== ===== ======== ======== " + "=" * 60, ""]

    size_before, pins_before, obs_before = lef_view(Path(args.before) / f"{args.name}.lef")
    size_after, pins_after, obs_after = lef_view(Path(args.after) / f"{args.name}.lef")
    if not pins_before or not pins_after:
        print("FAIL compare_views: no LEF pins read")
        return 1
    moved = [name for name in sorted(set(pins_before) | set(pins_after))
             if sorted(pins_before.get(name, [])) != sorted(pins_after.get(name, []))]
    lines += ["LEF", "---", "",
              "===================== ==================== ====================",
              "Item                  Before               After",
              "===================== ==================== ====================",
              f"{'Size (um)':<21} {' x '.join(size_before or ('?',)):<20} {' x '.join(size_after or ('?',))}",
              f"{'Pins':<21} {len(pins_before):<20} {len(pins_after)}",
              f"{'Pin shapes':<21} {sum(map(len, pins_before.values())):<20} {sum(map(len, pins_after.values()))}",
              f"{'Obstruction shapes':<21} {len(obs_before):<20} {len(obs_after)}",
              f"{'Pins changed':<21} {'':<20} {len(moved)}",
              f"{'Obstructions equal':<21} {'':<20} {'yes' if obs_before == obs_after else 'no'}",
              "===================== ==================== ====================", ""]
    if size_before != size_after:
        failed.append(f"LEF size {size_before} against {size_after}")
    failed += [f"LEF pin {name} changed" for name in moved]
    if obs_before != obs_after:
        failed.append("LEF obstructions changed")

    if changed:
        lines += [f"Arcs that changed by more than {args.limit_ps} ps", "", *[f"* {line}" for line in changed], ""]
    Path(args.out).write_text("\n".join(lines))
    for line in changed:
        print(f"changed: {line}")
    for line in failed:
        print(f"FAIL compare_views: {line}")
    if failed:
        return 1
    print(f"PASS compare_views: the same ports, arcs and LEF at {', '.join(CORNERS)}; "
          f"{len(changed)} port groups with an arc changed by more than {args.limit_ps} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
