# makes the bad inputs of check-layout-bad and clock-arrival-bad at run time:
# each case edits the final database once and writes the copy into the build
# folder
import argparse
import pathlib
import re
import sys

import odb

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "scripts"))
from check_layout import keepout_box, open_design


# the flow marks the spares and their tie nets dont_touch, which forbids
# deleting them
def spares(block):
    for net in block.getNets():
        if net.getName().startswith("spare_"):
            net.setDoNotTouch(False)
    clusters = {}
    for inst in block.getInsts():
        found = re.match(r"spare_(\d+)_(\d+)_", inst.getName())
        if found:
            inst.setDoNotTouch(False)
            clusters.setdefault(found[1], []).append((int(found[2]), inst))
    return clusters


def utilization(block, keepout):
    # a core 20% lower puts the cells above the limit
    core = block.getCoreArea()
    block.setCoreArea(odb.Rect(core.xMin(), core.yMin(), core.xMax(), core.yMin() + core.dy() * 4 // 5))


def keepout_cell(block, keepout):
    inst = next(inst for inst in block.getInsts()
                if inst.getMaster().getName().startswith("BUFx2_") and not inst.getName().startswith("spare_"))
    inst.setLocation(keepout.xCenter(), keepout.yCenter())
    print(f"moved {inst.getName()} into the keep-out")


def keepout_wire(block, keepout):
    tech = block.getTech()
    net = odb.dbNet_create(block, "bad_keepout_wire")
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    encoder.newPath(tech.findLayer("M2"), "ROUTED")
    encoder.addPoint(keepout.xMin() - 1000, keepout.yCenter())
    encoder.addPoint(keepout.xCenter(), keepout.yCenter())
    encoder.addTechVia(tech.findVia("VIA23"))
    encoder.addPoint(keepout.xCenter(), keepout.yMax() + 1000)
    encoder.end()


def keepout_supply(block, keepout):
    swire = block.findNet("VDD").getSWires()[0]
    y = keepout.yCenter()
    odb.dbSBox_create(swire, block.getTech().findLayer("M3"), keepout.xMin() - 500, y - 50, keepout.xMax() + 500, y + 50,
                      "STRIPE")


def slvt(block, keepout):
    db = block.getDb()
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if name.endswith("_ASAP7_75t_R"):
            inst.swapMaster(db.findMaster(name[:-1] + "SL"))


def spare_area(block, keepout):
    # one set of six is left in every cluster, which keeps each cluster whole
    for members in spares(block).values():
        for set_index, inst in members:
            if set_index:
                odb.dbInst_destroy(inst)


def spare_cluster(block, keepout):
    cluster, members = min(spares(block).items())
    for set_index, inst in members:
        if inst.getMaster().findMTerm("CLK"):
            odb.dbInst_destroy(inst)
    print(f"removed the flops of spare cluster {cluster}")


def spare_coverage(block, keepout):
    # the clusters of the east strip move 60 um west, so its east edge is
    # left uncovered
    scale = block.getDbUnitsPerMicron()
    east = block.getCoreArea().xMax() - 50 * scale
    for cluster, members in spares(block).items():
        if min(inst.getBBox().xMin() for _, inst in members) > east:
            for _, inst in members:
                x, y = inst.getLocation()
                inst.setLocation(x - 60 * scale, y)
            print(f"moved spare cluster {cluster} west")


def clock(block, keepout):
    db = block.getDb()
    buffer = db.findMaster("BUFx2_ASAP7_75t_L")

    # six buffers in front of one issue register. the extraction stays the
    # unchanged one, so the new nets carry pin loads only.
    register = next(inst for inst in block.getInsts() if inst.getName().startswith("u_issue.port_opcode"))
    pin = register.findITerm("CLK")
    net = pin.getNet()
    pin.disconnect()
    x, y = register.getLocation()
    for index in range(6):
        stage = odb.dbInst_create(block, buffer, f"bad_clock_delay_{index}")
        stage.setLocation(x, y)
        stage.setPlacementStatus("PLACED")
        stage.findITerm("A").connect(net)
        net = odb.dbNet_create(block, f"bad_clock_delay_{index}")
        stage.findITerm("Y").connect(net)
    pin.connect(net)
    print(f"delayed the clock of {register.getName()}")

    # one macro clock pin straight on the clock port, ahead of the whole tree
    macro = block.findInst("u_rf.b_r_l.u_macro")
    macro.findITerm("wclk").connect(block.findBTerm("clk").getNet())
    print("moved u_rf.b_r_l.u_macro/wclk to the clock port")


CASES = {case.__name__: case for case in (utilization, keepout_cell, keepout_wire, keepout_supply, slvt, spare_area,
                                          spare_cluster, spare_coverage, clock)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--case", required=True, choices=sorted(CASES))
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    tech, design = open_design(args.odb)
    block = design.getBlock()
    CASES[args.case](block, keepout_box(block, args.floorplan))
    design.writeDb(args.output)


main()
