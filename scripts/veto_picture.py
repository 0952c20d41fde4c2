# Picture of the changed region

import os
import sys

import klayout.db as db
import klayout.lay as lay

def_path, shapes_path, png_path = sys.argv[1:4]
width = int(sys.argv[4]) if len(sys.argv) > 4 else 1400
pdk = os.environ["PDK_ROOT"] + "/ihp-sg13g2"
platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"

# Read the chip from its DEF, as the full picture does
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = [
    platform + "/lef/sg13g2_tech.lef",
    platform + "/lef/sg13g2_stdcell.lef",
    pdk + "/libs.ref/sg13g2_io/lef/sg13g2_io.lef",
    platform + "/lef/bondpad_70x70.lef",
] + [
    pdk + "/libs.ref/sg13g2_sram/lef/" + name + ".lef"
    for name in ("RM_IHPSG13_1P_256x16_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist",
                 "RM_IHPSG13_1P_256x64_c2_bm_bist")
]
options.lefdef_config.macro_resolution_mode = 1
print("veto_picture: reading " + def_path)
layout = db.Layout()
layout.read(def_path, options)
top = layout.top_cell()

# Overlay the changed wires and the cells they reach on layers of their own
wires = layout.layer(db.LayerInfo(1000, 0, "changed wires"))
cells = layout.layer(db.LayerInfo(1001, 0, "cells on changed nets"))
spares = layout.layer(db.LayerInfo(1002, 0, "spare cells used"))
region = db.DBox()
with open(shapes_path) as file:
    for line in file:
        kind, *values = line.split()
        box = db.DBox(*[float(value) for value in values])
        top.shapes({"wire": wires, "cell": cells, "spare": spares}[kind]).insert(box)
        if kind == "spare":
            region += box

# Render the cell outlines faintly and the overlay on top, over the used clusters
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = layout.top_cell()
view.load_layer_props(platform + "/sg13g2.lyp")
for layer in view.each_layer():
    layer.visible = layer.source_layer == 189
    layer.frame_color = 0xc0c0c0
    layer.fill_color = 0xf0f0f0
for layer_index, colour, dither in ((cells, 0x909090, 1), (spares, 0xe000e0, 0), (wires, 0x0050ff, 0)):
    properties = lay.LayerPropertiesNode()
    properties.source_layer_index = layer_index
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = dither
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
region = region.enlarged(40.0, 40.0)
view.zoom_box(region)
height = int(width * region.height() / region.width())
view.save_image(png_path, width, height)
print("veto_picture: wrote %s (%d x %d)" % (png_path, width, height))
