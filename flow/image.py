import glob
import os

import pya

platform = os.path.expandvars("$FLOW_HOME/platforms/asap7")
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = ([f"{platform}/lef/asap7_tech_1x_201209.lef"]
                    + sorted(glob.glob(f"{platform}/lef/asap7sc7p5t_28_*_1x_220121a.lef"))
                    + [f"{platform}/lef/fakeregfile_128x64.lef"])

# cells are drawn from their LEF outlines, which avoids a name box for every
# cell without a layout
lefdef.macro_resolution_mode = 1
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE (200/0)"
lefdef.produce_placement_blockages = True
lefdef.placement_blockage_layer = "BLOCKAGE (201/0)"

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(def_file, options, True)
layout = view.cellview(index).layout()

view.clear_layers()
colours = {200: (0x305090, 0xb0c4e8), 201: (0xc03030, 0xf0a0a0)}
for layer in layout.layer_indexes():
    info = layout.get_info(layer)
    properties = pya.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.frame_color, properties.fill_color = colours.get(info.layer, (0x808080, 0xffffff))
    properties.dither_pattern = 0
    properties.visible = info.layer in colours
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1500, 1000)
