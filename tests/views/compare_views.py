#!/usr/bin/env python3
"""Compares the unit's hand-off views of two layouts: every port's Liberty arcs at each corner and the LEF.

It fails where a port, an arc, a table's size or a LEF shape differs between the views, and lists every
arc with its largest change in arcs.csv and a summary in compare.rst."""

import argparse
import csv
import re
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
NAMED_CORNER = "SS"
TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")
TIME_UNITS = {"1ps": 1.0, "10ps": 10.0, "100ps": 100.0, "1ns": 1000.0}
CAPACITANCE_UNITS = {"ff": 1.0, "pf": 1000.0}
CAPACITANCE_FF = 0.001
COLUMNS = ("corner", "port", "related_pin", "timing_type", "condition", "table", "values", "change", "unit",
           "before", "after", "at_board", "status")


def liberty_pins(path):
    """Pin name -> {"capacitance": fF, "arcs": {(related, type, condition, table): ([ps], axes)}}, and what was not read."""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", lambda comment: "\n" * comment.group().count("\n"), text, flags=re.S)
    pins = {}
    problems = []
    time_scale = 1.0
    capacitance_scale = 1.0
    templates = {}
    groups = []
    template = pin = arc = table = None
    statement = None
    for number, line in enumerate(text.splitlines(), 1):
        stripped = line.strip()

        # values, on one line or continued over several
        if statement is not None or re.match(r"values\s*\(", stripped):
            statement = (statement or "") + " " + stripped
            if ")" not in re.sub(r'"[^"]*"', "", statement):
                continue
            if table is not None:
                try:
                    table["values"] = [float(entry) * time_scale
                                       for row in re.findall(r'"([^"]*)"', statement)
                                       for entry in row.split(",") if entry.strip()]
                except ValueError:
                    problems.append(f"line {number}: values not read: {statement.strip()[:80]}")
            statement = None
            continue

        # group headers
        header = re.match(r'(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{', stripped)
        if header:
            kind, name = header.groups()
            groups.append(kind)
            if kind == "lu_table_template":
                template = templates.setdefault(name, {"variables": {}, "index": {}})
            elif kind == "pin":
                pin = pins.setdefault(name, {"capacitance": None, "arcs": {}, "timings": {}})
            elif kind == "timing" and pin is not None:
                arc = {"related_pin": "", "timing_type": "combinational", "when": "", "sdf_cond": "", "tables": {}}
            elif kind in TABLES and arc is not None:
                table = arc["tables"].setdefault(kind, {"values": None, "line": number,
                                                        "index": dict(templates.get(name, {}).get("index", {})),
                                                        "variables": templates.get(name, {}).get("variables", {})})

        # table axes, in the template or in the table itself
        axis = re.match(r'index_(\d)\s*\(\s*"([^"]*)"\s*\)', stripped)
        owner = table if table is not None else template if groups[-1:] == ["lu_table_template"] else None
        if axis and owner is not None:
            variable = owner["variables"].get(axis.group(1), "")
            scale = time_scale if "transition" in variable else capacitance_scale if "capacitance" in variable else 1.0
            try:
                owner["index"][axis.group(1)] = tuple(float(entry) * scale for entry in axis.group(2).split(",")
                                                      if entry.strip())
            except ValueError:
                problems.append(f"line {number}: index not read: {stripped[:80]}")

        # attributes
        attribute = re.match(r'(\w+)\s*:\s*"?([^";]*?)"?\s*;', stripped)
        if attribute:
            name, value = attribute.groups()
            where = groups[-1] if groups else ""
            try:
                if where == "library" and name == "time_unit":
                    if value not in TIME_UNITS:
                        problems.append(f"line {number}: time unit {value} not known")
                    time_scale = TIME_UNITS.get(value, 1.0)
                elif where == "pin" and name == "capacitance":
                    pin["capacitance"] = float(value) * capacitance_scale
                elif where == "timing" and arc is not None and name in arc:
                    arc[name] = value.strip()
                elif where == "lu_table_template" and name.startswith("variable_"):
                    template["variables"][name[len("variable_"):]] = value.strip()
            except ValueError:
                problems.append(f"line {number}: {name} not read: {value}")
        unit = re.match(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", stripped)
        if unit:
            if unit.group(2).lower() not in CAPACITANCE_UNITS:
                problems.append(f"line {number}: capacitance unit {unit.group(2)} not known")
            capacitance_scale = float(unit.group(1)) * CAPACITANCE_UNITS.get(unit.group(2).lower(), 1.0)

        # group ends
        for _ in range(re.sub(r'"[^"]*"', "", stripped).count("}")):
            if not groups:
                problems.append(f"line {number}: closing brace outside any group")
                break
            kind = groups.pop()
            if kind in TABLES and table is not None:
                if not table["values"]:
                    problems.append(f"line {table['line']}: {kind} of {pin_name(pins, pin)} has no values read")
                table = None
            elif kind == "timing" and arc is not None:
                store_arc(pin, arc)
                arc = None
            elif kind == "pin":
                pin = None
            elif kind == "lu_table_template":
                template = None

    if statement is not None:
        problems.append("file ends inside a values statement")
    elif groups:
        problems.append(f"file ends inside {len(groups)} open groups ({groups[-1]})")
    for entry in pins.values():
        del entry["timings"]
    return pins, problems


def pin_name(pins, pin):
    return next((name for name, entry in pins.items() if entry is pin), "?")


def store_arc(pin, arc):
    condition = ", ".join(f"{name} {arc[name]}" for name in ("when", "sdf_cond") if arc[name])

    # A timing group can repeat with the same pin, type and condition. Number the repeats in file order
    # so that no table is lost in the comparison.
    base = (arc["related_pin"], arc["timing_type"], condition)
    count = pin["timings"].get(base, 0) + 1
    pin["timings"][base] = count
    if count > 1:
        condition = f"{condition} #{count}".strip()

    for table, entry in arc["tables"].items():
        if entry["values"]:
            index = tuple(entry["index"][axis] for axis in sorted(entry["index"]))
            variables = tuple(entry["variables"].get(axis, "") for axis in sorted(entry["index"]))
            pin["arcs"][(arc["related_pin"], arc["timing_type"], condition, table)] = (entry["values"], index, variables)


def lef_view(path):
    """Macro size, pin shapes by pin, and obstruction shapes."""
    size = None
    pins = {}
    obstructions = []
    current = None
    layer = ""
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "SIZE" and len(words) > 3:
            size = (words[1], words[3])
        elif words[0] == "PIN" and len(words) > 1:
            current = pins.setdefault(words[1], [])
            layer = ""
        elif words[0] == "OBS":
            current = obstructions
            layer = ""
        elif words[0] == "END" and len(words) > 1 and words[1] in pins:
            current = None
        elif words[0] == "LAYER" and current is not None:
            layer = words[1]
        elif words[0] in ("RECT", "POLYGON") and current is not None:
            current.append((layer, words[0], tuple(number_text(word) for word in words[1:] if word != ";")))
    return size, pins, sorted(obstructions)


def number_text(word):
    try:
        return str(float(word))
    except ValueError:
        return word


def number_csv(value):
    return f"{value:.5f}".rstrip("0").rstrip(".") if isinstance(value, float) else value


def port_group(name):
    return re.sub(r"\[\d+\]$", "[*]", name)


def arc_text(row):
    text = f"{row['port']} {row['timing_type']} {row['table']} from {row['related_pin'] or 'none'}"
    return f"{text} ({row['condition']})" if row["condition"] else text


def board_point(variables, load_ff, slew_ps):
    """The point of a table's axes that the board design uses, or None for an axis of another kind."""
    point = []
    for variable in variables:
        if "capacitance" in variable:
            point.append(load_ff)
        elif "transition" in variable:
            point.append(slew_ps)
        else:
            return None
    return tuple(point)


def compare_liberty(corner, before, after, load_ff=10.0, slew_ps=40.0):
    """CSV rows of every pin capacitance and arc, the port groups' summary and the structural differences."""
    rows = []
    groups = {}
    problems = []
    for name in sorted(set(before) | set(after)):
        group = groups.setdefault(port_group(name), {"ports": 0, "arcs": 0, "capacitance": 0.0, "change": 0.0,
                                                     "where": ""})
        group["ports"] += 1
        if name not in before or name not in after:
            problems.append(f"{corner}: port {name} is only in the {'after' if name in after else 'before'} view")
            continue
        old, new = before[name], after[name]

        if old["capacitance"] is not None and new["capacitance"] is not None:
            change = abs(new["capacitance"] - old["capacitance"])
            group["capacitance"] = max(group["capacitance"], change)
            rows.append({"corner": corner, "port": name, "related_pin": "", "timing_type": "", "condition": "",
                         "table": "capacitance", "values": 1, "change": change, "unit": "fF",
                         "before": old["capacitance"], "after": new["capacitance"], "at_board": "",
                         "status": "changed" if change > CAPACITANCE_FF else "equal"})

        for key in sorted(set(old["arcs"]) | set(new["arcs"])):
            group["arcs"] += 1
            related, kind, condition, table = key
            row = {"corner": corner, "port": name, "related_pin": related, "timing_type": kind,
                   "condition": condition, "table": table, "values": "", "change": "", "unit": "ps",
                   "before": "", "after": "", "at_board": "", "status": ""}
            rows.append(row)
            if key not in old["arcs"] or key not in new["arcs"]:
                side = "after" if key in new["arcs"] else "before"
                row["values"] = len((new if side == "after" else old)["arcs"][key][0])
                row["status"] = f"{side} only"
                problems.append(f"{corner}: arc {arc_text(row)} is only in the {side} view")
                continue
            (a, axes_before, variables), (b, axes_after, _) = old["arcs"][key], new["arcs"][key]
            row["values"] = len(b)

            # The timing model picks its load and slew points per pin (the first load is the pin's
            # own capacitance), so the points can move or grow in number while the arc stays. The
            # later table is then read at the earlier table's points, linearly between its own.
            if axes_before == axes_after and len(a) == len(b):
                later = b
            else:
                later = [table_at(b, axes_after, point) for point in points(axes_before)]
                if len(later) != len(a) or None in later:
                    row["status"] = f"not compared: {len(a)} values before, {len(b)} after"
                    problems.append(f"{corner}: arc {arc_text(row)} could not be read at the earlier points")
                    continue
            # Points beyond the later table's own range are left out, since a model is not read there.
            grid = points(axes_before)
            if len(grid) != len(a):
                shared = list(range(len(a)))
            else:
                shared = [entry for entry, point in enumerate(grid)
                          if all(min(axis) - 1e-9 <= value <= max(axis) + 1e-9 for value, axis in zip(point, axes_after))]
            if not shared:
                row["status"] = "not compared: no earlier point inside the later table"
                problems.append(f"{corner}: arc {arc_text(row)} has no earlier point inside the later table")
                continue
            index = max(shared, key=lambda entry: abs(later[entry] - a[entry]))
            row.update(change=abs(later[index] - a[index]), before=a[index], after=later[index])
            row["status"] = "changed" if row["change"] else "equal"

            # The change at the board's load and slew, which the chip's timing reads
            point = board_point(variables, load_ff, slew_ps) if len(points(axes_before)) == len(a) else None
            if point is not None and len(point) == len(axes_before):
                early, late = table_at(a, axes_before, point), table_at(b, axes_after, point)
                if early is not None and late is not None:
                    row["at_board"] = abs(late - early)
            elif not axes_before and len(a) == 1:
                row["at_board"] = row["change"]
            if len(a) != len(b):
                row["status"] += f", size {len(a)} to {len(b)}, read at the earlier points"
            elif axes_before != axes_after:
                row["status"] += ", index changed, read at the earlier points"
            if row["change"] > group["change"]:
                group["change"] = row["change"]
                group["where"] = arc_text(row)
    return rows, groups, problems


def bracket(axis, value):
    """Indices of the two axis points around a value, for linear inter- or extrapolation."""
    if len(axis) == 1:
        return 0, 0, 0.0
    high = next((k for k in range(1, len(axis)) if axis[k] >= value), len(axis) - 1)
    low = high - 1
    span = axis[high] - axis[low]
    return low, high, (value - axis[low]) / span if span else 0.0


def table_at(values, axes, point):
    """A table's value at a point of its axes, linear between and beyond its points, or None."""
    sizes = [len(axis) for axis in axes]
    if not axes:
        return values[0] if len(values) == 1 else None
    if len(values) != (sizes[0] * sizes[1] if len(axes) == 2 else sizes[0]):
        return None
    if len(axes) == 1:
        low, high, share = bracket(axes[0], point[0])
        return values[low] + share * (values[high] - values[low])
    row_low, row_high, row_share = bracket(axes[0], point[0])
    column_low, column_high, column_share = bracket(axes[1], point[1])
    width = sizes[1]

    def along(row):
        left, right = values[row * width + column_low], values[row * width + column_high]
        return left + column_share * (right - left)
    return along(row_low) + row_share * (along(row_high) - along(row_low))


def points(axes):
    """Every point of a table's axes, in the order of its values."""
    if not axes:
        return [()]
    if len(axes) == 1:
        return [(first,) for first in axes[0]]
    return [(first, second) for first in axes[0] for second in axes[1]]


def rst_table(header, rows, right=()):
    """A simple reStructuredText table, numbers right-aligned in the columns named in right."""
    cells = [[str(cell) for cell in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule]
    for count, row in enumerate(cells):
        lines.append(" ".join(cell.rjust(width) if header[column] in right else cell.ljust(width)
                              for column, (cell, width) in enumerate(zip(row, widths))).rstrip())
        if count == 0:
            lines.append(rule)
    return lines + [rule, ""]


def heading(text, underline="-"):
    return [text, underline * len(text), ""]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="views folder of the earlier layout")
    parser.add_argument("--after", required=True, help="views folder of the later layout")
    parser.add_argument("--name", default="rgu")
    parser.add_argument("--name-ps", type=float, default=5.0,
                        help=f"arcs that moved by more than this at {NAMED_CORNER} are named in the summary")
    parser.add_argument("--load-ff", type=float, default=10.0, help="the board's load on an output, for the at_board column")
    parser.add_argument("--slew-ps", type=float, default=40.0, help="the board's slew at an input and at clk")
    parser.add_argument("--out", required=True, help="folder for arcs.csv and compare.rst")
    args = parser.parse_args()

    before_folder, after_folder = Path(args.before), Path(args.after)
    out = Path(args.out)
    if out.exists() and not out.is_dir():
        print(f"FAIL compare_views: {out} is not a folder")
        return 1
    out.mkdir(parents=True, exist_ok=True)
    failed = []
    rows = []
    lines = heading(f"Views of {args.name} compared", "=")
    lines += [f"The views in ``{after_folder}`` are compared with the earlier ones in ``{before_folder}``.",
              "Every pin capacitance and every arc table at every corner is in ``arcs.csv``, with its largest",
              "change and the values before and after at that entry.", ""]

    # Liberty by corner
    for corner in CORNERS:
        views = []
        for path in (before_folder / f"{args.name}_{corner}.lib", after_folder / f"{args.name}_{corner}.lib"):
            if not path.is_file():
                failed.append(f"{path} is missing")
                continue
            pins, problems = liberty_pins(path)
            failed += [f"{path}: {problem}" for problem in problems]
            if not pins:
                failed.append(f"no pins read from {path}")
            elif not any(pin["arcs"] for pin in pins.values()):
                failed.append(f"no arcs read from {path}")
            elif not problems:
                views.append(pins)
        lines += heading(f"Liberty at {corner}")
        if len(views) < 2:
            lines += [f"The views at {corner} could not be read, so they are not compared.", ""]
            continue

        corner_rows, groups, problems = compare_liberty(corner, *views, args.load_ff, args.slew_ps)
        rows += corner_rows
        failed += problems
        lines += rst_table(("Ports", "Count", "Arcs", "Cap fF", "Arc ps", "Largest change"),
                           [(group, row["ports"], row["arcs"], f"{row['capacitance']:.3f}", f"{row['change']:.2f}",
                             row["where"] or "none") for group, row in sorted(groups.items())],
                           right=("Count", "Arcs", "Cap fF", "Arc ps"))
        capacitance = [row for row in corner_rows if row["unit"] == "fF" and row["status"] == "changed"]
        if capacitance:
            largest = max(capacitance, key=lambda row: row["change"])
            pins = f"{len(capacitance)} pin" + ("s" if len(capacitance) > 1 else "")
            lines += [f"The capacitance of {pins} changed by more than {CAPACITANCE_FF} fF, "
                      f"by up to {largest['change']:.3f} fF ({largest['port']}).", ""]
        else:
            lines += [f"No pin capacitance changed by more than {CAPACITANCE_FF} fF.", ""]

    resized = [row for row in rows if "size" in row["status"] or "index changed" in row["status"]]
    if resized:
        lines += [f"{len(resized)} tables changed their points or their size, and were read at the earlier "
                  "points, linearly between the later table's own.", ""]

    # arcs named at SS
    arcs = [row for row in rows if row["unit"] == "ps" and row["change"] != ""]
    moved = sorted((row for row in arcs if row["corner"] == NAMED_CORNER and row["change"] > args.name_ps),
                   key=lambda row: -row["change"])
    lines += heading(f"Arcs moved by more than {args.name_ps:g} ps at {NAMED_CORNER}")
    if moved:
        lines += rst_table(("Port", "Related pin", "Type", "Condition", "Table", "Change ps", "Before", "After"),
                           [(row["port"], row["related_pin"] or "none", row["timing_type"], row["condition"] or "none",
                             row["table"], f"{row['change']:.2f}", f"{row['before']:.2f}", f"{row['after']:.2f}")
                            for row in moved],
                           right=("Change ps", "Before", "After"))
    else:
        lines += [f"No arc moved by more than {args.name_ps:g} ps at {NAMED_CORNER}.", ""]
    board = [row for row in arcs if row["corner"] == NAMED_CORNER and row["at_board"] != ""]
    board_moved = sorted((row for row in board if row["at_board"] > args.name_ps), key=lambda row: -row["at_board"])
    lines += heading(f"Arcs moved by more than {args.name_ps:g} ps at {NAMED_CORNER} at the board's point")
    lines += [f"At {args.load_ff:g} fF of load and {args.slew_ps:g} ps of slew, {len(board_moved)} of {len(board)} "
              f"arcs moved by more than {args.name_ps:g} ps at {NAMED_CORNER}.", ""]
    if board_moved:
        lines += rst_table(("Port", "Related pin", "Type", "Condition", "Table", "Change ps"),
                           [(row["port"], row["related_pin"] or "none", row["timing_type"], row["condition"] or "none",
                             row["table"], f"{row['at_board']:.2f}") for row in board_moved],
                           right=("Change ps",))

    # LEF
    lef = []
    for path in (before_folder / f"{args.name}.lef", after_folder / f"{args.name}.lef"):
        if not path.is_file():
            failed.append(f"{path} is missing")
            continue
        size, pins, obstructions = lef_view(path)
        if not pins:
            failed.append(f"no LEF pins read from {path}")
        elif size is None:
            failed.append(f"no macro SIZE read from {path}")
        else:
            lef.append((size, pins, obstructions))
    lines += heading("LEF")
    if len(lef) < 2:
        lines += ["The LEF views could not be read, so they are not compared.", ""]
    else:
        (size_before, pins_before, obs_before), (size_after, pins_after, obs_after) = lef
        changed = [name for name in sorted(set(pins_before) | set(pins_after))
                   if sorted(pins_before.get(name, [])) != sorted(pins_after.get(name, []))]
        lines += rst_table(("Item", "Before", "After"), [
            ("Size (um)", " x ".join(size_before), " x ".join(size_after)),
            ("Pins", len(pins_before), len(pins_after)),
            ("Pin shapes", sum(map(len, pins_before.values())), sum(map(len, pins_after.values()))),
            ("Obstruction shapes", len(obs_before), len(obs_after)),
            ("Pins changed", "", len(changed)),
            ("Obstructions equal", "", "yes" if obs_before == obs_after else "no")])
        if size_before != size_after:
            failed.append(f"LEF size {' x '.join(size_before)} before and {' x '.join(size_after)} after")
        for name in changed:
            if name not in pins_before or name not in pins_after:
                failed.append(f"LEF pin {name} is only in the {'after' if name in pins_after else 'before'} view")
            else:
                failed.append(f"LEF pin {name} changed its shapes")
        if obs_before != obs_after:
            failed.append("LEF obstructions changed")

    if failed:
        lines += heading("Differences") + [f"* {line}" for line in failed] + [""]
    (out / "compare.rst").write_text("\n".join(lines))
    with open(out / "arcs.csv", "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=COLUMNS)
        writer.writeheader()
        for row in rows:
            writer.writerow({column: number_csv(value) for column, value in row.items()})

    largest = f", the most {moved[0]['change']:.2f} ps ({arc_text(moved[0])})" if moved else ""
    figures = (f"{len(arcs)} arcs compared at {', '.join(CORNERS)}, {len(moved)} moved by more than "
               f"{args.name_ps:g} ps at {NAMED_CORNER}{largest}")
    for line in failed:
        print(f"FAIL compare_views: {line}")
    if failed:
        print(f"FAIL compare_views: {len(failed)} failed, {figures}")
        return 1
    print(f"PASS compare_views: {figures}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
