# Wire shapes of the changed nets

import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from wire_shapes import wire_shapes  # noqa: E402

database_path, nets_path, output_path = sys.argv[1:4]
database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
with open(nets_path) as file:
    names = file.read().split()

# Write one box a line in microns, with the cells the nets reach
count = 0
with open(output_path, "w") as file:
    for name in names:
        net = block.findNet(name)
        if net is None or net.getWire() is None:
            continue
        for layer, x0, y0, x1, y1 in wire_shapes(net.getWire()):
            file.write(f"wire {x0 / dbu} {y0 / dbu} {x1 / dbu} {y1 / dbu}\n")
            count += 1
        for iterm in net.getITerms():
            inst = iterm.getInst()
            box = inst.getBBox()
            kind = "spare" if inst.getName().startswith("spare_") else "cell"
            file.write(f"{kind} {box.xMin() / dbu} {box.yMin() / dbu} {box.xMax() / dbu} {box.yMax() / dbu}\n")
print(f"veto_shapes: {count} wire shapes of {len(names)} nets")
