#!/usr/bin/env python3
"""Floorplan of the rgu top, derived from the slice's abstract."""
import argparse
import json
import math
import re
from pathlib import Path


def snap_up(value, grid):
    return math.ceil(round(value / grid, 6)) * grid


def snap_down(value, grid):
    return math.floor(round(value / grid, 6)) * grid


def read_pitches(tech_lef):
    pitches = {}
    layer = None
    for line in Path(tech_lef).read_text().splitlines():
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) > 1:
            layer = words[1]
        elif words[:1] == ["PITCH"] and layer and layer not in pitches:
            pitches[layer] = float(words[1])
        elif words[:1] == ["END"]:
            layer = None
    return pitches


def read_macro(lef, name):
    text = Path(lef).read_text()
    body = re.search(rf"MACRO {name}\b(.*?)END {name}\b", text, re.S).group(1)
    width, height = map(float, re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body).groups())
    edges = {"south": 0, "north": 0, "west": 0, "east": 0}
    for pin, pin_body in re.findall(r"PIN\s+(\S+)(.*?)END\s+\1\b", body, re.S):
        if re.search(r"USE\s+(POWER|GROUND)", pin_body):
            continue
        x1, y1, x2, y2 = map(float, re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin_body).groups())
        distance = {"south": y1, "north": height - y2, "west": x1, "east": width - x2}
        edges[min(distance, key=distance.get)] += 1
    return width, height, edges


parser = argparse.ArgumentParser()
parser.add_argument("--slice-lef", required=True)
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

pitch = read_pitches(args.tech_lef)
slice_width, slice_height, slice_pins = read_macro(args.slice_lef, "rgu_slice")

# placement grids: a slice's own tracks and rows line up with the top's only on these
site_width = 0.054
grid_x = 0.432  # sites and M5 tracks
grid_y = 2.16   # rows and M4 tracks

# strips, from the horizontal buses that cross them
# Both producer beats run the length of the south strip to every column's router registers, and
# both launch buses the length of the north strip, so a strip carries two slice buses side by side.
# The buses take at most 45% of the M4 and M6 tracks; the rest is for the strip's own logic and
# the capacity that global routing holds back. The top's M6 strap pairs take 0.74 um in every 10.8.
channel_max = 12.0
strap_share_m6 = 0.74 / 10.8
bus_share = 0.45
tracks_per_um = 1 / pitch["M4"] + (1 / pitch["M6"]) * (1 - strap_share_m6)
buses_per_strip = 2
south_wires = buses_per_strip * slice_pins["south"]
north_wires = buses_per_strip * slice_pins["north"]
south_strip = snap_up(south_wires / (tracks_per_um * bus_share), grid_y)
north_strip = snap_up(north_wires / (tracks_per_um * bus_share), grid_y)

# slice grid, four columns by two rows
columns, rows = 4, 2
pitch_x = snap_down(slice_width + channel_max, grid_x)
pitch_y = snap_down(slice_height + channel_max, grid_y)
channel_x = pitch_x - slice_width
channel_y = pitch_y - slice_height
array_width = (columns - 1) * pitch_x + slice_width
array_height = (rows - 1) * pitch_y + slice_height

# die at 3:2, any extra width split between the west and east margins
core_margin = 2.16
margin_min = snap_up(channel_x / 2, grid_x)
core_height = south_strip + array_height + north_strip
core_width = array_width + 2 * margin_min
aspect = 1.5
if core_width + 2 * core_margin < aspect * (core_height + 2 * core_margin):
    core_width = snap_up(aspect * (core_height + 2 * core_margin) - 2 * core_margin, grid_x)
else:
    core_height = snap_up((core_width + 2 * core_margin) / aspect - 2 * core_margin, grid_y)
    extra = core_height - array_height - south_strip - north_strip
    south_strip += snap_down(extra / 2, grid_y)
    north_strip = core_height - array_height - south_strip

# The launch muxes take every slice's beat to both ports, and those of a port stand along its half
# of the north edge, so at the middle of the north strip the beats of the far half cross for both
# ports. The placed top had 1,640 nets across the middle of the north strip and 1,016 across the
# south one, and global routing overflowed there in the north strip only. The two strips share
# their height in that ratio.
crossing_north, crossing_south = 1640, 1016
strips = south_strip + north_strip
north_strip = snap_down(strips * crossing_north / (crossing_north + crossing_south), grid_y)
south_strip = strips - north_strip
west_margin = snap_up((core_width - array_width) / 2, grid_x)
east_margin = core_width - array_width - west_margin
die_width = core_width + 2 * core_margin
die_height = core_height + 2 * core_margin

slices = []
for row in range(rows):
    for column in range(columns):
        slices.append({
            "index": row * columns + column,
            "x": core_margin + west_margin + column * pitch_x,
            "y": core_margin + south_strip + row * pitch_y,
        })

# bumps on a 50 um pitch, centred, VDD where column plus row is even
bump_pitch = 50.0
bump_columns = round(die_width / bump_pitch)
bump_rows = round(die_height / bump_pitch)
bump_x0 = snap_down((die_width - (bump_columns - 1) * bump_pitch) / 2, 0.08)
bump_y0 = snap_down((die_height - (bump_rows - 1) * bump_pitch) / 2, 0.08)
bumps = []
for i in range(bump_columns):
    for j in range(bump_rows):
        bumps.append({"net": "VDD" if (i + j) % 2 == 0 else "VSS",
                      "x": bump_x0 + i * bump_pitch, "y": bump_y0 + j * bump_pitch})

# M8 and M9 form a mesh of both supplies over the whole unit, 2 um straps (the layers' widest) at a
# pitch of 6.25 um for each net, eight to a bump pitch, so that every bump lands on the same pattern.
# VDD and VSS alternate 3.125 um apart, which leaves 1.125 um between them, above the 1 um rule of
# wide straps. The bump lines fall between a VDD strap and a VSS strap. Offsets are centre lines,
# on the 5 nm grid.
mesh_pitch = 6.25
mesh_width = 2.0
vdd_offset = -1.565
vss_offset = vdd_offset + mesh_pitch / 2

# M7 pairs of 0.544 um straps, VDD and VSS 0.096 um apart, at a pitch that divides the slices'
# pitch, so that one pair stands on the vertical centre line of every slice. The drop analysis draws
# a slice's current from its M6 pins on that line, and a strap a few um off it left that much of
# 0.288 um M6 pin in the path (5.7 mV on the worst slice).
m7_width = 0.544
m7_gap = 0.096
m7_pitch = pitch_x / math.floor(pitch_x / 5.4)
m7_vdd = slices[0]["x"] + slice_width / 2 - (m7_width + m7_gap) / 2

# A bump feeds the mesh over its pad: at every crossing of its own supply's M8 and M9 straps that
# lies whole under the pad.
pad_size = 20.0


def crossings(centre, offset):
    first = centre + offset - math.floor((offset + pad_size / 2 - mesh_width / 2) / mesh_pitch) * mesh_pitch
    points = []
    value = first
    while value + mesh_width / 2 <= centre + pad_size / 2 + 1e-9:
        if value - mesh_width / 2 >= centre - pad_size / 2 - 1e-9:
            points.append(round(value, 3))
        value += mesh_pitch
    return points


plan = {
    "die": [0.0, 0.0, die_width, die_height],
    "core": [core_margin, core_margin, core_margin + core_width, core_margin + core_height],
    "slice": {"width": slice_width, "height": slice_height, "pins": slice_pins},
    "channel": {"x": channel_x, "y": channel_y},
    "margin": {"west": west_margin, "east": east_margin},
    "strip": {
        "south": [core_margin, core_margin, core_margin + core_width, core_margin + south_strip],
        "north": [core_margin, die_height - core_margin - north_strip, core_margin + core_width, die_height - core_margin],
    },
    "wires": {"south": south_wires, "north": north_wires, "tracks_per_um": tracks_per_um, "share": bus_share},
    "slices": slices,
    "bumps": bumps,
    "mesh": {"pitch": mesh_pitch, "width": mesh_width, "pad": pad_size,
             "m9_vdd": bump_x0 + vdd_offset, "m8_vdd": bump_y0 + vdd_offset},
}

out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)
(out / "floorplan.json").write_text(json.dumps(plan, indent=1) + "\n")


def box(values):
    return " ".join(f"{v:.3f}" for v in values)


# Rows stop this far from a slice; across the columns that removes the channels' rows altogether,
# so that repair buffers on the buses cannot settle in the channels and draw their wires there.
row_halo_x = snap_up(channel_x / 2 + site_width, site_width)
row_halo_y = grid_y
(out / "floorplan.mk").write_text(
    f"export DIE_AREA = {box(plan['die'])}\n"
    f"export CORE_AREA = {box(plan['core'])}\n"
    f"export MACRO_ROWS_HALO_X = {row_halo_x:.3f}\n"
    f"export MACRO_ROWS_HALO_Y = {row_halo_y:.3f}\n")

tcl = [
    f"set ::rgu_floorplan(die) {{{box(plan['die'])}}}",
    f"set ::rgu_floorplan(core) {{{box(plan['core'])}}}",
    f"set ::rgu_floorplan(south_strip) {{{box(plan['strip']['south'])}}}",
    f"set ::rgu_floorplan(north_strip) {{{box(plan['strip']['north'])}}}",
    f"set ::rgu_floorplan(slice_size) {{{slice_width:.3f} {slice_height:.3f}}}",
    f"set ::rgu_floorplan(channel) {{{channel_x:.3f} {channel_y:.3f}}}",
    f"set ::rgu_floorplan(m7_pitch) {m7_pitch:.4f}",
    f"set ::rgu_floorplan(m7_vdd) {m7_vdd:.3f}",
    f"set ::rgu_floorplan(mesh_pitch) {mesh_pitch:.3f}",
    f"set ::rgu_floorplan(mesh_width) {mesh_width:.3f}",
    f"set ::rgu_floorplan(m9_vdd) {plan['mesh']['m9_vdd']:.3f}",
    f"set ::rgu_floorplan(m8_vdd) {plan['mesh']['m8_vdd']:.3f}",
]
for s in slices:
    tcl.append(f"set ::rgu_floorplan(slice,{s['index']}) {{{s['x']:.3f} {s['y']:.3f}}}")
(out / "floorplan.tcl").write_text("\n".join(tcl) + "\n")

sources = {"VDD": [], "VSS": []}
for b in bumps:
    offset = vdd_offset if b["net"] == "VDD" else vss_offset
    for x in crossings(b["x"], offset):
        for y in crossings(b["y"], offset):
            sources[b["net"]].append(f'["M9", {x:.3f}, {y:.3f}]')
(out / "power_sources.toml").write_text(
    f"# Supply feed points at the bumps: every crossing of the bump's own supply's M8 and M9 straps\n"
    f"# under its {pad_size:g} um pad.\n"
    "# Written by flow/top/floorplan.py; the sign-off configuration includes the committed copy.\n"
    "[power]\n" + "".join(f"sources.{net} = [{', '.join(points)}]\n" for net, points in sources.items()))

print(f"slice {slice_width:.3f} x {slice_height:.3f} um, pins south {slice_pins['south']} north {slice_pins['north']} west {slice_pins['west']}")
raw_tracks = 40 / pitch["M4"] + 40 / pitch["M6"]
print(f"horizontal tracks in 40 um: M4 {40 / pitch['M4']:.0f} + M6 {40 / pitch['M6']:.0f} = {raw_tracks:.0f}, "
      f"{tracks_per_um * 40:.0f} beside the M6 straps")
print(f"south strip {south_strip:.2f} um for {south_wires} wires, north strip {north_strip:.2f} um for {north_wires} wires")
print(f"channels {channel_x:.3f} um between columns, {channel_y:.3f} um between rows")
print(f"margins west {west_margin:.3f} east {east_margin:.3f}, core margin {core_margin:.2f}")
print(f"die {die_width:.3f} x {die_height:.3f} um ({die_width / die_height:.3f}:1), {die_width * die_height / 1e6:.4f} mm2")
print(f"bumps {bump_columns} x {bump_rows} from ({bump_x0:.2f}, {bump_y0:.2f}), "
      f"{len(sources['VDD'])} VDD and {len(sources['VSS'])} VSS feed points")
