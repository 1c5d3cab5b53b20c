#!/usr/bin/env python3
# =============================================================================
# abstract_pins.py : open the abstract's obstructions around its pins
# =============================================================================
# $PYTHON_EXE scripts/abstract_pins.py --tech sg13g2_tech.lef --lef full.lef
#     --gds weardec.gds --layer-map sg13g2.map --out weardec.lef

import argparse
import re
import sys

import klayout.db as kdb

DBU = 1000


# Largest spacing of each routing layer, from SPACING and SPACINGTABLE
def layer_spacing(path):
    spacing = {}
    layer = None
    table = None
    with open(path) as source:
        for line in source:
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if line.startswith("LAYER ") and layer is None:
                layer = words[1]
                spacing[layer] = 0.0
            elif line.startswith("END ") and words[1] == layer:
                layer = None
            elif layer is None:
                continue
            elif words[0] == "SPACING" and len(words) >= 2:
                spacing[layer] = max(spacing[layer], float(words[1]))
            elif words[0] == "SPACINGTABLE":
                table = []
            elif table is not None:
                if words[0] == "WIDTH":
                    table += [float(value) for value in words[2:] if value != ";"]
                if ";" in words:
                    spacing[layer] = max([spacing[layer]] + table)
                    table = None
    return {name: value for name, value in spacing.items() if value > 0}


# GDS layer of each routing layer's drawn metal
def net_layers(path):
    layers = {}
    with open(path) as source:
        for line in source:
            words = line.split()
            if len(words) == 4 and not words[0].startswith("#") and "NET" in words[1].split(","):
                layers[words[0]] = (int(words[2]), int(words[3]))
    return layers


def rect(words):
    return kdb.Box(*(round(float(value) * DBU) for value in words[1:5]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layer-map", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = kdb.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    if layout.dbu * DBU != 1.0:
        sys.exit(f"abstract_pins: GDS unit {layout.dbu} um, LEF unit {1 / DBU} um")
    gds_layers = net_layers(args.layer_map)

    spacing = layer_spacing(args.tech)
    with open(args.lef) as source:
        lines = source.readlines()

    # Pin shapes and obstructions
    pins = {}
    obstructions = {}
    pin = None
    layer = None
    start = end = None
    for number, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            pin = words[1]
        elif words[0] == "END" and pin is not None and words[1:] == [pin]:
            pin = None
        elif words[0] == "OBS":
            start = number
        elif words[0] == "END" and start is not None and end is None and len(words) == 1:
            end = number
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and pin is not None:
            pins.setdefault(layer, []).append(rect(words))
        elif words[0] == "RECT" and start is not None and end is None:
            obstructions.setdefault(layer, kdb.Region()).insert(rect(words))
        elif words[0] in ("POLYGON", "PATH") and (pin is not None or start is not None):
            sys.exit(f"abstract_pins: line {number + 1}: {words[0]} is not handled")
    if start is None or end is None or not obstructions:
        sys.exit("abstract_pins: no OBS section")
    missing = sorted(name for name in pins if name not in spacing)
    if missing:
        sys.exit(f"abstract_pins: no spacing for {missing}")

    # Each pin shape, grown by its layer's largest spacing, is cut out of
    # that layer's obstruction, so a router can reach it across the edge.
    # Metal of other nets that the block's router left inside an opening
    # stays obstructed as it is drawn.
    text = ["  OBS\n"]
    for name, region in obstructions.items():
        notches = kdb.Region()
        hidden = kdb.Region()
        grow = round(spacing.get(name, 0.0) * DBU)
        for box in pins.get(name, []):
            opening = box.enlarged(grow, grow)
            notches.insert(opening)
            index = layout.find_layer(*gds_layers[name])
            metal = kdb.Region(top.begin_shapes_rec_touching(index, opening)).merged() & kdb.Region(opening)
            hidden += metal - metal.interacting(kdb.Region(box))
        opened = ((region - notches) + hidden).merged()
        if not hidden.is_empty():
            print(f"abstract_pins: {name:10} other metal kept in {hidden.merged().count()} openings")
        text.append(f"    LAYER {name} ;\n")
        first = len(text)
        for polygon in opened.each():
            for piece in polygon.decompose_trapezoids(kdb.Polygon.TD_htrapezoids):
                box = piece.bbox()
                if kdb.Polygon(box) != kdb.Polygon(piece):
                    sys.exit(f"abstract_pins: {name} piece {piece} is not a rectangle")
                text.append("     RECT  " + " ".join(f"{value / DBU:.3f}".rstrip("0").rstrip(".") for value in
                                                     (box.left, box.bottom, box.right, box.top)) + " ;\n")
        print(f"abstract_pins: {name:10} {len(pins.get(name, [])):4} pin shapes, "
              f"spacing {grow / DBU:g} um, {len(text) - first} rectangles")
    text.append("  END\n")

    with open(args.out, "w") as target:
        target.writelines(lines[:start] + text + lines[end + 1:])


if __name__ == "__main__":
    main()
