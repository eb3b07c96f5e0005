#!/usr/bin/env python3
"""Floorplan of the slice, sized from the synthesized netlist."""

import argparse
import math
import re
from pathlib import Path

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
# Macro corners stay on a grid that holds the rows, the M4 tracks of the SRAM pins and the M5 tracks.
MACRO_GRID_X = 0.432
MACRO_GRID_Y = 2.16
SRAM = "fakeram_256x64"


def read_sizes(lef_files):
    sizes = {}
    for lef in lef_files:
        name = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def count_cells(netlist, known):
    counts = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    for line in Path(netlist).read_text().splitlines():
        match = pattern.match(line)
        if match and match.group(1) in known:
            counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def scan_twin(cell):
    match = re.fullmatch(r"DFFHQNx([123])_ASAP7_75t_(L|R|SL)", cell)
    return f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}" if match else cell


def snap(value, grid):
    return round(round(value / grid) * grid, 4)


def snap_up(value, grid):
    return round(math.ceil(value / grid - 1e-9) * grid, 4)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True, help="folder for floorplan.mk and floorplan.tcl")
    parser.add_argument("--utilization", type=float, default=0.54)
    parser.add_argument("--aspect", type=float, default=135.0 / 122.0, help="core height over width")
    parser.add_argument("--margin", type=float, default=1.08, help="die edge to core, um")
    parser.add_argument("--halo", type=float, nargs=2, default=(1.08, 1.08), help="rows kept off macros, x y um")
    parser.add_argument("--south-share", type=float, default=0.5,
                        help="share of the height outside the SRAM band that lies south of it")
    parser.add_argument("--stack-gap", type=float, default=1.08, help="gap between the two SRAMs of a column, um")
    parser.add_argument("--tap-pitch", type=float, default=25.0)
    parser.add_argument("--core", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"),
                        help="fixed core size in um, kept over netlist changes; the utilization then follows")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    counts = count_cells(args.netlist, sizes)
    if counts.get(SRAM, 0) != 8:
        raise SystemExit(f"expected 8 instances of {SRAM}, found {counts.get(SRAM, 0)}")
    sram_w, sram_h = sizes[SRAM]

    # Area after the scan swap
    cell_area = 0.0
    flops = 0
    for cell, count in counts.items():
        if cell == SRAM:
            continue
        twin = scan_twin(cell)
        flops += count if twin != cell else 0
        width, height = sizes[twin]
        cell_area += count * width * height
    macro_area = 8 * sram_w * sram_h

    # Taps: one at each end of a row piece and about one every tap pitch
    tap_w, tap_h = sizes["TAPCELL_ASAP7_75t_L"]

    # Core from the utilization, then snapped to sites and rows; taps depend on the core, so iterate
    core_area = (cell_area + macro_area) / args.utilization
    for _ in range(5):
        width = snap(math.sqrt(core_area / args.aspect), SITE_WIDTH)
        height = snap(core_area / width, ROW_HEIGHT)
        if args.core:
            width, height = snap(args.core[0], SITE_WIDTH), snap(args.core[1], ROW_HEIGHT)
        rows = round(height / ROW_HEIGHT)
        taps = rows * (width / args.tap_pitch + 4)
        core_area = (cell_area + macro_area + taps * tap_w * tap_h) / args.utilization
    tap_area = taps * tap_w * tap_h
    utilization = (cell_area + macro_area + tap_area) / (width * height)

    core_x0 = core_y0 = args.margin
    die_w = round(width + 2 * args.margin, 4)
    die_h = round(height + 2 * args.margin, 4)

    # SRAM band: four columns of two, each pair of columns facing its own pin channel
    #   west margin | MY | channel | R0 | gap | MY | channel | R0 | east margin
    spare = width - 4 * sram_w
    channel = 0.30 * spare
    gap = 0.16 * spare
    side = (spare - 2 * channel - gap) / 2
    left = [
        core_x0 + side,
        core_x0 + side + sram_w + channel,
        core_x0 + side + 2 * sram_w + channel + gap,
        core_x0 + side + 3 * sram_w + 2 * channel + gap,
    ]
    orients = ["MY", "R0", "MY", "R0"]
    left = [snap(x, MACRO_GRID_X) for x in left]
    band = 2 * sram_h + args.stack_gap
    band_y0 = snap(core_y0 + (height - band) * args.south_share, MACRO_GRID_Y)
    lower = [band_y0, snap_up(band_y0 + sram_h + args.stack_gap, MACRO_GRID_Y)]

    # Bank b sits in column b // 2, row b % 2
    slots = []
    for bank in range(8):
        column, row = divmod(bank, 2)
        slots.append((left[column], lower[row], orients[column]))

    # Channels kept for wires: the pin channel of each pair and the gap between the pairs, where the
    # wires between the south and north bands cross the SRAM band
    halo_x, halo_y = args.halo
    channels = []
    for west, east in ((0, 1), (1, 2), (2, 3)):
        x1 = left[west] + sram_w + halo_x
        x2 = left[east] - halo_x
        channels.append((round(x1, 4), lower[0], round(x2, 4), round(lower[1] + sram_h, 4)))

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "floorplan.mk").write_text(
        "# Written by flow/slice/floorplan.py\n"
        f"export DIE_AREA  = 0 0 {die_w} {die_h}\n"
        f"export CORE_AREA = {core_x0} {core_y0} {round(core_x0 + width, 4)} {round(core_y0 + height, 4)}\n"
        f"export MACRO_ROWS_HALO_X = {halo_x}\n"
        f"export MACRO_ROWS_HALO_Y = {halo_y}\n"
    )
    lines = [
        "# Written by flow/slice/floorplan.py",
        f"set slice_die {{0 0 {die_w} {die_h}}}",
        f"set slice_core {{{core_x0} {core_y0} {round(core_x0 + width, 4)} {round(core_y0 + height, 4)}}}",
        f"set slice_sram_master {SRAM}",
        "set slice_sram_slots {",
    ]
    lines += [f"    {{{x} {y} {orient}}}" for x, y, orient in slots]
    lines += [
        "}",
        f"set slice_sram_band {{{lower[0]} {round(lower[1] + sram_h, 4)}}}",
        f"set slice_halo {{{halo_x} {halo_y}}}",
        "set slice_channels {",
    ]
    lines += [f"    {{{x1} {y1} {x2} {y2}}}" for x1, y1, x2, y2 in channels]
    lines += ["}", f"set slice_target_utilization {args.utilization}", ""]
    (out / "floorplan.tcl").write_text("\n".join(lines))

    print(f"cells {sum(counts.values()) - 8}, flops {flops}, SRAMs 8")
    print(f"area after scan: cells {cell_area:.1f} um2, taps {tap_area:.1f} um2, SRAMs {macro_area:.1f} um2")
    print(f"core {width} x {height} um, die {die_w} x {die_h} um, utilization {100 * utilization:.1f}%")
    print(f"SRAM columns at x {left}, rows at y {lower}; channels {round(channel, 2)} um, gap {round(gap, 2)} um")


if __name__ == "__main__":
    main()
