import argparse
import collections
import json
import os
import re
import sys

import openroad

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--boxes", required=True, help="class boxes for scripts/unit_map_draw.py")
parser.add_argument("--unmatched", type=float, default=0.01,
                    help="largest share of logic cells that may match no unit")
parser.add_argument("--counts", action="store_true",
                    help="count cells by unit, placed or not, and draw nothing")
parser.add_argument("--span", action="append", default=[], metavar="PREFIX",
                    help="also print where the cells named PREFIX* lie")
args = parser.parse_args()

# units by instance name
# only registers keep their module path in the flat netlist. the reset
# synchronizers of the core and service domains go with the issue logic and
# the register port.
UNITS = [
    ("issue and sequencer", "#e6194b", ["u_issue.", "u_core_reset_sync."]),
    ("operand reads and bypass", "#3cb44b", ["u_operand."]),
    ("live-value table", "#d4b000", ["u_rf.u_live_table."]),
    ("adder", "#4363d8", ["u_adder."]),
    ("shift-and-round", "#f58231", ["u_shifter."]),
    ("multiplier", "#911eb4", ["u_mul."]),
    ("divider", "#30c8e8", ["u_div."]),
    ("completion", "#f032e6", ["u_complete."]),
    ("register port", "#808000", ["u_csr.", "u_service_reset_sync.", "u_service_reset_clk_sync."]),
]
SPARES = ("spares", "#000000")
TREE = ("tree and repair", "#c4c4c4")
KEEPOUT = ("keep-out", "#fabed4")

# macros by read port, result bank darker than load bank
PORT_COLOURS = {
    "s": ("#7a4a10", "#c89850"),
    "c": ("#2f6f68", "#80c4bc"),
    "a": ("#1a1a80", "#7878c8"),
    "b": ("#701010", "#c87070"),
}
MACRO = re.compile(r"^u_rf\.([scab])_([rl])_[hl]\.u_macro$")

# cells that the flow adds, by name, and tie cells
TOOL_CELLS = re.compile(r"^(clkbuf_|clkload|place|hold|input|output|load_slew|split|rebuffer|wire|clone|delaybuf)")
TIES = re.compile(r"^TIE(HI|LO)")
LEFT_OUT = re.compile(r"^(FILLER|DECAP|TAPCELL)")
SYNTHESIZED = re.compile(r"^_\d+_$")

tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(args.odb)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

if os.path.exists(args.boxes):
    os.remove(args.boxes)

unit_names = [name for name, _, _ in UNITS]
classes = {}
for name, colour, _ in UNITS:
    classes[name] = colour
classes[SPARES[0]] = SPARES[1]
for port in "scab":
    for bank, colour in zip("rl", PORT_COLOURS[port]):
        classes[f"macros {port.upper()}, bank {bank.upper()}"] = colour
classes[TREE[0]] = TREE[1]

# classes by name
label = {}
tool_cells = []
synthesized = []
unknown = []
left_out = 0
for inst in block.getInsts():
    name = inst.getName()
    master = inst.getMaster()
    found = MACRO.match(name)
    if found and master.isBlock():
        label[inst] = f"macros {found[1].upper()}, bank {found[2].upper()}"
    elif LEFT_OUT.match(master.getName()):
        left_out += 1
    elif name.startswith("spare_"):
        label[inst] = SPARES[0]
    elif TOOL_CELLS.match(name) or TIES.match(master.getName()):
        tool_cells.append(inst)
    elif SYNTHESIZED.match(name):
        synthesized.append(inst)
    else:
        for unit, _, prefixes in UNITS:
            if name.startswith(tuple(prefixes)):
                label[inst] = unit
                break
        else:
            unknown.append(inst)

# gates by the registers that they feed
# a synthesized gate takes the unit of the nearest register downstream, by
# the count of gates between. among equally near registers the unit with the
# most of them wins. buffers and inverters of the flow pass the unit on but
# stay in their own class, and scan and clock pins are not followed.
carried = {}
frontier = collections.defaultdict(collections.Counter)
passing = set(tool_cells) | set(synthesized)


def follow(inst, unit):
    for iterm in inst.getITerms():
        if not iterm.isInputSignal() or iterm.isClocked() or iterm.getMTerm().getName() in ("SE", "SI"):
            continue
        net = iterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
            continue
        for driver in net.getITerms():
            source = driver.getInst()
            if driver.isOutputSignal() and source in passing and source not in carried:
                frontier[source][unit] += 1


for inst, unit in list(label.items()):
    if unit in unit_names:
        follow(inst, unit)

while frontier:
    reached = frontier
    frontier = collections.defaultdict(collections.Counter)
    for inst, votes in reached.items():
        carried[inst] = min(votes, key=lambda unit: (-votes[unit], unit_names.index(unit)))
    for inst in reached:
        follow(inst, carried[inst])

# gates that feed no register, such as the macros' address select and the
# inverters ahead of output ports, take the unit of the register or gate that
# drives them
changed = True
while changed:
    changed = False
    for inst in tool_cells + synthesized:
        if inst in carried:
            continue
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if not iterm.isInputSignal() or net is None:
                continue
            for driver in net.getITerms():
                source = driver.getInst()
                unit = label[source] if label.get(source) in unit_names else carried.get(source)
                if driver.isOutputSignal() and unit:
                    carried[inst] = unit
                    changed = True
                    break
            if inst in carried:
                break

for inst in synthesized:
    if inst in carried:
        label[inst] = carried[inst]
for inst in tool_cells:
    label[inst] = TREE[0]

# cells by unit
# the synthesized netlist is counted as signoff's logic_cells counts it,
# without buffers, ties and macros
if args.counts:
    logic_counts = collections.Counter()
    buffer_counts = collections.Counter()
    for inst, unit in label.items():
        if unit not in unit_names:
            continue
        if inst.getMaster().getName().startswith(("BUF", "HB")):
            buffer_counts[unit] += 1
        else:
            logic_counts[unit] += 1
    orphans = [inst for inst in synthesized if inst not in carried] + unknown
    counted = sum(logic_counts.values()) + sum(buffer_counts.values()) + len(orphans)
    print(f"cells by unit of {args.odb}")
    print(f"{'unit':26} {'logic':>7} {'buffers':>8}")
    for unit in unit_names:
        print(f"{unit:26} {logic_counts[unit]:7d} {buffer_counts[unit]:8d}")
    print(f"{'total':26} {sum(logic_counts.values()):7d} {sum(buffer_counts.values()):8d}")
    print(f"{len(orphans)} cells match no unit; {len(tool_cells)} flow and tie cells not counted")
    missing = [unit for unit in unit_names if not logic_counts[unit]]
    for unit in missing:
        print(f"FAIL {unit}: no cell")
    if not counted or len(orphans) / counted > args.unmatched:
        print(f"FAIL {len(orphans)} of {counted} cells match no unit, more than {args.unmatched:.0%}")
        sys.exit(1)
    sys.exit(1 if missing else 0)

# boxes, figures and checks
failures = []
boxes = {name: [] for name in classes}
area = collections.Counter()
weighted_x = collections.Counter()
weighted_y = collections.Counter()
spans = collections.defaultdict(list)
named_points = []
unplaced = collections.Counter()
for inst, unit in label.items():
    if not inst.isPlaced():
        unplaced[unit] += 1
        continue
    box = inst.getBBox()
    boxes[unit].append([box.xMin(), box.yMin(), box.xMax(), box.yMax()])
    cell_area = box.getDX() * box.getDY() / dbu ** 2
    area[unit] += cell_area
    weighted_x[unit] += cell_area * (box.xMin() + box.xMax()) / 2 / dbu
    weighted_y[unit] += cell_area * (box.yMin() + box.yMax()) / 2 / dbu
    point = ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu, cell_area)
    spans[unit].append(point)
    named_points.append((inst, point))

keepout = []
for blockage in block.getBlockages():
    box = blockage.getBBox()
    keepout.append([box.xMin(), box.yMin(), box.xMax(), box.yMax()])
if not keepout:
    failures.append("keep-out: the database holds no placement blockage")

# plan regions by x, west edge of each
# the core edge and the macro columns on either side of the keep-out bound them
core = block.getCoreArea()
macro_boxes = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock() and inst.isPlaced()]
centre = (keepout[0][0] + keepout[0][2]) / 2 if keepout else core.xMin()
west_macros = [box for box in macro_boxes if box.xMax() < centre]
east_macros = [box for box in macro_boxes if box.xMin() > centre]
if not west_macros or not east_macros:
    print("FAIL regions: no keep-out, or no placed macro column on one side of it")
    sys.exit(1)
regions = [
    ("west band", core.xMin() / dbu),
    ("gap", max(box.xMax() for box in west_macros) / dbu),
    ("A and B band", min(box.xMin() for box in east_macros) / dbu),
    ("east strip", max(box.xMax() for box in east_macros) / dbu),
]

for name in classes:
    if not boxes[name]:
        failures.append(f"{name}: no placed cell ({unplaced[name]} unplaced)")

orphans = [inst for inst in synthesized if inst not in carried] + unknown
logic = sum(1 for unit in label.values() if unit in unit_names) + len(orphans)
share = len(orphans) / logic if logic else 1.0
if share > args.unmatched:
    failures.append(f"{len(orphans)} of {logic} logic cells ({share:.2%}) match no unit, "
                    f"more than {args.unmatched:.0%}")


def quantile(points, axis, fraction):
    ordered = sorted(points, key=lambda point: point[axis])
    total = sum(point[2] for point in ordered)
    running = 0.0
    for point in ordered:
        running += point[2]
        if running >= fraction * total:
            return point[axis]
    return ordered[-1][axis]


def region_shares(points):
    shares = [0.0] * len(regions)
    total = sum(point[2] for point in points)
    for x, _, cell_area in points:
        index = max([0] + [index for index, (_, west) in enumerate(regions) if x >= west])
        shares[index] += cell_area / total
    return shares


print(f"unit map of {args.odb}")
print(f"{'class':26} {'cells':>6} {'um2':>8} {'centroid x, y':>14} {'x 5% to 95%':>14} {'y 5% to 95%':>14}  "
      + "  ".join(f"{region}" for region, _ in regions))
for name in classes:
    points = spans[name]
    if not points:
        continue
    shares = region_shares(points)
    print(f"{name:26} {len(points):6d} {area[name]:8.1f} "
          f"{weighted_x[name] / area[name]:6.1f}, {weighted_y[name] / area[name]:5.1f} "
          f"{quantile(points, 0, 0.05):6.1f} to {quantile(points, 0, 0.95):5.1f} "
          f"{quantile(points, 1, 0.05):6.1f} to {quantile(points, 1, 0.95):5.1f}  "
          + "  ".join(f"{share:{len(region)}.0%}" for share, (region, _) in zip(shares, regions)))
print(f"{len(orphans)} of {logic} logic cells ({share:.2%}) match no unit; "
      f"{left_out} taps, fill and decap left out")
for inst in orphans[:10]:
    print(f"no unit: {inst.getName()} ({inst.getMaster().getName()})")

# named groups on request
for prefix in args.span:
    points = [point for inst, point in named_points if inst.getName().startswith(prefix)]
    if not points:
        failures.append(f"no placed cell named {prefix}*")
        continue
    print(f"{prefix}*: {len(points)} cells, x {quantile(points, 0, 0.05):.1f} to {quantile(points, 0, 0.95):.1f}, "
          f"y {quantile(points, 1, 0.05):.1f} to {quantile(points, 1, 0.95):.1f}")

# pins by interface
for prefix in ("issue_", "load_", "store_", "complete_", "csr_", "scan_"):
    pins = []
    for bterm in block.getBTerms():
        if bterm.getName().startswith(prefix):
            box = bterm.getBBox()
            if box.xMin() <= box.xMax():
                pins.append((box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu))
    if not pins:
        failures.append(f"no placed pin named {prefix}*")
        continue
    print(f"pins {prefix}*: {len(pins)}, x {min(pin[0] for pin in pins):.1f} to {max(pin[2] for pin in pins):.1f}, "
          f"y {min(pin[1] for pin in pins):.1f} to {max(pin[3] for pin in pins):.1f}")

for failure in failures:
    print(f"FAIL {failure}")
if failures:
    sys.exit(1)

die = block.getDieArea()
with open(args.boxes, "w") as output:
    json.dump({
        "dbu": dbu,
        "die": [die.xMin(), die.yMin(), die.xMax(), die.yMax()],
        "regions": [[region, int(round(west * dbu))] for region, west in regions],
        "classes": [{"name": name, "colour": colour, "boxes": boxes[name]} for name, colour in classes.items()]
                   + [{"name": KEEPOUT[0], "colour": KEEPOUT[1], "boxes": keepout}],
    }, output)
print(f"class boxes written to {args.boxes}")
sys.exit(0)
