#!/usr/bin/env python3
"""Put each port of the die abstract on its bond pad's TopMetal2 opening.

write_abstract_lef gives the ports on Metal5 under the bond pads and covers TopMetal2 with
obstructions, the bond pads included. This adds a TopMetal2 shape to every port over its
Metal5 pin, which is the 70 x 70 um bond pad, and cuts those openings out of the TopMetal2
obstructions. Fails when a port has no Metal5 pin or the file has no TopMetal2 obstruction.
"""
import re
import sys

RECT = re.compile(r"^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$")


def subtract(box, hole):
    x0, y0, x1, y1 = box
    h0, k0, h1, k1 = hole
    if h0 >= x1 or h1 <= x0 or k0 >= y1 or k1 <= y0:
        return [box]
    pieces = []
    if k0 > y0:
        pieces.append((x0, y0, x1, k0))
    if k1 < y1:
        pieces.append((x0, k1, x1, y1))
    middle0, middle1 = max(y0, k0), min(y1, k1)
    if h0 > x0:
        pieces.append((x0, middle0, h0, middle1))
    if h1 < x1:
        pieces.append((h1, middle0, x1, middle1))
    return pieces


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def main():
    source, target = sys.argv[1], sys.argv[2]
    lines = open(source).read().splitlines()
    output = []
    pads = []
    pin = None
    layer = None
    in_obstruction = False
    pin_rects = []
    port_rects = []
    obstruction_count = 0
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("PIN "):
            pin = stripped.split()[1]
            pin_rects = []
        elif pin and stripped == f"END {pin}":
            if not pin_rects:
                sys.exit(f"abstract_pins: port {pin} has no Metal5 pin")
            pin = None
        elif stripped == "OBS":
            in_obstruction = True
        if stripped.startswith("LAYER "):
            layer = stripped.split()[1]
        match = RECT.match(line)
        if pin and match and layer == "Metal5":
            box = tuple(float(value) for value in match.groups()[1:])
            pin_rects.append(box)
            pads.append(box)
            port_rects.append((match.group(1), box))
            output.append(line)
            continue
        if pin and stripped == "END" and port_rects:
            indent = port_rects[0][0]
            output.append(f"{indent[:-2]}LAYER TopMetal2 ;")
            for _, box in port_rects:
                output.append(f"{indent}RECT  {'  '.join(number(value) for value in box)} ;")
            port_rects = []
        if in_obstruction and match and layer == "TopMetal2":
            obstruction_count += 1
            pieces = [tuple(float(value) for value in match.groups()[1:])]
            for pad in pads:
                pieces = [piece for box in pieces for piece in subtract(box, pad)]
            for piece in pieces:
                output.append(f"{match.group(1)}RECT  {'  '.join(number(value) for value in piece)} ;")
            continue
        output.append(line)
    if not pads or obstruction_count == 0:
        sys.exit("abstract_pins: no port pins or no TopMetal2 obstruction in the abstract")
    open(target, "w").write("\n".join(output) + "\n")
    print(f"abstract: {len(pads)} bond pad openings on TopMetal2, cut from {obstruction_count} obstruction shapes")


if __name__ == "__main__":
    main()
