import argparse
import json
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("boxes", help="class boxes from scripts/unit_map.py")
parser.add_argument("png")
parser.add_argument("--scale", type=float, default=6.5, help="pixels per um")
args = parser.parse_args()

data = json.load(open(args.boxes))
per_micron = data["dbu"]
layout = db.Layout()
layout.dbu = 1.0 / per_micron
top = layout.create_cell("pdu_units")
die = db.Box(*data["die"])
colours = []


def layer(number, colour):
    index = layout.layer(number, 0)
    colours.append((index, colour))
    return index


# scalable sans font of the viewer
labels = layout.layer(100, 0)


def text(string, x, y, height, centred=False):
    label = db.Text(string, db.Trans(db.Point(int(x * per_micron), int(y * per_micron))), int(height * per_micron), 2)
    if centred:
        label.halign = db.HAlign.HAlignCenter
    top.shapes(labels).insert(label)


# cells by class, with the legend right of the die
legend_x = die.right / per_micron + 8
for number, group in enumerate(data["classes"]):
    if not group["boxes"]:
        sys.exit(f"{group['name']}: no box to draw")
    shapes = top.shapes(layer(number + 1, int(group["colour"][1:], 16)))
    for box in group["boxes"]:
        shapes.insert(db.Box(*box))
    y = die.top / per_micron - 4 - number * 6.2
    shapes.insert(db.DBox(legend_x, y, legend_x + 4, y + 4).to_itype(layout.dbu))
    text(group["name"], legend_x + 6, y + 0.6, 2.8)

# die outline and plan regions
corners = [die.p1, db.Point(die.left, die.top), die.p2, db.Point(die.right, die.bottom), die.p1]
top.shapes(layer(101, 0x000000)).insert(db.Path(corners, int(0.3 * per_micron)))
lines = top.shapes(layer(102, 0x404040))
regions = data["regions"]
for number, (name, west) in enumerate(regions):
    east = regions[number + 1][1] if number + 1 < len(regions) else die.right
    if number > 0:
        lines.insert(db.Box(west - int(0.15 * per_micron), die.bottom, west + int(0.15 * per_micron),
                            die.top + int(6 * per_micron)))
    text(name, (west + east) / 2 / per_micron, die.top / per_micron + 2, 2.8, centred=True)

# the viewer marks each text origin in the layer colour, so the label layer
# takes the background colour and the text its own
colours.append((labels, 0xffffff))
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
view.set_config("apply-text-trans", "true")
view.show_layout(layout, False)
view.clear_layers()
for index, colour in colours:
    info = layout.get_info(index)
    properties = lay.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.frame_color = colour
    properties.fill_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

# labels have no extent in the layout, so the legend's width is set here
extent = top.dbbox().enlarged(2.0, 2.0)
extent.right = legend_x + 72
extent.top = die.top / per_micron + 8
view.zoom_box(extent)
view.save_image(args.png, int(extent.width() * args.scale), int(extent.height() * args.scale))
print(f"unit map of {len(data['classes'])} classes written to {args.png}")
