import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db

ROUTING = re.compile(r"^(M[1-9]|V[1-9])$")


def fail(message):
    print(f"FAIL {message}")
    fail.count += 1


fail.count = 0


def routing_layers(lyp):
    # layer numbers of M1 to M9 and V1 to V8, by name in the kit's layer properties
    numbers = set()
    for entry in ElementTree.parse(lyp).getroot().iter("properties"):
        name = entry.findtext("name") or ""
        fields = name.split()
        source = entry.findtext("source") or ""
        if len(fields) >= 4 and ROUTING.match(fields[3]):
            numbers.add(int(source.split("/")[0]))
    if not numbers:
        sys.exit(f"FAIL no metal or via layer named in {lyp}")
    return numbers


def base_layers(layout, routing):
    return {info.layer * 1000 + info.datatype: index
            for index, info in zip(layout.layer_indexes(), layout.layer_infos())
            if info.layer not in routing}


def own_shapes(layout, cell, index):
    region = db.Region()
    region.insert(cell.shapes(index))
    return region


def has_base(layout, cell, layers):
    return any(not cell.bbox(index).empty() for index in layers.values())


def placements(layout, cell, layers):
    found = Counter()
    for instance in cell.each_inst():
        child = layout.cell(instance.cell_index)
        if has_base(layout, child, layers):
            for member in instance.cell_inst.each_trans():
                found[(child.name, str(member))] += 1
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lyp", required=True)
    parser.add_argument("first")
    parser.add_argument("second")
    args = parser.parse_args()

    routing = routing_layers(args.lyp)
    layouts = []
    for path in (args.first, args.second):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    first, second = layouts
    first_layers = base_layers(first, routing)
    second_layers = base_layers(second, routing)
    if not first_layers:
        sys.exit("FAIL the first layout has no base layer")
    for key in sorted(set(first_layers) ^ set(second_layers)):
        fail(f"base layer {key // 1000}/{key % 1000} is in one layout only")

    # every cell with base-layer shapes, the top cell aside, must be equal
    first_top = first.top_cell()
    second_top = second.top_cell()
    if first_top.name != second_top.name:
        fail(f"top cells {first_top.name} and {second_top.name}")
    compared = 0
    for cell in first.each_cell():
        if cell.cell_index() == first_top.cell_index() or not has_base(first, cell, first_layers):
            continue
        other = second.cell_by_name(cell.name)
        if other is None:
            fail(f"cell {cell.name} is missing from the second layout")
            continue
        for key, index in first_layers.items():
            if key in second_layers:
                difference = own_shapes(first, cell, index) ^ own_shapes(second, second.cell(other), second_layers[key])
                if not difference.is_empty():
                    fail(f"cell {cell.name} differs on layer {key // 1000}/{key % 1000}")
        compared += 1
    for cell in second.each_cell():
        if cell.cell_index() != second_top.cell_index() and has_base(second, cell, second_layers) \
                and first.cell_by_name(cell.name) is None:
            fail(f"cell {cell.name} is new in the second layout")

    # the top's own base-layer shapes and the placements of such cells
    for key, index in first_layers.items():
        if key in second_layers:
            difference = own_shapes(first, first_top, index) ^ own_shapes(second, second_top, second_layers[key])
            if not difference.is_empty():
                fail(f"top cell differs on layer {key // 1000}/{key % 1000}: {difference.count()} shapes")
    first_placed = placements(first, first_top, first_layers)
    second_placed = placements(second, second_top, second_layers)
    for placement in sorted((first_placed - second_placed) + (second_placed - first_placed))[:20]:
        fail(f"placement of {placement[0]} at {placement[1]} is in one layout only")
    print(f"gds comparison: {len(first_layers)} base layers, {compared} cells, "
          f"{sum(first_placed.values())} placements, metal and via layers {sorted(routing)} left out")
    if fail.count:
        print(f"FAIL {fail.count} differences below M1")
        sys.exit(1)
    print("PASS the layouts differ only in metal and via layers")


if __name__ == "__main__":
    main()
