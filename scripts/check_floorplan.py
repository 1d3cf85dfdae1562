import argparse
import os
import re
import sys

import odb
import openroad

# the floorplan leaves 20% of the synthesized cell area for scan, the clock
# tree, hold buffers and repair. at placement only part of it is spent, so the
# figure may lie below the target by that share of the free core (about five
# points), and above it by two.
UTILIZATION_ABOVE = 0.02
CHANNEL = 10.0
SIDES = [
    ("west", ["issue_*", "clk", "rst_n"]),
    ("north", ["load_*", "store_*"]),
    ("east", ["complete_*"]),
    ("south", ["csr_*", "scan_*", "service_clk", "service_rst_n"]),
]
KEEPOUT_LAYERS = ["M1", "M2", "M3", "M4"]
TOP_LAYER = 7
CHAINS = {index: "clk" for index in range(7)} | {7: "service_clk"}
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")
FILL = re.compile(r"^(FILLER|DECAP)")

failures = []


def fail(message):
    failures.append(message)


def read_settings(path):
    settings = {}
    for line in open(path):
        found = re.match(r"\s*export\s+(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
        if found:
            settings[found[1]] = found[2]
    return settings


# the database lives as long as its tech and design objects
sessions = []


def load(args):
    tech = openroad.Tech()
    design = openroad.Design(tech)
    sessions.append((tech, design))
    if args.odb:
        design.readDb(args.odb)
    else:
        platform = os.path.expandvars("$FLOW_HOME/platforms/asap7/lef")
        tech.readLef(f"{platform}/asap7_tech_1x_201209.lef")
        for flavour in ("L", "R", "SL"):
            tech.readLef(f"{platform}/asap7sc7p5t_28_{flavour}_1x_220121a.lef")
        tech.readLef(f"{platform}/fakeregfile_128x64.lef")
        design.readDef(args.def_file)
    return design.getBlock()


def overlaps(box, x0, y0, x1, y1):
    return box.xMin() < x1 and x0 < box.xMax() and box.yMin() < y1 and y0 < box.yMax()


def check_utilization(block, keepout, target, growth_share):
    core = block.getCoreArea()
    scale = block.getDbUnitsPerMicron()
    core_area = core.dx() * core.dy() / scale ** 2
    keepout_area = (keepout[2] - keepout[0]) * (keepout[3] - keepout[1]) / scale ** 2
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if FILL.match(master.getName()):
            continue
        used += master.getWidth() * master.getHeight() / scale ** 2
    utilization = used / (core_area - keepout_area)
    low, high = target - growth_share, target + UTILIZATION_ABOVE
    print(f"utilization {utilization:.3f} of the core less the keep-out (target {target:.2f}, "
          f"{low:.3f} to {high:.3f} at placement)")
    if not low <= utilization <= high:
        fail(f"utilization {utilization:.3f} is outside {low:.3f} to {high:.3f}")


def check_keepout(block, keepout):
    inside = [inst.getName() for inst in block.getInsts() if overlaps(inst.getBBox(), *keepout)]
    if inside:
        fail(f"{len(inside)} instances lie in the keep-out, such as {inside[0]}")
    rows = [row.getName() for row in block.getRows() if overlaps(row.getBBox(), *keepout)]
    if rows:
        fail(f"{len(rows)} rows cross the keep-out, such as {rows[0]}")

    def covers(box):
        return box.xMin() <= keepout[0] and box.yMin() <= keepout[1] and box.xMax() >= keepout[2] and box.yMax() >= keepout[3]

    if not any(covers(blockage.getBBox()) for blockage in block.getBlockages()):
        fail("no placement blockage covers the keep-out")
    for layer in KEEPOUT_LAYERS:
        boxes = [obstruction.getBBox() for obstruction in block.getObstructions()
                 if obstruction.getBBox().getTechLayer() and obstruction.getBBox().getTechLayer().getName() == layer]
        if not any(covers(box) for box in boxes):
            fail(f"the keep-out has no {layer} obstruction over its whole area")

    shapes = {}
    for net in block.getNets():
        for wire in net.getSWires():
            for box in wire.getWires():
                if not overlaps(box, *keepout):
                    continue
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    layer = via.getBottomLayer()
                else:
                    layer = box.getTechLayer()
                if layer.getRoutingLevel() and layer.getRoutingLevel() <= len(KEEPOUT_LAYERS):
                    shapes[layer.getName()] = shapes.get(layer.getName(), 0) + 1
    for layer, count in sorted(shapes.items()):
        fail(f"{count} supply shapes on {layer} or its vias lie in the keep-out")


def pin_side(bterm, die):
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            if box.xMin() <= die.xMin():
                return "west"
            if box.xMax() >= die.xMax():
                return "east"
            if box.yMin() <= die.yMin():
                return "south"
            if box.yMax() >= die.yMax():
                return "north"
    return None


def check_pins(block):
    die = block.getDieArea()
    counts = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        expected = next((side for side, patterns in SIDES
                         if any(re.fullmatch(pattern.replace("*", ".*"), name) for pattern in patterns)), None)
        if expected is None:
            fail(f"port {name} belongs to no interface")
            continue
        side = pin_side(bterm, die)
        if side != expected:
            fail(f"port {name} is on the {side or 'no'} edge, {expected} expected")
        counts[expected] = counts.get(expected, 0) + 1
    print("pins by edge: " + ", ".join(f"{side} {count}" for side, count in sorted(counts.items())))


def check_macros(block, keepout):
    core = block.getCoreArea()
    scale = block.getDbUnitsPerMicron()
    pairs = {}
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        name = inst.getName()
        found = re.fullmatch(r"u_rf\.([scab])_([rl])_([hl])\.u_macro", name)
        if not found:
            fail(f"macro {name} has no register file name")
            continue
        port, bank, half = found.groups()
        box = inst.getBBox()
        orientation = inst.getOrient()
        expected = "MY" if half == "h" else "R0"
        if orientation != expected:
            fail(f"macro {name} is {orientation}, {expected} expected")
        if bank == "r" and box.yMin() != core.yMin():
            fail(f"macro {name} is not flush with the south core edge")
        if bank == "l" and box.yMax() != core.yMax():
            fail(f"macro {name} is not flush with the north core edge")
        if port in "sc" and box.xMax() > keepout[0]:
            fail(f"macro {name} of column {port.upper()} is not west of the keep-out")
        if port in "ab" and box.xMin() < keepout[2]:
            fail(f"macro {name} of column {port.upper()} is not east of the keep-out")
        pairs.setdefault((port, bank), {})[half] = box
    if len(pairs) != 8 or any(len(pair) != 2 for pair in pairs.values()):
        fail(f"{sum(len(pair) for pair in pairs.values())} register file macros in {len(pairs)} pairs, 16 in 8 expected")
        return
    for (port, bank), pair in sorted(pairs.items()):
        channel = (pair["l"].xMin() - pair["h"].xMax()) / scale
        if abs(channel - CHANNEL) > 0.001:
            fail(f"pair {port}_{bank} has a channel of {channel:.3f} um, {CHANNEL} expected")
    west_to_east = [port for _, port in sorted((pair["h"].xMin(), port) for (port, bank), pair in pairs.items() if bank == "r")]
    if west_to_east != ["s", "c", "a", "b"]:
        fail(f"columns run {' '.join(west_to_east).upper()} from west to east, S C A B expected")


def check_layers(block, settings):
    tech = block.getTech()
    for key in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "IO_PLACER_H", "IO_PLACER_V"):
        layer = tech.findLayer(settings.get(key, ""))
        if layer is None or not 1 <= layer.getRoutingLevel() <= TOP_LAYER:
            fail(f"{key} = {settings.get(key)} is not one of M1 to M{TOP_LAYER}")
    high = set()
    for net in block.getNets():
        for wire in net.getSWires():
            for box in wire.getWires():
                if not box.isVia() and box.getTechLayer().getRoutingLevel() > TOP_LAYER:
                    high.add(net.getName())
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer().getRoutingLevel() > TOP_LAYER:
                    high.add(bterm.getName())
    if high:
        fail(f"shapes above M{TOP_LAYER} on {', '.join(sorted(high)[:5])}")


def chain_successor(net, seen):
    """the next scan input or scan_out port on a net, through buffers and inverters"""
    found = []
    waiting = [net]
    while waiting:
        net = waiting.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        found += [("port", bterm) for bterm in net.getBTerms() if bterm.getName().startswith("scan_out")]
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SI":
                found.append(("flop", inst))
            elif PASS_THROUGH.match(inst.getMaster().getName()):
                waiting += [other.getNet() for other in inst.getITerms() if other.isOutputSignal()]
    return found


def source_port(net):
    """the input port that drives a net through buffers"""
    for _ in range(32):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or not drivers[0].getInst().getMaster().getName().startswith("BUF"):
            return None
        net = drivers[0].getInst().findITerm("A").getNet()
    return None


def is_spare(inst):
    # a spare flop drives nothing until an ECO joins it, so it stays off the
    # chains and keeps its scan enable tied
    output = inst.findITerm("QN").getNet()
    return output is None or len(output.getITerms()) + len(output.getBTerms()) == 1


def check_scan(block):
    flops = {}
    off_enable = []
    spares = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not master.findMTerm("CLK"):
            continue
        if not (master.findMTerm("SI") and master.findMTerm("SE")):
            fail(f"register {inst.getName()} ({master.getName()}) is not a scan flop")
            continue
        if is_spare(inst):
            spares.append(inst.getName())
            continue
        if source_port(inst.findITerm("SE").getNet()) != "scan_enable":
            off_enable.append(inst.getName())
        flops[inst.getName()] = inst

    if off_enable:
        fail(f"{len(off_enable)} scan flops have SE off scan_enable, such as {off_enable[0]}")

    chained = set()
    for index, clock in CHAINS.items():
        bterm = block.findBTerm(f"scan_in[{index}]")
        if bterm is None:
            fail(f"no port scan_in[{index}]")
            continue
        net, length, seen = bterm.getNet(), 0, set()
        while True:
            found = chain_successor(net, seen)
            if len(found) != 1:
                fail(f"chain {index} branches or breaks after {length} flops")
                break
            kind, item = found[0]
            if kind == "port":
                if item.getName() != f"scan_out[{index}]":
                    fail(f"chain {index} ends on {item.getName()}")
                break
            if item.getName() in chained:
                fail(f"chain {index} loops at {item.getName()}")
                break
            chained.add(item.getName())
            length += 1
            flop_clock = item.findITerm("CLK").getNet()
            if flop_clock is None or flop_clock.getName() != clock:
                fail(f"chain {index} holds {item.getName()}, which is not clocked by {clock}")
            net = item.findITerm("QN").getNet()
        print(f"scan chain {index} on {clock}: {length} flops")
    unchained = set(flops) - chained
    if unchained:
        fail(f"{len(unchained)} scan flops are on no chain, such as {sorted(unchained)[0]}")
    print(f"{len(flops)} scan flops, {len(chained)} on chains, and {len(spares)} spare flops that drive nothing")


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb")
    source.add_argument("--def", dest="def_file")
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--config", action="append", required=True)
    args = parser.parse_args()

    settings = {}
    for path in args.config + [args.floorplan]:
        settings |= read_settings(path)
    block = load(args)
    scale = block.getDbUnitsPerMicron()
    keepout = [round(float(value) * scale) for value in settings["PDU_KEEPOUT"].split()]

    check_utilization(block, keepout, float(settings["PDU_UTILIZATION"]), float(settings["PDU_GROWTH_SHARE"]))
    check_keepout(block, keepout)
    check_pins(block)
    check_macros(block, keepout)
    check_layers(block, settings)
    check_scan(block)

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"floorplan check {'failed' if failures else 'passed'}: {len(failures)} findings")
    sys.exit(1 if failures else 0)


main()
