"""Tests of the view comparison on small Liberty and LEF views."""

import copy
import csv
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).with_name("compare_views.py")
CORNERS = ("SS", "TT", "FF")
ARCS_PER_CORNER = 14


def output_timing(delay):
    rows = [[delay, delay + 10.0, delay + 60.0], [delay + 20.0, delay + 30.0, delay + 80.0]]
    return [{"related_pin": "clk", "timing_type": "rising_edge", "sdf_cond": "1'b1",
             "tables": {"cell_rise": rows, "rise_transition": [[8.0, 20.0, 90.0]]}},
            {"related_pin": "clk", "timing_type": "rising_edge",
             "tables": {"cell_rise": [[value + 40.0 for value in row] for row in rows],
                        "rise_transition": [[9.0, 21.0, 91.0]]}}]


def unit():
    """Liberty pins of a small block at one corner, and the LEF pins."""
    constraint = [[-30.0, -25.0], [-20.0, -12.0]]
    pins = {
        "clk": {"direction": "input", "capacitance": 1.25, "timing": [
            {"related_pin": "clk", "timing_type": "minimum_period",
             "tables": {"rise_constraint": [[850.0]], "fall_constraint": [[850.0]]}}]},
        "in_valid": {"direction": "input", "capacitance": 0.62, "timing": [
            {"related_pin": "clk", "timing_type": "setup_rising",
             "tables": {"rise_constraint": constraint, "fall_constraint": constraint}},
            {"related_pin": "clk", "timing_type": "hold_rising",
             "tables": {"rise_constraint": constraint, "fall_constraint": constraint}}]},
        "out_data[0]": {"direction": "output", "capacitance": 0.17, "bus": "out_data", "timing": output_timing(600.0)},
        "out_data[1]": {"direction": "output", "capacitance": 0.17, "bus": "out_data", "timing": output_timing(610.0)},
    }
    shapes = {"clk": ("M4", (0, 5.0, 0.084, 5.024)), "in_valid": ("M4", (0, 6.0, 0.084, 6.024)),
              "out_data[0]": ("M5", (4.0, 9.916, 4.024, 10.0)), "out_data[1]": ("M5", (5.0, 9.916, 5.024, 10.0)),
              "VDD": ("M9", (1.0, 1.0, 3.0, 9.0))}
    return {"liberty": {corner: copy.deepcopy(pins) for corner in CORNERS}, "lef": shapes}


def table_text(name, rows, style):
    cells = [[value if isinstance(value, str) else f"{value:g}" for value in row] for row in rows]
    if style == "opensta":
        body = ",\\\n                 ".join('"' + ",".join(row) + '"' for row in cells)
        return f"        {name}(template_1) {{\n          values({body});\n        }}\n"
    body = ", \\\n".join('            "' + ", ".join(row) + '"' for row in cells)
    return f"        {name} (template_1) {{\n          values ( \\\n{body} \\\n          );\n        }}\n"


def pin_text(name, pin, style):
    text = f'    pin("{name}") {{\n      direction : {pin["direction"]};\n      capacitance : {pin["capacitance"]};\n'
    for timing in pin["timing"]:
        text += f'      timing() {{\n        related_pin : "{timing["related_pin"]}";\n'
        text += f'        timing_type : {timing["timing_type"]};\n'
        if "sdf_cond" in timing:
            text += f'        sdf_cond : "{timing["sdf_cond"]}";\n'
        text += "".join(table_text(table, rows, style) for table, rows in timing["tables"].items())
        text += "      }\n"
    return text + "    }\n"


def liberty_text(corner, pins, style):
    text = (f"library (rgu_{corner}) {{\n  time_unit : \"1ps\";\n  capacitive_load_unit (1,fF);\n"
            "  lu_table_template(template_1) {\n    variable_1 : input_net_transition;\n"
            "    variable_2 : total_output_net_capacitance;\n    index_1(\"0,40\");\n    index_2(\"0.17,10,100\");\n"
            "  }\n  cell (\"rgu\") {\n")
    buses = {}
    for name, pin in pins.items():
        if "bus" in pin:
            buses.setdefault(pin["bus"], []).append(name)
        else:
            text += pin_text(name, pin, style)

    # The bus carries a capacitance of its own, which must not land on a pin.
    for bus, members in buses.items():
        text += f'    bus("{bus}") {{\n      direction : output;\n      capacitance : 0.0000;\n'
        text += "".join(pin_text(name, pins[name], style) for name in members) + "    }\n"
    return text + "  }\n}\n"


def lef_text(shapes, size=(20.0, 10.0)):
    text = f"VERSION 5.8 ;\nMACRO rgu\n  CLASS BLOCK ;\n  SIZE {size[0]} BY {size[1]} ;\n"
    for name, (layer, rect) in shapes.items():
        text += (f"  PIN {name}\n    DIRECTION INPUT ;\n    PORT\n      LAYER {layer} ;\n"
                 f"        RECT  {' '.join(map(str, rect))} ;\n    END\n  END {name}\n")
    return text + f"  OBS\n    LAYER M1 ;\n     RECT  0 0 {size[0]} {size[1]} ;\n  END\nEND rgu\nEND LIBRARY\n"


def write_views(folder, views, style="opensta"):
    folder.mkdir()
    for corner, pins in views["liberty"].items():
        (folder / f"rgu_{corner}.lib").write_text(liberty_text(corner, pins, style))
    (folder / "rgu.lef").write_text(lef_text(views["lef"], views.get("size", (20.0, 10.0))))


def compare(tmp_path, before, after, style="opensta"):
    write_views(tmp_path / "before", before)
    write_views(tmp_path / "after", after, style)
    result = subprocess.run([sys.executable, str(SCRIPT), "--before", str(tmp_path / "before"),
                             "--after", str(tmp_path / "after"), "--out", str(tmp_path / "compare")],
                            capture_output=True, text=True, timeout=60)
    assert result.stderr == ""
    return result.returncode, result.stdout.splitlines()


def failures(lines):
    return [line for line in lines if line.startswith("FAIL compare_views: ")]


def test_equal_views_pass(tmp_path):
    status, lines = compare(tmp_path, unit(), unit())

    assert status == 0
    assert lines[-1] == (f"PASS compare_views: {3 * ARCS_PER_CORNER} arcs compared at SS, TT, FF, "
                         "0 moved by more than 5 ps at SS")
    rows = list(csv.DictReader(open(tmp_path / "compare" / "arcs.csv")))
    arcs = [row for row in rows if row["unit"] == "ps"]
    assert len(arcs) == 3 * ARCS_PER_CORNER
    assert {row["status"] for row in rows} == {"equal"}
    assert [row["before"] for row in rows if row["port"] == "out_data[0]" and row["table"] == "capacitance"] == \
        ["0.17"] * 3
    summary = (tmp_path / "compare" / "compare.rst").read_text()
    assert "Liberty at SS" in summary and "No arc moved by more than 5 ps at SS." in summary


def test_both_values_forms_read_alike(tmp_path):
    status, lines = compare(tmp_path, unit(), unit(), style="classic")

    assert status == 0
    assert lines[-1].startswith(f"PASS compare_views: {3 * ARCS_PER_CORNER} arcs compared")


def test_moved_arc_is_listed(tmp_path):
    after = unit()
    after["liberty"]["SS"]["out_data[1]"]["timing"][0]["tables"]["cell_rise"][1][2] += 8.0
    after["liberty"]["TT"]["out_data[1]"]["timing"][0]["tables"]["cell_rise"][1][2] += 3.0
    after["liberty"]["SS"]["in_valid"]["capacitance"] += 0.05
    status, lines = compare(tmp_path, unit(), after)

    assert status == 0
    assert lines[-1] == ("PASS compare_views: 42 arcs compared at SS, TT, FF, 1 moved by more than 5 ps at SS, "
                         "the most 8.00 ps (out_data[1] rising_edge cell_rise from clk (sdf_cond 1'b1))")
    rows = list(csv.DictReader(open(tmp_path / "compare" / "arcs.csv")))
    moved = [row for row in rows if row["status"] == "changed"]
    assert [(row["corner"], row["port"], row["table"], row["condition"], row["change"], row["before"], row["after"])
            for row in moved] == [
        ("SS", "in_valid", "capacitance", "", "0.05", "0.62", "0.67"),
        ("SS", "out_data[1]", "cell_rise", "sdf_cond 1'b1", "8", "690", "698"),
        ("TT", "out_data[1]", "cell_rise", "sdf_cond 1'b1", "3", "690", "693")]
    summary = (tmp_path / "compare" / "compare.rst").read_text()
    listed = summary.split("Arcs moved by more than 5 ps at SS")[1].split("LEF")[0]
    assert "out_data[1]" in listed and "8.00" in listed and "693" not in listed
    assert "The capacitance of 1 pin changed by more than 0.001 fF" in summary


def test_removed_arc_fails(tmp_path):
    after = unit()
    del after["liberty"]["TT"]["in_valid"]["timing"][1]["tables"]["fall_constraint"]
    status, lines = compare(tmp_path, unit(), after)

    assert status == 1
    assert failures(lines)[0] == ("FAIL compare_views: TT: arc in_valid hold_rising fall_constraint from clk "
                                  "is only in the before view")
    assert len(failures(lines)) == 2


def test_added_port_fails(tmp_path):
    after = unit()
    for pins in after["liberty"].values():
        pins["in_ready"] = copy.deepcopy(pins["in_valid"])
    status, lines = compare(tmp_path, unit(), after)

    assert status == 1
    assert failures(lines)[:3] == [f"FAIL compare_views: {corner}: port in_ready is only in the after view"
                                   for corner in CORNERS]


def test_table_off_its_points_fails(tmp_path):
    after = unit()
    for row in after["liberty"]["FF"]["out_data[0]"]["timing"][1]["tables"]["cell_rise"]:
        row.append(row[-1] + 50.0)
    status, lines = compare(tmp_path, unit(), after)

    assert status == 1
    assert failures(lines)[0] == ("FAIL compare_views: FF: arc out_data[0] rising_edge cell_rise from clk "
                                  "could not be read at the earlier points")


def test_table_with_new_points_is_read_at_the_old_ones():
    sys.path.insert(0, str(SCRIPT.parent))
    import compare_views

    before_axes = ((5.0, 40.0), (0.17, 10.0, 100.0))
    after_axes = ((5.0, 20.0, 40.0), (0.2, 10.0, 50.0, 100.0))

    def delay(slew, load):
        return 100.0 + 0.5 * slew + 2.0 * load

    before = [delay(*point) for point in compare_views.points(before_axes)]
    after = [delay(*point) for point in compare_views.points(after_axes)]
    read = [compare_views.table_at(after, after_axes, point) for point in compare_views.points(before_axes)]
    assert [round(value, 6) for value in read] == [round(value, 6) for value in before]


def test_moved_lef_pin_fails(tmp_path):
    after = unit()
    after["lef"]["out_data[1]"] = ("M5", (6.0, 9.916, 6.024, 10.0))
    status, lines = compare(tmp_path, unit(), after)

    assert status == 1
    assert failures(lines)[0] == "FAIL compare_views: LEF pin out_data[1] changed its shapes"


def test_unread_views_fail(tmp_path):
    after = unit()
    after["liberty"]["TT"]["clk"]["timing"][0]["tables"]["rise_constraint"] = [["n/a"]]
    del after["liberty"]["FF"]
    status, lines = compare(tmp_path, unit(), after)

    assert status == 1
    assert any("rgu_TT.lib: line" in line and "values not read" in line for line in failures(lines))
    assert any(line.endswith("rgu_FF.lib is missing") for line in failures(lines))
