# GDS layers that differ

import argparse
import csv
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict
from pathlib import Path

import klayout.db as db

METAL_ONLY = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "Via1", "Via2", "Via3", "Via4"]
TECH_DIR = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.tech" / "klayout" / "tech"
XOR_LIMIT = 500_000
# More window boxes than this, counted over the placements of the changed cells, leave the
# layer's XOR unwindowed, and then only the flattened-shape limit decides whether it runs
WINDOW_LIMIT = 20_000


def log(message):
    print(f"gds_layers: {message}", flush=True)


class CheckError(Exception):
    pass


# Kit layer names
def kit_layer_names(tech_dir):
    names = {}
    properties = tech_dir / "sg13g2.lyp"
    try:
        root = ElementTree.parse(properties).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError(f"cannot read the kit's layer names from {properties}: {error}")
    for entry in root.iter("properties"):
        name = (entry.findtext("name") or "").strip()
        number = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        if name and number:
            names.setdefault((int(number[1]), int(number[2])), name)
    # The stream map adds the few numbers that the property file leaves out
    stream_map = tech_dir / "sg13g2.map"
    if stream_map.is_file():
        for line in stream_map.read_text().splitlines():
            fields = line.split()
            if line.startswith("#") or len(fields) != 4 or not (fields[2].isdigit() and fields[3].isdigit()):
                continue
            name = fields[1].replace("/", ".") if fields[0] == "NAME" else fields[0]
            names.setdefault((int(fields[2]), int(fields[3])), name)
    if not names:
        raise CheckError(f"{properties} names no layer")
    return names


def mask_name(name):
    return name.split(".")[0]


def gds_number(key):
    return f"{key[0]}/{key[1]}"


# Shape and instance keys
# Shape properties, such as the router's net names, take no part in the comparison.
def shape_key(shape):
    if shape.is_box():
        return shape.box.hash()
    if shape.is_text():
        return -1 - shape.text.hash()
    polygon = shape.polygon
    if polygon is None:
        return hash(str(shape))
    # Rectangles hash alike whether stored as boxes or as polygons
    if polygon.is_box():
        return polygon.bbox().hash()
    return polygon.hash()


def instance_key(names, instance):
    name = names[instance.cell_index]
    if instance.is_complex():
        placement = str(instance.cplx_trans)
    else:
        trans = instance.trans
        placement = (trans.rot, trans.disp.x, trans.disp.y)
    if instance.is_regular_array():
        return (name, placement, instance.na, instance.nb,
                instance.a.x, instance.a.y, instance.b.x, instance.b.y)
    return (name, placement)


# One GDS file
class Side:
    def __init__(self, label, path, top_name):
        self.label = label
        self.path = path
        self.placed = {}
        log(f"reading {label} {path}")
        self.layout = db.Layout()
        try:
            self.layout.read(str(path))
        except RuntimeError as error:
            raise CheckError(f"cannot read {path}: {error}")
        if top_name:
            self.top = self.layout.cell(top_name)
            if self.top is None:
                raise CheckError(f"{path} has no cell {top_name}")
        else:
            tops = self.layout.top_cells()
            if not tops:
                raise CheckError(f"{path} has no top cell")
            if len(tops) > 1:
                names = ", ".join(cell.name for cell in tops)
                raise CheckError(f"{path} has {len(tops)} top cells ({names}); name one with --top")
            self.top = tops[0]
        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.layers[(info.layer, info.datatype)] = index
        self.survey()

    def survey(self):
        layout = self.layout
        top_index = self.top.cell_index()
        self.indexes = [top_index] + list(self.top.called_cells())
        # Own shapes of each cell per layer
        self.own = {}
        for index in self.indexes:
            cell = layout.cell(index)
            counts = {}
            for key, layer in self.layers.items():
                shapes = cell.shapes(layer)
                if not shapes.is_empty():
                    counts[key] = shapes.size()
            self.own[index] = counts
        # Instance lists, and the placements of each cell in the top
        self.names = {cell.cell_index(): cell.name for cell in layout.each_cell()}
        by_name = {name: index for index, name in self.names.items()}
        self.instances = {}
        self.placements = Counter({top_index: 1})
        for index in layout.each_cell_top_down():
            if index not in self.own:
                continue
            keys = Counter(instance_key(self.names, instance) for instance in layout.cell(index).each_inst())
            self.instances[index] = keys
            for key, count in keys.items():
                child = by_name[key[0]]
                size = key[2] * key[3] if len(key) > 2 else 1
                self.placements[child] += self.placements[index] * count * size
        # Layers under each cell
        self.subtree = {}
        for index in layout.each_cell_bottom_up():
            if index in self.own:
                layers = set(self.own[index])
                for child in layout.cell(index).each_child_cell():
                    layers |= self.subtree[child]
                self.subtree[index] = layers
        self.flat = Counter()
        for index, counts in self.own.items():
            for key, count in counts.items():
                self.flat[key] += self.placements[index] * count
        self.by_name = {self.names[index]: index for index in self.indexes}
        shapes = sum(sum(counts.values()) for counts in self.own.values())
        log(f"{self.label}: top cell {self.top.name}, {len(self.indexes)} cells, {len(self.flat)} layers, "
            f"{shapes} shapes and {sum(sum(keys.values()) for keys in self.instances.values())} instances in cell definitions")

    def placements_in_top(self, index):
        if index not in self.placed:
            if index == self.top.cell_index():
                self.placed[index] = [db.ICplxTrans()]
            else:
                iterator = db.RecursiveInstanceIterator(self.layout, self.top)
                iterator.targets = [index]
                self.placed[index] = [item.trans() * item.inst_trans() for item in iterator.each()
                                      if item.inst_cell().cell_index() == index]
        return self.placed[index]


# Per-layer result
class Layer:
    def __init__(self, key, name):
        self.key = key
        self.name = name
        # Shapes and instances taken out and put in, counted in the cell definitions, once
        # however often their cell is placed
        self.removed = 0
        self.added = 0
        # Lists of boxes where the layer changed, in the coordinates of their cell, by cell name
        # (None for the top); layers share the lists of the instances that change them all
        self.boxes = defaultdict(list)
        # Set where the changes are too many to window
        self.unwindowed = False
        self.xor_area = None

    @property
    def differs(self):
        return self.removed + self.added > 0

    @property
    def label(self):
        return f"{self.name or 'unnamed'} ({gds_number(self.key)})"


def compare_shapes(layers, name, before, after, before_index, after_index):
    before_cell = before.layout.cell(before_index)
    after_cell = after.layout.cell(after_index)
    for key in set(before.own[before_index]) | set(after.own[after_index]):
        sides = []
        for side, cell in ((before, before_cell), (after, after_cell)):
            shapes = cell.shapes(side.layers[key]) if key in side.layers else None
            sides.append((shapes, [shape_key(shape) for shape in shapes.each()] if shapes is not None else []))
        (before_shapes, before_keys), (after_shapes, after_keys) = sides
        if sorted(before_keys) == sorted(after_keys):
            continue
        before_count = Counter(before_keys)
        after_count = Counter(after_keys)
        removed = before_count - after_count
        added = after_count - before_count
        layer = layers[key]
        layer.removed += sum(removed.values())
        layer.added += sum(added.values())
        if sum(removed.values()) + sum(added.values()) > WINDOW_LIMIT:
            layer.unwindowed = True
            continue
        boxes = []
        for shapes, keys, changed in ((before_shapes, before_keys, removed), (after_shapes, after_keys, added)):
            if not changed:
                continue
            for shape, shape_hash in zip(shapes.each(), keys):
                if changed[shape_hash] > 0:
                    changed[shape_hash] -= 1
                    boxes.append(shape.bbox())
        layer.boxes[name].append(boxes)


def instance_box(side, key):
    child = side.layout.cell(side.by_name[key[0]])
    placement = key[1]
    if isinstance(placement, str):
        trans = db.ICplxTrans.from_s(placement)
    else:
        trans = db.ICplxTrans(db.Trans(placement[0] % 4, placement[0] >= 4, placement[1], placement[2]))
    box = trans * child.bbox()
    if len(key) > 2:
        na, nb, a, b = key[2], key[3], db.Vector(key[4], key[5]), db.Vector(key[6], key[7])
        box = box + box.moved(a * (na - 1)) + box.moved(b * (nb - 1)) + box.moved(a * (na - 1) + b * (nb - 1))
    return box


def compare_instances(layers, name, before, after, before_index, after_index):
    before_keys = before.instances[before_index]
    after_keys = after.instances[after_index]
    if before_keys == after_keys:
        return 0
    changes = 0
    for side, changed, removing in ((before, before_keys - after_keys, True), (after, after_keys - before_keys, False)):
        # A changed instance marks the layers under the cell it places, and no others, so that
        # a via added in the top marks that via's metals alone
        grouped = defaultdict(list)
        for key, count in changed.items():
            grouped[key[0]].extend([key] * count)
        windowed = sum(changed.values()) <= WINDOW_LIMIT
        for child, keys in grouped.items():
            changes += len(keys)
            boxes = [instance_box(side, key) for key in keys] if windowed else None
            for key in side.subtree[side.by_name[child]]:
                layer = layers[key]
                if removing:
                    layer.removed += len(keys)
                else:
                    layer.added += len(keys)
                if windowed:
                    layer.boxes[name].append(boxes)
                else:
                    layer.unwindowed = True
    return changes


# Flattened XOR, in windows round the changes where they are few
def xor_window(layer, before, after):
    if layer.unwindowed:
        return None
    cells = []
    count = 0
    for name, lists in layer.boxes.items():
        boxes = sum(len(listed) for listed in lists)
        for side in (before, after):
            index = side.top.cell_index() if name is None else side.by_name.get(name)
            if index is not None:
                cells.append((side, index, lists))
                count += boxes * side.placements[index]
    if count > WINDOW_LIMIT:
        return None
    window = []
    for side, index, lists in cells:
        for trans in side.placements_in_top(index):
            for listed in lists:
                window.extend(trans * box for box in listed)
    region = db.Region(window)
    region.merge()
    return region


def flattened(side, key, window):
    if key not in side.layers:
        return db.Region()
    layer = side.layers[key]
    if window is None:
        return db.Region(side.top.begin_shapes_rec(layer))
    iterator = db.RecursiveShapeIterator(side.layout, side.top, layer, window, False)
    return db.Region(iterator) & window


def xor_area(layer, before, after, limit):
    key = layer.key
    window = xor_window(layer, before, after)
    estimate = max(before.flat[key], after.flat[key])
    if window is not None:
        chip = before.top.bbox()
        share = window.area() / max(chip.area(), 1)
        estimate = int(estimate * min(share, 1.0))
    if estimate > limit:
        log(f"{layer.label}: no XOR, about {estimate} flattened shapes (limit {limit})")
        return None
    started = time.time()
    difference = flattened(before, key, window) ^ flattened(after, key, window)
    area = difference.area() * before.layout.dbu ** 2
    where = "whole chip" if window is None else f"{window.count()} windows"
    log(f"{layer.label}: XOR {area:.3f} um2 over {where} in {time.time() - started:.1f} s")
    return area


def compare(before, after, names, limit):
    keys = sorted(set(before.flat) | set(after.flat) | set(before.layers) | set(after.layers))
    layers = {key: Layer(key, names.get(key)) for key in keys}
    # Cells under both tops, matched by name, the two tops with each other
    pairs = [(None, before.top.cell_index(), after.top.cell_index())]
    for name, index in before.by_name.items():
        if index != before.top.cell_index() and name in after.by_name and after.by_name[name] != after.top.cell_index():
            pairs.append((name, index, after.by_name[name]))
    started = time.time()
    changed_cells = 0
    changed_instances = 0
    for name, before_index, after_index in pairs:
        removed_added = sum(layer.removed + layer.added for layer in layers.values())
        compare_shapes(layers, name, before, after, before_index, after_index)
        changed_instances += compare_instances(layers, name, before, after, before_index, after_index)
        if sum(layer.removed + layer.added for layer in layers.values()) != removed_added:
            changed_cells += 1
    only_before = len(before.by_name) - len(pairs)
    only_after = len(after.by_name) - len(pairs)
    log(f"compared {len(pairs)} cells in {time.time() - started:.1f} s: {changed_cells} changed, "
        f"{changed_instances} instances added or removed, {only_before} cells only in before, {only_after} only in after")
    if limit > 0:
        for layer in layers.values():
            if layer.differs:
                layer.xor_area = xor_area(layer, before, after, limit)
    return [layers[key] for key in keys]


def is_allowed(layer, allowed):
    return layer.name is not None and (layer.name in allowed or mask_name(layer.name) in allowed)


def report(layers, allowed, csv_path):
    log(f"{'layer':<22} {'gds':>7}  {'status':<9} {'removed':>8} {'added':>8} {'xor um2':>12}")
    for layer in layers:
        status = "differs" if layer.differs else "identical"
        area = "" if layer.xor_area is None else f"{layer.xor_area:.3f}"
        log(f"{layer.name or 'unnamed':<22} {gds_number(layer.key):>7}  {status:<9} "
            f"{layer.removed:>8} {layer.added:>8} {area:>12}")
    if csv_path:
        Path(csv_path).parent.mkdir(parents=True, exist_ok=True)
        with open(csv_path, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["layer", "gds", "status", "allowed", "changed", "xor_area_um2"])
            for layer in layers:
                area = "" if layer.xor_area is None else f"{layer.xor_area:.3f}"
                writer.writerow([layer.name or "unnamed", gds_number(layer.key),
                                 "differs" if layer.differs else "identical",
                                 "yes" if is_allowed(layer, allowed) else "no",
                                 layer.removed + layer.added, area])
        log(f"wrote {csv_path}")


def main():
    parser = argparse.ArgumentParser(description="Per-layer comparison of two GDS files")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--top", help="top cell of both files (default: the top cell of each)")
    parser.add_argument("--allowed", nargs="*", default=METAL_ONLY,
                        help="kit layer names that may differ, such as Metal2 or Metal2.filler "
                        "(default: Metal1 to Metal5 and Via1 to Via4); an unnamed layer never may")
    parser.add_argument("--csv", help="write the per-layer table to this CSV")
    parser.add_argument("--xor-limit", type=int, default=XOR_LIMIT,
                        help="most flattened shapes per file for a layer's XOR area; 0 skips the XOR")
    parser.add_argument("--tech", type=Path, default=TECH_DIR, help="folder of the kit's sg13g2.lyp and sg13g2.map")
    arguments = parser.parse_args()
    allowed = set(arguments.allowed)
    started = time.time()
    try:
        for label, path in (("before", arguments.before), ("after", arguments.after)):
            if not Path(path).is_file():
                raise CheckError(f"{label} GDS {path} is missing")
        names = kit_layer_names(arguments.tech)
        log(f"{len(names)} layer names from {arguments.tech}")
        before = Side("before", arguments.before, arguments.top)
        after = Side("after", arguments.after, arguments.top)
        if abs(before.layout.dbu - after.layout.dbu) > 1e-12:
            raise CheckError(f"database units differ: {before.layout.dbu} and {after.layout.dbu}")
        layers = compare(before, after, names, arguments.xor_limit)
    except CheckError as error:
        print(f"FAIL gds_layers: {error}", flush=True)
        return 1
    report(layers, allowed, arguments.csv)

    # Verdict
    for layer in layers:
        if layer.name is None and not layer.differs:
            log(f"{gds_number(layer.key)} has no name in the kit; it is identical in both files")
    differing = [layer for layer in layers if layer.differs]
    failing = [layer for layer in differing if not is_allowed(layer, allowed)]
    log(f"done in {time.time() - started:.1f} s")
    for layer in failing:
        print(f"FAIL gds_layers: {layer.label} differs", flush=True)
    if failing:
        return 1
    if differing:
        listed = ", ".join(layer.label for layer in differing)
        print(f"PASS gds_layers: {len(differing)} differing, all allowed: {listed}", flush=True)
    else:
        print("PASS gds_layers: no layer differs", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
