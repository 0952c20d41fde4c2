# Base and top layers changed in a sealed GDS

import sys

import klayout.db as db

ACTIV = (1, 0)
METAL2 = (10, 0)
TOP_METAL1 = (126, 0)

if len(sys.argv) not in (3, 4):
    sys.exit("usage: make_bad_gds_layers.py GOOD_GDS BAD_GDS [METAL_ONLY_GDS]")
good, bad = sys.argv[1], sys.argv[2]
metal_only = sys.argv[3] if len(sys.argv) == 4 else None

print(f"make_bad_gds_layers: reading {good}", flush=True)
layout = db.Layout()
layout.read(good)
top = layout.top_cell()
dbu = layout.dbu

# Move one Metal2 shape of the top cell by 0.2 um
metal2 = top.shapes(layout.layer(*METAL2))
if metal2.is_empty():
    sys.exit(f"make_bad_gds_layers: {top.name} has no Metal2 shape of its own")
shape = next(iter(metal2.each()))
print(f"make_bad_gds_layers: moving Metal2 {shape} up by 0.2 um", flush=True)
shape.transform(db.Trans(0, round(0.2 / dbu)))
if metal_only:
    layout.write(metal_only)
    print(f"make_bad_gds_layers: {metal_only} with the Metal2 change alone", flush=True)

# Add a 2 um square on Activ and on TopMetal1 near the middle of the chip
middle = top.bbox().center()
for number, offset in ((ACTIV, 0.0), (TOP_METAL1, 10.0)):
    corner = db.DPoint(middle.x * dbu + offset, middle.y * dbu)
    box = db.DBox(corner, corner + db.DVector(2.0, 2.0))
    top.shapes(layout.layer(*number)).insert(box)
    print(f"make_bad_gds_layers: {box} on {number[0]}/{number[1]} in {top.name}", flush=True)
layout.write(bad)
print(f"make_bad_gds_layers: {bad} with the Metal2, Activ and TopMetal1 changes", flush=True)
