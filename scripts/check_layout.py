import argparse
import re
import sys

import odb
import openroad

UTILIZATION_TOLERANCE = 0.01
KEEPOUT_TOP_LEVEL = 4
SLVT_LIMIT = 0.35
SPARE_SHARE = 0.02
SPARE_REACH = 30.0
SPARE_GATES = 8
FILL = re.compile(r"^(FILLER|DECAP)")
SLVT = re.compile(r"_ASAP7_75t_SL$")
SPARE = re.compile(r"^spare_(\d+)_\d+_")
PHYSICAL_TYPES = {"CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL"}

failures = []


def fail(message):
    failures.append(message)


def setting(path, key):
    found = re.search(rf"^\s*export\s+{key}\s*[?:]?=\s*(.*?)\s*$", open(path).read(), re.MULTILINE)
    if not found:
        sys.exit(f"FAIL {path} sets no {key}")
    return found[1]


# the database lives only as long as both objects
def open_design(path):
    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.readDb(path)
    return tech, design


def keepout_box(block, floorplan):
    scale = block.getDbUnitsPerMicron()
    return odb.Rect(*[round(float(value) * scale) for value in setting(floorplan, "PDU_KEEPOUT").split()])


def area(inst):
    master = inst.getMaster()
    return master.getWidth() * master.getHeight()


def centre(box):
    x0, y0, x1, y1 = box
    return (x0 + x1) / 2, (y0 + y1) / 2


def overlaps(box, keepout):
    x0, y0, x1, y1 = box
    return x0 < keepout.xMax() and keepout.xMin() < x1 and y0 < keepout.yMax() and keepout.yMin() < y1


def corners(box):
    return box.xMin(), box.yMin(), box.xMax(), box.yMax()


def low_layer(layer):
    # a cut counts with the metal below it, so V4 belongs to M4
    if layer.getType() == "CUT":
        layer = layer.getLowerLayer()
    return layer is not None and 1 <= layer.getRoutingLevel() <= KEEPOUT_TOP_LEVEL


def via_shapes(via, origin):
    x, y = origin
    for box in via.getBoxes():
        yield box.getTechLayer(), (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)


def wire_shapes(wire):
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        item = odb.dbWirePathShape()
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                yield from via_shapes(shape.getTechVia() or shape.getVia(), shape.getViaXY())
            else:
                yield shape.getTechLayer(), corners(shape.getBox())


def special_shapes(net):
    for wire in net.getSWires():
        for box in wire.getWires():
            if box.isVia():
                yield from via_shapes(box.getTechVia() or box.getBlockVia(), box.getViaXY())
            else:
                yield box.getTechLayer(), corners(box)


def check_utilization(cells, macros, block, keepout, target):
    square_micron = block.getDbUnitsPerMicron() ** 2
    core = block.getCoreArea()
    free = (core.dx() * core.dy() - keepout.dx() * keepout.dy()) / square_micron
    used = sum(area(inst) for inst in cells + macros) / square_micron
    utilization = used / free
    low, high = target - UTILIZATION_TOLERANCE, target + UTILIZATION_TOLERANCE
    print(f"utilization {100 * utilization:.2f}% ({used:.1f} um2 of cells and macros in {free:.1f} um2 of core "
          f"less the keep-out), {100 * low:.1f}% to {100 * high:.1f}% required")
    if utilization < low:
        fail(f"utilization {100 * utilization:.2f}% is below {100 * low:.1f}%")
    if utilization > high:
        fail(f"utilization {100 * utilization:.2f}% is above {100 * high:.1f}%")


def check_keepout(block, keepout):
    instances = [inst.getName() for inst in block.getInsts() if overlaps(corners(inst.getBBox()), keepout)]
    if instances:
        fail(f"instances in the keep-out: {len(instances)}, such as {instances[0]}")

    # shapes on M1 to M4 and their vias
    # obstructions are left out, because they make the keep-out
    found = {}

    def record(kind, owner, shapes):
        for layer, box in shapes:
            if low_layer(layer) and overlaps(box, keepout):
                found.setdefault((kind, layer.getName()), []).append(owner)

    routed = 0
    for net in block.getNets():
        wire = net.getWire()
        if wire:
            routed += 1
            record("signal", net.getName(), wire_shapes(wire))
        record("supply", net.getName(), special_shapes(net))
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            record("pin", bterm.getName(), ((box.getTechLayer(), corners(box)) for box in pin.getBoxes()))
    for fill in block.getFills():
        record("fill", "metal fill", [(fill.getTechLayer(), corners(fill.getRect()))])
    if not routed:
        fail("no net has a detailed route, so signal wires can't be checked")

    kinds = {}
    for (kind, layer), owners in sorted(found.items()):
        kinds[kind] = kinds.get(kind, 0) + len(owners)
        fail(f"{len(owners)} {kind} shapes on {layer} lie in the keep-out, such as {owners[0]}")
    print(f"keep-out: {len(instances)} instances, " + ", ".join(
        f"{kinds.get(kind, 0)} {kind} shapes" for kind in ("signal", "supply", "pin", "fill"))
        + f" on M1 to M{KEEPOUT_TOP_LEVEL} and their vias ({routed} routed nets searched)")


def check_slvt(logic):
    slvt = sum(1 for inst in logic if SLVT.search(inst.getMaster().getName()))
    share = slvt / len(logic)
    print(f"SLVT {slvt} of {len(logic)} cells ({100 * share:.1f}%, at most {100 * SLVT_LIMIT:.0f}%), "
          f"tap, fill and decap cells not counted")
    if share > SLVT_LIMIT:
        fail(f"SLVT share {100 * share:.1f}% is above {100 * SLVT_LIMIT:.0f}%")


def in_use(inst):
    # a spare gate or flop that an ECO connected drives a load; tie cells
    # drive the spare inputs and stay spare
    if inst.getMaster().getName().startswith("TIE"):
        return False
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if iterm.isOutputSignal() and net and any(load.isInputSignal() for load in net.getITerms()):
            return True
    return False


def check_spares(cells, logic, block):
    scale = block.getDbUnitsPerMicron()
    clusters = {}
    used = 0
    for inst in cells:
        found = SPARE.match(inst.getName())
        if found and in_use(inst):
            used += 1
        elif found:
            clusters.setdefault(found[1], []).append(inst)
    if not clusters:
        fail("no spare cells")
        return

    spare_area = sum(area(inst) for members in clusters.values() for inst in members)
    share = spare_area / sum(area(inst) for inst in cells)

    # a cluster must be able to build one flop and eight gates
    centres = {}
    for cluster, members in sorted(clusters.items()):
        flops = sum(1 for inst in members if inst.getMaster().findMTerm("CLK"))
        gates = sum(1 for inst in members if inst.getMaster().getType() == "CORE" and not inst.getMaster().findMTerm("CLK"))
        if flops < 1 or gates < SPARE_GATES:
            fail(f"spare cluster {cluster} holds {flops} flops and {gates} gates, 1 and {SPARE_GATES} needed")
        x0, y0, x1, y1 = zip(*(corners(inst.getBBox()) for inst in members))
        centres[cluster] = centre((min(x0), min(y0), max(x1), max(y1)))

    farthest = (0.0, None, None)
    beyond = 0
    for inst in logic:
        if SPARE.match(inst.getName()):
            continue
        x, y = centre(corners(inst.getBBox()))
        distance, cluster = min((abs(x - cx) + abs(y - cy), cluster) for cluster, (cx, cy) in centres.items())
        distance /= scale
        if distance > SPARE_REACH:
            beyond += 1
        if distance > farthest[0]:
            farthest = (distance, inst.getName(), cluster)

    distance, name, cluster = farthest
    print(f"spares: {len(clusters)} clusters, {spare_area / scale ** 2:.1f} um2 or {100 * share:.2f}% of the "
          f"standard-cell area (at least {100 * SPARE_SHARE:.0f}%), farthest cell {name} at {distance:.1f} um "
          f"from cluster {cluster} (at most {SPARE_REACH:.0f} um), {used} spare cells in use")
    if share < SPARE_SHARE:
        fail(f"spare area {100 * share:.2f}% of the standard-cell area is below {100 * SPARE_SHARE:.0f}%")
    if beyond:
        fail(f"{beyond} cells lie more than {SPARE_REACH:.0f} um from every spare cluster, the farthest {name} "
             f"at {distance:.1f} um")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--floorplan", required=True)
    args = parser.parse_args()

    tech, design = open_design(args.odb)
    block = design.getBlock()
    keepout = keepout_box(block, args.floorplan)
    target = float(setting(args.floorplan, "PDU_UTILIZATION"))

    # cells as the floorplan counts them, and the logic cells among them
    macros = []
    cells = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macros.append(inst)
        elif not FILL.match(master.getName()):
            cells.append(inst)
    logic = [inst for inst in cells if inst.getMaster().getType() not in PHYSICAL_TYPES]

    check_utilization(cells, macros, block, keepout, target)
    check_keepout(block, keepout)
    check_slvt(logic)
    check_spares(cells, logic, block)

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"layout check {'failed' if failures else 'passed'}: {len(failures)} findings")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
