import argparse
import re
import sys

import odb

# the requirements allow each stepping change at most 30 gates
GATE_LIMIT = 30
SPARE = re.compile(r"^spare_\d+_\d+_")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
SIGN = "preferred zero sign"
MILLICODE = "divide to millicode"

failures = []


def fail(message):
    failures.append(message)


def read(path):
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None:
        sys.exit(f"FAIL can't read {path}")
    return db.getChip().getBlock()


def plain(name):
    return name.replace("\\", "")


def is_flop(inst):
    return inst.getMaster().findMTerm("CLK") is not None


def is_tie(inst):
    return inst.getMaster().getName().startswith("TIE")


# a spare is in use when it drives a load or one of its inputs left its
# cluster's tie net. the clock pin doesn't count, since every spare flop
# hangs on the tree from the start.
def in_use(inst):
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or iterm.getMTerm().getSigType() in ("POWER", "GROUND"):
            continue
        if iterm.isOutputSignal() and any(load.isInputSignal() for load in net.getITerms()):
            return True
        if iterm.isInputSignal() and iterm.getMTerm().getName() != "CLK" and not SPARE.match(net.getName()):
            return True
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="revision A's final database")
    parser.add_argument("--respin", required=True, help="revision B's final database")
    args = parser.parse_args()

    base = read(args.base)
    respin = read(args.respin)

    # the spares of the base layout, by name and by master and place, since
    # the ECO renames each flop that it uses after its register
    base_names = {inst.getName() for inst in base.getInsts()}
    base_spares = {}
    by_place = {}
    for inst in base.getInsts():
        if SPARE.match(inst.getName()) and not is_tie(inst):
            base_spares[inst.getName()] = inst
            by_place[(inst.getMaster().getName(), *inst.getLocation())] = inst.getName()
            if in_use(inst):
                fail(f"the base layout already uses spare {inst.getName()}")
    if not base_spares:
        fail(f"no spare cells in {args.base}")

    # every cell of the respin is a cell of the base or a spare of it
    spare_of = {}
    for inst in respin.getInsts():
        name = inst.getName()
        if name in base_spares:
            spare_of[name] = name
        elif name not in base_names:
            place = (inst.getMaster().getName(), *inst.getLocation())
            if place in by_place:
                spare_of[name] = by_place[place]
            elif not PHYSICAL.match(inst.getMaster().getName()):
                fail(f"{plain(name)} ({inst.getMaster().getName()}) is neither in the base layout nor a spare of it")

    used = {name: respin.findInst(name) for name in spare_of if in_use(respin.findInst(name))}
    if not used:
        fail("the respin connects no spare cell")

    # spares joined by a net belong to one change. the millicode change holds
    # the new flops, the sign change has none.
    parent = {name: name for name in used}

    def root(name):
        while parent[name] != name:
            parent[name] = parent[parent[name]]
            name = parent[name]
        return name

    for name, inst in used.items():
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or not iterm.isOutputSignal():
                continue
            for load in net.getITerms():
                other = load.getInst().getName()
                if other in used and load.isInputSignal():
                    parent[root(other)] = root(name)

    groups = {}
    for name in used:
        groups.setdefault(root(name), []).append(name)
    changes = {SIGN: [], MILLICODE: []}
    for members in groups.values():
        change = MILLICODE if any(is_flop(used[name]) for name in members) else SIGN
        changes[change].extend(members)

    for change in (SIGN, MILLICODE):
        members = sorted(changes[change])
        gates = [name for name in members if not is_flop(used[name])]
        flops = [name for name in members if is_flop(used[name])]
        masters = {}
        for name in gates:
            master = re.sub(r"_ASAP7_75t_[A-Z]+$", "", used[name].getMaster().getName())
            masters[master] = masters.get(master, 0) + 1
        listing = ", ".join(f"{count} {master}" for master, count in sorted(masters.items()))
        print(f"{change}: {len(gates)} spare gates ({listing or 'none'}) and {len(flops)} spare flops, "
              f"at most {GATE_LIMIT} gates")
        for name in flops:
            renamed = "" if spare_of[name] == name else f", was {spare_of[name]}"
            print(f"  flop {plain(name)}{renamed}")
        if not gates:
            fail(f"{change}: no spare gate found")
        if len(gates) > GATE_LIMIT:
            fail(f"{change}: {len(gates)} spare gates, above {GATE_LIMIT}")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"respin budget check {'failed' if failures else 'passed'}: {len(used)} spare cells in use, "
          f"{len(failures)} findings")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
