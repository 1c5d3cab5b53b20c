#!/usr/bin/env python3
# =============================================================================
# eco_picture.py : picture of the ECO cells and their wires
# =============================================================================
"""Usage: $PYTHON_EXE eco_picture.py --def FINAL.def --lef A.lef [--lef B.lef ..]
                                      --prefix eco1_ --out PICTURE.png

Cells are drawn in grey, the patch cells in red and the wires of every net
that reaches a patch cell by layer, over the patch's area.
"""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

WIRE_COLOURS = {'Metal1': 0x3050ff, 'Metal2': 0x20c020, 'Metal3': 0xe0a000,
                'Metal4': 0xc040ff, 'Metal5': 0x00c0c0}


def sizes(paths):
    found = {}
    for path in paths:
        for match in re.finditer(r'^MACRO (\S+)(.*?)^END \1', open(path).read(), re.S | re.M):
            size = re.search(r'SIZE ([\d.]+) BY ([\d.]+)', match.group(2))
            if size:
                found[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--prefix', required=True)
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    text = open(arguments.def_file).read()
    units = float(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    masters = sizes(arguments.lef)
    components = re.search(r'^COMPONENTS \d+ ;(.*?)^END COMPONENTS', text, re.S | re.M).group(1)
    nets = re.search(r'^NETS \d+ ;(.*?)^END NETS', text, re.S | re.M).group(1)

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell('eco')
    cells_layer = layout.layer(1, 0)
    patch_layer = layout.layer(2, 0)
    wire_layers = {name: layout.layer(10 + index, 0) for index, name in enumerate(WIRE_COLOURS)}

    patch = db.Box()
    placed = []
    for statement in components.split(';'):
        match = re.search(r'- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)', statement)
        if not match or match.group(2) not in masters or match.group(2).startswith('sg13g2_fill'):
            continue
        name, master, x, y, orient = match.groups()
        width, height = masters[master]
        if orient in ('E', 'W', 'FE', 'FW'):
            width, height = height, width
        box = db.Box(int(x), int(y), int(x) + int(width * units), int(y) + int(height * units))
        is_patch = name.startswith(arguments.prefix)
        placed.append((box, is_patch))
        if is_patch:
            patch += box
    if patch.empty():
        print(f'eco_picture: no cell named {arguments.prefix}*')
        return 1
    window = patch.enlarged(int(15 * units), int(15 * units))
    for box, is_patch in placed:
        if box.overlaps(window):
            top.shapes(patch_layer if is_patch else cells_layer).insert(box)

    wired = 0
    half = int(0.1 * units)
    for statement in nets.split(';'):
        if f'( {arguments.prefix}' not in statement:
            continue
        wired += 1
        for layer, points in re.findall(r'(?:ROUTED|NEW) (Metal\d) ((?:\( [-\d* ]+ \) ?)+)', statement):
            coordinates = re.findall(r'\( (\S+) (\S+)(?: \S+)? \)', points)
            previous = None
            for x, y in coordinates:
                x = previous[0] if x == '*' else int(x)
                y = previous[1] if y == '*' else int(y)
                if previous is not None:
                    box = db.Box(min(previous[0], x) - half, min(previous[1], y) - half,
                                 max(previous[0], x) + half, max(previous[1], y) + half)
                    top.shapes(wire_layers[layer]).insert(box)
                previous = (x, y)

    view = lay.LayoutView()
    view.set_config('background-color', '#ffffff')
    view.set_config('grid-visible', 'false')
    view.show_layout(layout, False)
    view.max_hier()
    styles = [('1/0', 0xc8c8c8), ('2/0', 0xe00000)]
    styles += [(f'{10 + index}/0', colour) for index, colour in enumerate(WIRE_COLOURS.values())]
    view.clear_layers()
    for source, colour in styles:
        properties = lay.LayerProperties()
        properties.source = source + '@1'
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.zoom_box(db.DBox(window.left / units, window.bottom / units, window.right / units, window.top / units))
    width = 1600
    height = max(200, int(width * window.height() / max(1, window.width())))
    view.save_image(arguments.out, width, height)
    print(f'eco_picture: {sum(1 for _, p in placed if p)} patch cells, {wired} nets, window '
          f'{window.left / units:.0f} {window.bottom / units:.0f} {window.right / units:.0f} '
          f'{window.top / units:.0f} um')
    return 0


if __name__ == '__main__':
    sys.exit(main())
