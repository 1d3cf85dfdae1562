import argparse
import os
import sys

import odb
import openroad

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from png_image import write_png  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--png", required=True)
parser.add_argument("--bin", type=float, default=5.0, help="bin edge in um")
parser.add_argument("--scale", type=int, default=6, help="pixels per bin")
args = parser.parse_args()

tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(args.odb)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
bin_size = int(args.bin * dbu)
columns = (die.xMax() - die.xMin() + bin_size - 1) // bin_size
rows = (die.yMax() - die.yMin() + bin_size - 1) // bin_size

# cell area per bin
# a cell is split over the bins that it covers; macros and the keep-out are
# drawn apart, so that the colour scale shows standard cells alone
cell_area = [[0.0] * columns for _ in range(rows)]
macro_bins = set()
for inst in block.getInsts():
    master = inst.getMaster()
    if not inst.isPlaced() or master.getName().startswith(("FILLER", "DECAP", "TAPCELL")):
        continue
    box = inst.getBBox()
    first_column = (box.xMin() - die.xMin()) // bin_size
    last_column = (box.xMax() - 1 - die.xMin()) // bin_size
    first_row = (box.yMin() - die.yMin()) // bin_size
    last_row = (box.yMax() - 1 - die.yMin()) // bin_size
    for row in range(first_row, last_row + 1):
        for column in range(first_column, last_column + 1):
            x0 = max(box.xMin(), die.xMin() + column * bin_size)
            x1 = min(box.xMax(), die.xMin() + (column + 1) * bin_size)
            y0 = max(box.yMin(), die.yMin() + row * bin_size)
            y1 = min(box.yMax(), die.yMin() + (row + 1) * bin_size)
            if master.isBlock():
                macro_bins.add((row, column))
            else:
                cell_area[row][column] += (x1 - x0) * (y1 - y0)

blocked = set()
for blockage in block.getBlockages():
    box = blockage.getBBox()
    for row in range((box.yMin() - die.yMin()) // bin_size, (box.yMax() - 1 - die.yMin()) // bin_size + 1):
        for column in range((box.xMin() - die.xMin()) // bin_size, (box.xMax() - 1 - die.xMin()) // bin_size + 1):
            blocked.add((row, column))


def colour(fraction):
    # white to dark blue up to 60%, then to red at 100%
    fraction = max(0.0, min(1.0, fraction))
    if fraction <= 0.6:
        level = fraction / 0.6
        return (int(255 - 215 * level), int(255 - 175 * level), int(255 - 95 * level))
    level = (fraction - 0.6) / 0.4
    return (int(40 + 200 * level), int(80 - 60 * level), int(160 - 140 * level))


bin_area = float(bin_size * bin_size)
pixels = []
densest = 0.0
for row in reversed(range(rows)):
    line = []
    for column in range(columns):
        fraction = cell_area[row][column] / bin_area
        densest = max(densest, fraction)
        if (row, column) in macro_bins:
            rgb = (150, 150, 150)
        elif (row, column) in blocked:
            rgb = (240, 160, 160)
        else:
            rgb = colour(fraction)
        line.extend(rgb * args.scale)
    for _ in range(args.scale):
        pixels.append(bytes([0]) + bytes(line))

width = columns * args.scale
height = rows * args.scale


write_png(args.png, width, height, pixels)

print(f"density map {columns} x {rows} bins of {args.bin} um, densest bin {densest:.0%}, written to {args.png}")
sys.exit(0)
