# Spare output access

import os
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["ODB"])
block = database.getChip().getBlock()
tech = database.getTech()
dbu = block.getDbUnitsPerMicron()
clusters = [int(cluster) for cluster in os.environ["VETO_CLUSTERS"].split()]
# Clearance around a via landing on Metal2: half the landing pad and the Metal2 spacing
clearance = int(0.40 * dbu)
outputs = {"Y", "X", "Q", "Q_N"}

# Output pins of the candidate clusters, by their boxes in chip coordinates
pins = {}
windows = {}
for inst in block.getInsts():
    name = inst.getName()
    if not name.startswith("spare_"):
        continue
    cluster = int(name.split("_")[1])
    if cluster not in clusters:
        continue
    box = inst.getBBox()
    window = windows.setdefault(cluster, [box.xMin(), box.yMin(), box.xMax(), box.yMax()])
    window[0] = min(window[0], box.xMin())
    window[1] = min(window[1], box.yMin())
    window[2] = max(window[2], box.xMax())
    window[3] = max(window[3], box.yMax())
    for iterm in inst.getITerms():
        mterm = iterm.getMTerm()
        if mterm.getName() not in outputs or iterm.getNet() is not None and len(iterm.getNet().getITerms()) > 1:
            continue
        boxes = [iterm.getBBox()]
        pins[(cluster, name, mterm.getName())] = boxes

# Metal2 wires of every signal net near the clusters
margin = int(5 * dbu)
metal2 = tech.findLayer("Metal2")
shapes = {cluster: [] for cluster in windows}
for net in block.getNets():
    wire = net.getWire()
    if wire is None:
        continue
    boxes = [iterm.getInst().getBBox() for iterm in net.getITerms()]
    if not boxes:
        continue
    x0 = min(box.xMin() for box in boxes)
    y0 = min(box.yMin() for box in boxes)
    x1 = max(box.xMax() for box in boxes)
    y1 = max(box.yMax() for box in boxes)
    near = [cluster for cluster, window in windows.items()
            if x1 >= window[0] - margin and x0 <= window[2] + margin and y1 >= window[1] - margin and y0 <= window[3] + margin]
    if not near:
        continue
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            boxes = []
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                if metal2 in (via.getBottomLayer(), via.getTopLayer()):
                    boxes = [(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())]
            elif shape.getTechLayer() == metal2:
                boxes = [(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())]
            for cluster in near:
                for box in boxes:
                    shapes[cluster].append((net.getName(), box))

# Count the landing points of each pin that no other net's Metal2 comes near
pitch = int(0.48 * dbu)
table = []
print(f"spare_access: {len(pins)} open outputs in clusters {' '.join(map(str, clusters))}")
for (cluster, name, pin), boxes in sorted(pins.items()):
    points = 0
    free = 0
    for rect in boxes:
        for x in range(rect.xMin() + pitch // 4, rect.xMax(), pitch // 2):
            for y in range(rect.yMin() + pitch // 4, rect.yMax(), pitch // 2):
                points += 1
                blocked = any(box[0] < x + clearance and x - clearance < box[2] and box[1] < y + clearance and y - clearance < box[3]
                              for _, box in shapes[cluster])
                free += not blocked
    print(f"spare_access: cluster {cluster:2d} {name}/{pin} {free} of {points} landing points free")
    table.append(f"{name} {pin} {free} {points}")
with open(os.environ["OUT"], "w") as file:
    file.write("\n".join(table) + "\n")
print("spare_access: done")
