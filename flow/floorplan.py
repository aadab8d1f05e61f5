#!/usr/bin/env python3
# ==============================================================================
# floorplan.py : die size, macro placement and keep-outs
# ==============================================================================

import argparse
import math
import os
import re
import sys

# ------------------------------------------------------------------------------
# Rules
# ------------------------------------------------------------------------------

UTILIZATION = 0.52
UTILIZATION_BAND = (0.50, 0.54)

# The second RTL freeze derived 484 rows at 52%. Gating and spares move the
# cell area by a point or two, so the outline is held while the utilization
# stays inside the band, and derived again only outside it.
FROZEN_ROWS = 484

SEAL_RING_OFFSET = 70.0
BOND_PAD = 70.0
PAD_DEPTH = 180.0
CORNER = 180.0
PAD_PITCH = 100.0
SOUTH_PADS = 32
CORE_MARGIN = 50.0

# Rows start on a multiple of the row height from the die origin, and the
# row height is nine Metal1 tracks.
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78

BANK = "RM_IHPSG13_2P_512x32_c2_bm_bist"
REPORT = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Logic bands from south to north with the units they hold and their share of
# the cell estimate. The bank rows lie between them.
BANDS = [
    ("south logic", "capture, SFD and demodulation", 7500),
    ("centre", "lanes, correlator, crossbar", 17500),
    ("north logic", "decoder, host interface", 8500),
]
MIN_CENTRE = 200.0

# Bank rows from west to east. The middle channel carries the sample stream
# from capture to the lanes, the outer ones the demodulator, decoder and host
# buses.
BANK_ROWS = [
    ("south", "MX", ["g_bank[0]", "g_bank[1]", "g_bank[2]", "g_bank[3]"]),
    ("north", "R0", ["g_bank[4]", "g_bank[5]", "g_bank[6]", "g_bank[7]"]),
]
CHANNELS = [70.0, 100.0, 70.0]

# Report memories at the north edge of the core, either side of the host
# interface behind the SPI pads.
REPORTS = [("g_report[0]", "west"), ("g_report[1]", "east")]
HOST_GAP = 200.0

# Keep-outs: halo on the pin edge, halo on the other edges, and the depth of
# the hard blockage at each channel mouth.
PIN_HALO = 7.56
EDGE_HALO = 10.0
MOUTH_DEPTH = 20.0

# Cells that the flow removes or adds before the first placement.
REMOVED_CELLS = re.compile(r"^sg13g2_buf_\d+$")
PAD_CELLS = re.compile(r"^(sg13g2_IOPad|sg13g2_Corner|sg13g2_Filler|bondpad)")


def snap_up(value, grid, origin=0.0):
    return origin + math.ceil(round((value - origin) / grid, 6)) * grid


def snap_down(value, grid, origin=0.0):
    return origin + math.floor(round((value - origin) / grid, 6)) * grid


def read_liberty_areas(paths):
    areas = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{\s*(?:[^{}]*?)\barea\s*:\s*([\d.]+)", text):
            areas[match.group(1)] = float(match.group(2))
    return areas


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"MACRO\s+(\S+)(.*?)END\s+\1", text, re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_cell_counts(path):
    counts = {}
    in_cells = False
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 3 and fields[2] == "cells":
                in_cells = True
                continue
            if in_cells and len(fields) != 3:
                break
            if in_cells:
                counts[fields[2]] = counts.get(fields[2], 0) + int(fields[0])
    if not counts:
        sys.exit(f"floorplan.py: no cell counts in {path}")
    return counts


def write_if_changed(path, text):
    if os.path.exists(path):
        with open(path) as handle:
            if handle.read() == text:
                return
    with open(path, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stat", required=True)
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--lef", required=True, nargs="+")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # --------------------------------------------------------------------------
    # Cell and macro area
    # --------------------------------------------------------------------------

    counts = read_cell_counts(args.stat)
    areas = read_liberty_areas(args.liberty)
    sizes = read_lef_sizes(args.lef)

    macro_area = 0.0
    macro_count = {BANK: 0, REPORT: 0}
    cell_area = 0.0
    removed_area = 0.0
    scan_area = 0.0
    flops = 0
    for cell, count in sorted(counts.items()):
        if PAD_CELLS.match(cell):
            continue
        if cell in sizes:
            width, height = sizes[cell]
            macro_area += count * width * height
            macro_count[cell] = macro_count.get(cell, 0) + count
            continue
        if cell not in areas:
            sys.exit(f"floorplan.py: {cell} has no area in the Liberty files")
        if REMOVED_CELLS.match(cell):
            removed_area += count * areas[cell]
            continue
        cell_area += count * areas[cell]
        if cell.startswith("sg13g2_df"):
            twin = cell.replace("sg13g2_df", "sg13g2_sdf", 1)
            if twin not in areas:
                sys.exit(f"floorplan.py: {cell} has no scan twin {twin}")
            scan_area += count * (areas[twin] - areas[cell])
            flops += count
    if macro_count[BANK] != 8 or macro_count[REPORT] != 2:
        sys.exit(f"floorplan.py: expected 8 banks and 2 report memories, found {macro_count}")

    placed_area = cell_area + scan_area + macro_area

    # --------------------------------------------------------------------------
    # Die and core
    # --------------------------------------------------------------------------

    ring = SEAL_RING_OFFSET + BOND_PAD + PAD_DEPTH
    die_width = 2 * (SEAL_RING_OFFSET + BOND_PAD) + 2 * CORNER + SOUTH_PADS * PAD_PITCH
    core_x0 = snap_up(ring + CORE_MARGIN, SITE_WIDTH)
    core_x1 = snap_down(die_width - ring - CORE_MARGIN, SITE_WIDTH)
    core_width = core_x1 - core_x0

    core_height_needed = placed_area / (UTILIZATION * core_width)
    derived_rows = math.ceil(core_height_needed / ROW_HEIGHT)
    frozen_utilization = placed_area / (core_width * FROZEN_ROWS * ROW_HEIGHT)
    if UTILIZATION_BAND[0] <= frozen_utilization <= UTILIZATION_BAND[1]:
        rows = FROZEN_ROWS
    else:
        rows = derived_rows
    core_y0 = snap_up(ring + CORE_MARGIN, ROW_HEIGHT)
    core_height = rows * ROW_HEIGHT
    core_y1 = core_y0 + core_height
    die_height = math.ceil(core_y1 + ring + CORE_MARGIN)
    utilization = placed_area / (core_width * core_height)

    # --------------------------------------------------------------------------
    # Bands
    # --------------------------------------------------------------------------

    bank_width, bank_height = sizes[BANK]
    report_width, report_height = sizes[REPORT]
    report_area = 2 * report_width * report_height
    band_space = core_height - 2 * bank_height
    band_area = core_width * band_space - report_area
    total_share = sum(share for _, _, share in BANDS)
    south_height = BANDS[0][2] / total_share * band_area / core_width
    north_height = (BANDS[2][2] / total_share * band_area + report_area) / core_width
    south_rows = round(south_height / ROW_HEIGHT)
    bank_rows = math.ceil(bank_height / ROW_HEIGHT)
    north_rows = round(north_height / ROW_HEIGHT)
    centre_rows = rows - south_rows - north_rows - 2 * bank_rows
    centre_height = centre_rows * ROW_HEIGHT
    if centre_height < MIN_CENTRE:
        sys.exit(f"floorplan.py: centre band of {centre_height:.1f} um is below {MIN_CENTRE} um")
    if north_rows * ROW_HEIGHT < report_height + 2 * EDGE_HALO:
        sys.exit("floorplan.py: the north band cannot hold the report memories")

    south_row_y = core_y0 + south_rows * ROW_HEIGHT
    north_row_y = south_row_y + (bank_rows + centre_rows) * ROW_HEIGHT

    # --------------------------------------------------------------------------
    # Macro positions
    # --------------------------------------------------------------------------

    end_width = (core_width - 4 * bank_width - sum(CHANNELS)) / 2
    if min(CHANNELS) < 60.0 or end_width < 0:
        sys.exit("floorplan.py: the bank row does not fit the core with its channels")
    bank_x = []
    x = core_x0 + end_width
    for index in range(4):
        bank_x.append(snap_down(x, SITE_WIDTH))
        x += bank_width + (CHANNELS[index] if index < 3 else 0)

    placements = []
    for row, orient, keys in BANK_ROWS:
        y = south_row_y if row == "south" else north_row_y
        for key, x in zip(keys, bank_x):
            placements.append((BANK, key, x, y, orient, bank_width, bank_height,
                               "north" if orient == "MX" else "south"))

    centre_x = (core_x0 + core_x1) / 2
    report_y = snap_down(core_y1 - report_height, ROW_HEIGHT, core_y0)
    for key, side in REPORTS:
        if side == "west":
            x = snap_down(centre_x - HOST_GAP / 2 - report_width, SITE_WIDTH)
        else:
            x = snap_up(centre_x + HOST_GAP / 2, SITE_WIDTH)
        placements.append((REPORT, key, x, report_y, "R0", report_width, report_height, "south"))

    # --------------------------------------------------------------------------
    # Keep-outs
    # --------------------------------------------------------------------------

    hard = []
    soft = []
    for _, _, x, y, _, width, height, pins in placements:
        south = PIN_HALO if pins == "south" else EDGE_HALO
        north = PIN_HALO if pins == "north" else EDGE_HALO
        hard.append((max(core_x0, x - EDGE_HALO), max(core_y0, y - south),
                     min(core_x1, x + width + EDGE_HALO), min(core_y1, y + height + north)))

    # Channels between banks and between the end banks and the core edge.
    edges = [core_x0] + [value for x in bank_x for value in (x, x + bank_width)] + [core_x1]
    for y in (south_row_y, north_row_y):
        for left, right in zip(edges[0::2], edges[1::2]):
            low = left + (EDGE_HALO if left != core_x0 else 0.0)
            high = right - (EDGE_HALO if right != core_x1 else 0.0)
            if high - low <= 0:
                continue
            hard.append((low, y, high, y + MOUTH_DEPTH))
            hard.append((low, y + bank_height - MOUTH_DEPTH, high, y + bank_height))
            soft.append((low, y + MOUTH_DEPTH, high, y + bank_height - MOUTH_DEPTH))

    # --------------------------------------------------------------------------
    # Outputs
    # --------------------------------------------------------------------------

    os.makedirs(args.out, exist_ok=True)
    write_if_changed(os.path.join(args.out, "floorplan.mk"),
                     f"export DIE_AREA  = 0 0 {die_width:.3f} {die_height:.3f}\n"
                     f"export CORE_AREA = {core_x0:.3f} {core_y0:.3f} {core_x1:.3f} {core_y1:.3f}\n")

    lines = [
        "# Written by flow/floorplan.py from the synthesized netlist's area report.",
        "",
        "set macro_table {",
    ]
    for master, key, x, y, orient, *_ in placements:
        lines.append(f"  {{{master} {{{key}}} {x:.3f} {y:.3f} {orient}}}")
    lines += ["}", "", "set hard_blockages {"]
    lines += [f"  {{{a:.3f} {b:.3f} {c:.3f} {d:.3f}}}" for a, b, c, d in hard]
    lines += ["}", "", "set soft_blockages {"]
    lines += [f"  {{{a:.3f} {b:.3f} {c:.3f} {d:.3f}}}" for a, b, c, d in soft]
    lines += ["}", "", "source [file join $::env(PROJECT_ROOT) flow macro_place.tcl]", ""]
    write_if_changed(os.path.join(args.out, "macros.tcl"), "\n".join(lines))

    # --------------------------------------------------------------------------
    # Derivation
    # --------------------------------------------------------------------------

    print("Die size derivation")
    print(f"  die width        {die_width:10.2f} um  = 2 x ({SEAL_RING_OFFSET:.0f} seal ring + {BOND_PAD:.0f} bond pad)"
          f" + 2 x {CORNER:.0f} corner + {SOUTH_PADS} x {PAD_PITCH:.0f} pad pitch")
    print(f"  core x           {core_x0:10.2f} to {core_x1:.2f} um, width {core_width:.2f} um"
          f" ({CORE_MARGIN:.0f} um inside the {PAD_DEPTH:.0f} um pads)")
    print(f"  standard cells   {cell_area:10.0f} um2 from synthesis, ABC buffers ({removed_area:.0f} um2) left out")
    print(f"  scan flops       {scan_area:10.0f} um2 added for {flops} flops")
    print(f"  macros           {macro_area:10.0f} um2 (8 x {bank_width} x {bank_height}, 2 x {report_width} x {report_height})")
    print(f"  placed area      {placed_area:10.0f} um2")
    print(f"  core height      {core_height_needed:10.2f} um = placed area / ({UTILIZATION} x {core_width:.2f})")
    print(f"  rounded          {derived_rows * ROW_HEIGHT:10.2f} um = {derived_rows} rows of {ROW_HEIGHT} um")
    if rows == FROZEN_ROWS:
        print(f"  held             {core_height:10.2f} um = {rows} rows of the second freeze, "
              f"{100 * frozen_utilization:.2f}% inside {100 * UTILIZATION_BAND[0]:.0f} to {100 * UTILIZATION_BAND[1]:.0f}%")
    else:
        print(f"  derived again    {core_height:10.2f} um, the held outline gives {100 * frozen_utilization:.2f}%")
    print(f"  core             y {core_y0:.2f} to {core_y1:.2f}")
    print(f"  die height       {die_height:10.2f} um")
    print(f"  utilization      {100 * utilization:10.2f} % of the core")
    print("Bands from south to north")
    print(f"  {BANDS[0][0]:<14} {south_rows * ROW_HEIGHT:8.2f} um  {BANDS[0][1]}")
    print(f"  {'south banks':<14} {bank_rows * ROW_HEIGHT:8.2f} um  bank0 to bank3, MX, pins north, y {south_row_y:.2f}")
    print(f"  {BANDS[1][0]:<14} {centre_height:8.2f} um  {BANDS[1][1]}")
    print(f"  {'north banks':<14} {bank_rows * ROW_HEIGHT:8.2f} um  bank4 to bank7, R0, pins south, y {north_row_y:.2f}")
    print(f"  {BANDS[2][0]:<14} {north_rows * ROW_HEIGHT:8.2f} um  {BANDS[2][1]}, report memories at y {report_y:.2f}")
    print(f"Bank columns at x {', '.join(f'{x:.2f}' for x in bank_x)}, ends {end_width:.2f} um,"
          f" channels {', '.join(f'{c:.0f}' for c in CHANNELS)} um")


if __name__ == "__main__":
    main()
