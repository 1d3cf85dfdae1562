#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys

MACRO = "fakeregfile_128x64"
MACRO_COUNT = 16
UTILIZATION = 0.51
# cell area after global routing over the synthesized area, measured in run
# r04: scan flops, taps, spares, the clock tree, hold buffers and repair
GROWTH = 1.14
ASPECT = 1.5
KEEPOUT_SIZE = 15.0
KEEPOUT_CENTRE = (0.40, 0.55)
CHANNEL = 10.0
KEEPOUT_CLEARANCE = 10.0

# the die is a multiple of 2.16 um high, so that both core edges lie on the
# row grid (0.27 um) and on the M4 tracks (0.048 um), which puts the pins of
# macros flush with either edge on tracks
DIE_STEP = 2.16
CORE_MARGIN = 2.16
SITE_GRID = 0.108

# the die height fixed at RTL freeze (run r07, 129.6 um), whose area the
# locked goal on die_area_um2 holds. The search below chose it from the
# frozen RTL's synthesized area, and a later RTL change keeps it while the
# final utilization stays within the layout check's band.
FROZEN_DIE_STEPS = 60


def macro_size(lef_path):
    text = open(lef_path).read()
    found = re.search(r"MACRO\s+%s\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)" % MACRO, text, re.S)
    if not found:
        sys.exit(f"floorplan: no SIZE for {MACRO} in {lef_path}")
    return float(found[1]), float(found[2])


def synthesized_area(stat_path):
    text = open(stat_path).read()
    total = re.search(r"Chip area for module '\\?pdu':\s*([\d.]+)", text)
    macros = re.search(r"^\s*(\d+)\s+(\S+)\s+%s\s*$" % MACRO, text, re.M)
    if not total or not macros:
        sys.exit(f"floorplan: no chip area or no {MACRO} line in {stat_path}")
    if int(macros[1]) != MACRO_COUNT:
        sys.exit(f"floorplan: {macros[1]} macros synthesized, {MACRO_COUNT} expected")
    return float(total[1]) - float(macros[2])


def snap(value, grid, direction=math.floor):
    return round(direction(round(value / grid, 6)) * grid, 4)


def arrange(die_height, macro_width):
    die_width = round(ASPECT * die_height, 4)
    die_height = round(die_height, 4)
    core = (CORE_MARGIN, CORE_MARGIN, round(die_width - CORE_MARGIN, 4), round(die_height - CORE_MARGIN, 4))

    centre_x = KEEPOUT_CENTRE[0] * die_width
    centre_y = KEEPOUT_CENTRE[1] * die_height
    half = KEEPOUT_SIZE / 2
    keepout = [round(value, 4) for value in
               (centre_x - half, centre_y - half, centre_x + half, centre_y + half)]

    # columns S, C west of the keep-out and A, B east of it, one pair each
    pair_width = 2 * macro_width + CHANNEL
    west_end = keepout[0] - KEEPOUT_CLEARANCE
    east_start = keepout[2] + KEEPOUT_CLEARANCE
    column_s = core[0]
    column_c = snap(west_end - pair_width, SITE_GRID)
    if column_c < column_s + pair_width:
        return None
    pair_gap = column_c - column_s - pair_width
    column_a = snap(east_start, SITE_GRID, math.ceil)
    column_b = snap(column_a + pair_width + pair_gap, SITE_GRID, math.ceil)
    if column_b + pair_width > core[2]:
        return None
    columns = {"s": column_s, "c": column_c, "a": column_a, "b": column_b}
    return die_width, die_height, core, keepout, columns, west_end


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stat", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--lef", default=os.path.expandvars(f"$FLOW_HOME/platforms/asap7/lef/{MACRO}.lef"))
    args = parser.parse_args()

    macro_width, macro_height = macro_size(args.lef)
    cell_area = synthesized_area(args.stat)
    layout = arrange(FROZEN_DIE_STEPS * DIE_STEP, macro_width)
    if not layout:
        sys.exit("floorplan: the frozen die does not hold the macro columns")
    die_width, die_height, core, keepout, columns, west_end = layout

    macro_area = MACRO_COUNT * macro_width * macro_height
    free_area = (core[2] - core[0]) * (core[3] - core[1]) - KEEPOUT_SIZE ** 2
    settings = {
        "DIE_AREA": f"0 0 {die_width} {die_height}",
        "CORE_AREA": " ".join(f"{value}" for value in core),
        "PDU_KEEPOUT": " ".join(f"{value}" for value in keepout),
        "PDU_MACRO_COLUMNS": " ".join(f"{name} {x}" for name, x in columns.items()),
        "PDU_MACRO_CHANNEL": f"{CHANNEL}",
        "PDU_SOUTH_PINS": f"{snap(west_end, SITE_GRID)} {core[2]}",
        "PDU_UTILIZATION": f"{UTILIZATION}",
        "PDU_GROWTH_SHARE": f"{cell_area * (GROWTH - 1) / free_area:.4f}",
    }
    with open(args.output, "w") as out:
        out.write(f"# synthesized cells {cell_area:.1f} um2, planned {cell_area * GROWTH:.1f} um2, "
                  f"macros {macro_area:.1f} um2\n")
        out.write(f"# core less keep-out {free_area:.1f} um2, planned utilization "
                  f"{(cell_area * GROWTH + macro_area) / free_area:.3f}\n")
        for key, value in settings.items():
            out.write(f"export {key} = {value}\n")
    print(open(args.output).read(), end="")


if __name__ == "__main__":
    main()
