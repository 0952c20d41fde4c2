#!/usr/bin/env python3
# Front-end fill and density report

import argparse
import sys

import klayout.db as db

ACTIV = [(1, 0), (1, 20), (1, 22)]
GATPOLY = [(5, 0), (5, 22)]
EDGE_SEAL = (39, 0)
DENSITY_LAYERS = {
    "Activ": (ACTIV, [], 0.35, 0.55),
    "GatPoly": (GATPOLY, [], 0.15, 1.0),
    "Metal1": ([(8, 0), (8, 22)], [(8, 24)], 0.35, 0.60),
    "Metal2": ([(10, 0), (10, 22)], [(10, 24)], 0.35, 0.60),
    "Metal3": ([(30, 0), (30, 22)], [(30, 24)], 0.35, 0.60),
    "Metal4": ([(50, 0), (50, 22)], [(50, 24)], 0.35, 0.60),
    "Metal5": ([(67, 0), (67, 22)], [(67, 24)], 0.35, 0.60),
    "TopMetal1": ([(126, 0), (126, 22)], [(126, 24)], 0.25, 0.70),
    "TopMetal2": ([(134, 0), (134, 22)], [(134, 24)], 0.25, 0.70),
}

parser = argparse.ArgumentParser()
parser.add_argument("command", choices=["fill", "report"])
parser.add_argument("input")
parser.add_argument("output", nargs="?")
parser.add_argument("--die", nargs=4, type=float, help="die box in um, for the density report")
parser.add_argument("--reuse", help="sealed GDS whose front-end fill is taken as it is, for a metal-only change")
args = parser.parse_args()

layout = db.Layout()
layout.read(args.input)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def flat_region(specs):
    region = db.Region()
    for layer, datatype in specs:
        index = layout.find_layer(db.LayerInfo(layer, datatype))
        if index is not None:
            region += db.Region(top.begin_shapes_rec(index))
    return region.merged()


if args.command == "fill":
    # Take the area inside the seal ring, as far off it as Seal.b keeps drawn Activ
    seal = flat_region([EDGE_SEAL])
    if seal.is_empty():
        sys.exit("gds: no seal ring in the top cell")
    inside = seal.holes().sized(-um(5.0))

    # Keep 1.5 um off every placed cell, macro and pad, which covers the fill rules' spacing
    # to Activ, GatPoly, Cont, NWell and the implants inside them
    outlines = db.Region()
    for inst in top.each_inst():
        if "sealring" not in inst.cell.name:
            outlines.insert(inst.bbox())
    area = inside - outlines.merged().sized(um(1.5))

    # Fill 5 um tiles, an Activ square under a larger GatPoly square
    # GatPoly needs the dense pattern: the pad ring has almost none, so the global 15%
    # depends on this fill. The fill rules hold each filler only to drawn shapes.
    tile = layout.create_cell("ptt_fill_activ_gatpoly")
    tile.shapes(layout.layer(1, 22)).insert(db.Box(um(0.8), um(0.8), um(4.2), um(4.2)))
    tile.shapes(layout.layer(5, 22)).insert(db.Box(um(0.4), um(0.4), um(4.6), um(4.6)))
    if args.reuse:
        # Take the tiles of the base release as they are: the via cells of new wires would
        # otherwise move tiles, and a metal-only change keeps every base layer
        base = db.Layout()
        base.read(args.reuse)
        base_tile = base.cell("ptt_fill_activ_gatpoly")
        if base_tile is None or base.dbu != layout.dbu:
            sys.exit(f"gds: {args.reuse} has no front-end fill to reuse")
        for inst in base.top_cell().each_inst():
            if inst.cell_index == base_tile.cell_index():
                array = inst.cell_inst.dup()
                array.cell_index = tile.cell_index()
                top.insert(array)
        print(f"gds: front-end fill taken from {args.reuse}")
    else:
        footprint = db.Box(0, 0, um(5.0), um(5.0))
        top.fill_region(area, tile.cell_index(), footprint, db.Point(0, 0))
    count = sum(inst.cell_inst.size() for inst in top.each_inst() if inst.cell_index == tile.cell_index())
    print(f"gds: front-end fill, {count} tiles in {area.area() * dbu * dbu / 1e6:.3f} mm2 of free area")
    layout.write(args.output)

else:
    # Report the global density of each layer over the die
    die = db.Region(db.Box(*[um(value) for value in args.die]))
    die_area = die.area()
    failed = False
    for name, (drawn, slits, low, high) in DENSITY_LAYERS.items():
        region = flat_region(drawn) - flat_region(slits)
        density = (region & die).area() / die_area
        status = "ok" if low <= density <= high else "FAIL"
        failed = failed or status == "FAIL"
        print(f"gds: {name:9s} density {100 * density:5.1f}% (limits {100 * low:.0f} to {100 * high:.0f}%) {status}")
    sys.exit(1 if failed else 0)
