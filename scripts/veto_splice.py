# Wire splice of the changed nets

import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from wire_shapes import rect_deltas, wire_shapes  # noqa: E402

results = os.environ["RESULTS_DIR"]
patched_path = os.path.join(results, "veto_patched.odb")
scratch_path = os.path.join(results, "veto_scratch.odb")
output_path = os.path.join(results, "veto_spliced.odb")

# Read both databases
patched = odb.dbDatabase.create()
odb.read_db(patched, patched_path)
scratch = odb.dbDatabase.create()
odb.read_db(scratch, scratch_path)
block = patched.getChip().getBlock()
tech = patched.getTech()
scratch_block = scratch.getChip().getBlock()

with open(os.path.join(results, "veto_nets.txt")) as file:
    names = file.read().split()
released = []
if os.path.exists(os.path.join(results, "veto_release.txt")):
    with open(os.path.join(results, "veto_release.txt")) as file:
        released = file.read().split()


def fail(message):
    print(f"FAIL veto_splice: {message}")
    sys.exit(1)


def target_layer(layer):
    found = tech.findLayer(layer.getName())
    if found is None:
        fail(f"no layer {layer.getName()}")
    return found


def target_via(via):
    found = block.findVia(via.getName())
    if found is None:
        found = odb.dbVia_copy(block, via)
    return found


# Copy one net's wire, opcode by opcode
def copy_wire(source, net):
    decoder = odb.dbWireDecoder()
    decoder.begin(source)
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    junctions = {}
    points = {}
    shapes = 0
    point = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        wire_type = decoder.getWireType()
        if opcode == odb.dbWireDecoder.PATH:
            encoder.newPath(target_layer(decoder.getLayer()), wire_type)
        elif opcode == odb.dbWireDecoder.JUNCTION:
            encoder.newPath(junctions[decoder.getJunctionValue()], wire_type)
            point = points[decoder.getJunctionValue()]
        elif opcode == odb.dbWireDecoder.SHORT:
            encoder.newPathShort(junctions[decoder.getJunctionValue()], target_layer(decoder.getLayer()), wire_type)
            point = points[decoder.getJunctionValue()]
        elif opcode == odb.dbWireDecoder.VWIRE:
            encoder.newPathVirtualWire(junctions[decoder.getJunctionValue()], target_layer(decoder.getLayer()), wire_type)
            point = points[decoder.getJunctionValue()]
        elif opcode == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y)
            point = (x, y)
            points[decoder.getJunctionId()] = point
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            x, y, extension = decoder.getPoint_ext()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y, extension)
            point = (x, y)
            points[decoder.getJunctionId()] = point
        elif opcode == odb.dbWireDecoder.VIA:
            junctions[decoder.getJunctionId()] = encoder.addVia(target_via(decoder.getVia()))
            points[decoder.getJunctionId()] = point
            shapes += 1
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            via = tech.findVia(decoder.getTechVia().getName())
            if via is None:
                fail(f"no technology via {decoder.getTechVia().getName()}")
            junctions[decoder.getJunctionId()] = encoder.addTechVia(via)
            points[decoder.getJunctionId()] = point
            shapes += 1
        elif opcode == odb.dbWireDecoder.RECT:
            encoder.addRect(*rect_deltas(source, decoder.getJunctionId()))
            shapes += 1
        elif opcode == odb.dbWireDecoder.ITERM:
            source_iterm = decoder.getITerm()
            inst = block.findInst(source_iterm.getInst().getName())
            iterm = inst.findITerm(source_iterm.getMTerm().getName()) if inst else None
            if iterm is None or iterm.getNet() is None or iterm.getNet().getName() != net.getName():
                fail(f"pin {source_iterm.getInst().getName()}/{source_iterm.getMTerm().getName()} is not on {net.getName()}")
            encoder.addITerm(iterm)
        elif opcode == odb.dbWireDecoder.BTERM:
            bterm = block.findBTerm(decoder.getBTerm().getName())
            if bterm is None:
                fail(f"no port {decoder.getBTerm().getName()}")
            encoder.addBTerm(bterm)
        elif opcode == odb.dbWireDecoder.RULE:
            fail(f"net {net.getName()} has a non-default rule")
        else:
            fail(f"opcode {opcode} on net {net.getName()}")
    encoder.end()
    return shapes


# Splice each changed net, and each neighbour that a second pass released
total = 0
for name in released:
    net = block.findNet(name)
    if net is None or net.getWire() is None:
        fail(f"released net {name} is missing or has no wire")
    odb.dbWire_destroy(net.getWire())
for name in names + released:
    net = block.findNet(name)
    source_net = scratch_block.findNet(name)
    if net is None or source_net is None:
        fail(f"net {name} is missing")
    if net.getWire() is not None:
        fail(f"net {name} still has a wire in the patched database")
    source = source_net.getWire()
    if source is None:
        if len(net.getITerms()) + len(net.getBTerms()) > 1:
            fail(f"net {name} was not routed")
        continue
    total += copy_wire(source, net)
    copied = wire_shapes(net.getWire())
    original = wire_shapes(source)
    if copied != original:
        fail(f"net {name} copied with {len(copied)} shapes for {len(original)}: "
             f"{sorted(set(copied) - set(original))[:3]} against {sorted(set(original) - set(copied))[:3]}")
print(f"veto_splice: {len(names)} changed and {len(released)} released nets spliced, {total} vias and patches")

odb.write_db(patched, output_path)
print("veto_splice: done")
