# makes the bad input of respin-budget-bad at run time: more spare buffers
# ahead of one pin of revision B's final database, as further hold buffers on
# csr_wdata[1] would be, written into the build folder
import argparse
import math
import re
import sys

import odb

SPARE = re.compile(r"^spare_\d+_\d+_")


def plain(name):
    return name.replace("\\", "")


def free_buffer(block, used, point):
    best = None
    for inst in block.getInsts():
        if inst in used or not SPARE.match(inst.getName()) or not inst.getMaster().getName().startswith("BUFx2_"):
            continue
        output = next(iterm for iterm in inst.getITerms() if iterm.isOutputSignal())
        if output.getNet() is not None:
            continue
        x, y = inst.getLocation()
        distance = math.hypot(x - point[0], y - point[1])
        if best is None or distance < best[0]:
            best = (distance, inst)
    if best is None:
        sys.exit("no free spare buffer")
    return best[1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--pin", default="u_csr.data_port[1]/D")
    parser.add_argument("--count", type=int, required=True)
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    inst_name, pin_name = args.pin.rsplit("/", 1)
    # synthesis leaves a cell suffix on register names, the ECO's renamed flops have none
    inst = next((inst for inst in block.getInsts() if plain(inst.getName()).split("$")[0] == inst_name), None)
    if inst is None:
        sys.exit(f"no instance {inst_name}")
    pin = inst.findITerm(pin_name)
    net = pin.getNet()
    if net is None:
        sys.exit(f"{args.pin} is not connected")

    stem = re.sub(r"\W", "_", args.pin)
    used = set()
    for index in range(args.count):
        buffer = free_buffer(block, used, inst.getLocation())
        used.add(buffer)
        buffer.setDoNotTouch(False)
        for iterm in buffer.getITerms():
            if iterm.isInputSignal():
                tie = iterm.getNet()
                tie.setDoNotTouch(False)
                iterm.disconnect()
                net.setDoNotTouch(False)
                iterm.connect(net)
        net = odb.dbNet_create(block, f"respin_bad_{stem}_{index}")
        next(iterm for iterm in buffer.getITerms() if iterm.isOutputSignal()).connect(net)
        print(f"{buffer.getName()} added ahead of {args.pin}")
    inst.setDoNotTouch(False)
    pin.getNet().setDoNotTouch(False)
    pin.disconnect()
    pin.connect(net)
    odb.write_db(db, args.output)


if __name__ == "__main__":
    main()
