# Layout picture of the parity ECO's region

import os
import sys

import klayout.db as db
import klayout.lay as lay

def_path, cells_path, png_path = sys.argv[1:4]
width = int(sys.argv[4]) if len(sys.argv) > 4 else 1200

pdk = os.environ["PDK_ROOT"] + "/ihp-sg13g2"
platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"

# Read the cell abstracts and the DEF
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
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "200/0"
print("eco_picture: reading " + def_path)
layout = db.Layout()
layout.read(def_path, options)
top = layout.top_cell()

# Mark the new cells, fill left out, on a layer of their own
marker = layout.layer(255, 0)
count = 0
xs, ys = [], []
for line in open(cells_path):
    name, master, x0, y0, x1, y1 = line.split()
    if master.startswith("sg13g2_fill"):
        continue
    box = db.DBox(float(x0), float(y0), float(x1), float(y1))
    top.shapes(marker).insert(box)
    xs += [box.left, box.right]
    ys += [box.bottom, box.top]
    count += 1
if count == 0:
    sys.exit("eco_picture: no new cells in " + cells_path)
print("eco_picture: %d new cells marked" % count)

# Render the region around them
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = layout.top_cell()
# Show the cell outlines in grey and the new cells in red
outline = lay.LayerPropertiesNode()
outline.source = "200/0@1"
outline.frame_color = 0x909090
outline.fill_color = 0xe8e8e8
outline.dither_pattern = 0
view.insert_layer(view.end_layers(), outline)
mark = lay.LayerPropertiesNode()
mark.source = "255/0@1"
mark.fill_color = 0xff0000
mark.frame_color = 0xff0000
mark.dither_pattern = 0
view.insert_layer(view.end_layers(), mark)
view.max_hier()
margin = 40.0
region = db.DBox(min(xs) - margin, min(ys) - margin, max(xs) + margin, max(ys) + margin)
view.zoom_box(region)
height = max(200, int(width * region.height() / region.width()))
view.save_image(png_path, width, height)
print("eco_picture: wrote %s (%d x %d) of %.0f x %.0f um" % (png_path, width, height, region.width(), region.height()))
