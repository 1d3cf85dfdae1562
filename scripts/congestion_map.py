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
parser.add_argument("--layers", default="M2-M7")
parser.add_argument("--adjustment", default="0.25")
parser.add_argument("--bin", type=float, default=5.0, help="bin edge in um")
parser.add_argument("--scale", type=int, default=8, help="pixels per bin")
args = parser.parse_args()

tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(args.odb)
design.evalTclString(f"set_global_routing_layer_adjustment {args.layers} {args.adjustment}")
design.evalTclString(f"set_routing_layers -signal {args.layers} -clock {args.layers}")
design.evalTclString("global_route")

block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
bin_size = int(args.bin * dbu)
columns = (die.xMax() - die.xMin() + bin_size - 1) // bin_size
rows = (die.yMax() - die.yMin() + bin_size - 1) // bin_size

first, last = (int(name[1:]) for name in args.layers.split("-"))
layers = [block.getTech().findLayer(f"M{level}") for level in range(first, last + 1)]

# capacity: track length of every routing layer over one bin, less the
# flow's adjustment
capacity = 0.0
for layer in layers:
    capacity += (1.0 - float(args.adjustment)) * bin_size * bin_size / layer.getPitch()

# demand: the length of every net's guides over each bin
# a guide is one gcell wide, so its longer overlap with a bin is the length
# of wire that the global router plans there
demand = [[0.0] * columns for _ in range(rows)]
guides = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    for guide in net.getGuides():
        guides += 1
        box = guide.getBox()
        for row in range((box.yMin() - die.yMin()) // bin_size, (box.yMax() - 1 - die.yMin()) // bin_size + 1):
            for column in range((box.xMin() - die.xMin()) // bin_size, (box.xMax() - 1 - die.xMin()) // bin_size + 1):
                if not (0 <= row < rows and 0 <= column < columns):
                    continue
                x0 = max(box.xMin(), die.xMin() + column * bin_size)
                x1 = min(box.xMax(), die.xMin() + (column + 1) * bin_size)
                y0 = max(box.yMin(), die.yMin() + row * bin_size)
                y1 = min(box.yMax(), die.yMin() + (row + 1) * bin_size)
                demand[row][column] += max(x1 - x0, y1 - y0)

if guides == 0:
    print("congestion map: the global router left no guides in the database")
    sys.exit(1)


def colour(fraction):
    # white at no demand, green to yellow to red as demand reaches capacity
    fraction = max(0.0, min(1.0, fraction))
    if fraction <= 0.5:
        level = fraction / 0.5
        return (int(255 - 155 * level), int(255 - 55 * level), int(255 - 155 * level))
    level = (fraction - 0.5) / 0.5
    return (int(100 + 155 * level), int(200 - 170 * level), int(100 - 70 * level))


# guides overlap between layers and at pins, so the figure is a relative
# demand: the colours run from no demand to the busiest bin
fractions = [[demand[row][column] / capacity for column in range(columns)] for row in range(rows)]
busiest = max(max(line) for line in fractions)
mean = sum(sum(line) for line in fractions) / (rows * columns)
pixels = []
for row in reversed(range(rows)):
    line = []
    for column in range(columns):
        line.extend(colour(fractions[row][column] / busiest) * args.scale)
    for _ in range(args.scale):
        pixels.append(bytes([0]) + bytes(line))

write_png(args.png, columns * args.scale, rows * args.scale, pixels)
print(f"congestion map {columns} x {rows} bins of {args.bin} um from {guides} guides, "
      f"guide demand {mean:.0%} of {args.layers} on average, {busiest:.0%} in the busiest bin, written to {args.png}")
sys.exit(0)
