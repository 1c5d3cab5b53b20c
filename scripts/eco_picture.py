#!/usr/bin/env python3
# =============================================================================
# eco_picture.py : picture of the ECO cells and their wires
# =============================================================================
"""Usage: $PYTHON_EXE eco_picture.py --def FINAL.def --lef A.lef [--lef B.lef ..]
                                      (--prefix eco1_ | --cells LIST) --out PICTURE.png

Cells are drawn in grey, the patch cells in red and the wires of every net
that reaches a patch cell by layer. Patch cells more than 150 um apart are
drawn in panels side by side, each over its own cells and wires. The patch cells
are those named with the prefix, or those listed one to a line in LIST.
"""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

GROUP_UM = 150.0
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
    parser.add_argument('--prefix')
    parser.add_argument('--cells')
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    listed = set(open(arguments.cells).read().split()) if arguments.cells else None
    if listed is None and not arguments.prefix:
        print('eco_picture: give --prefix or --cells')
        return 1

    def is_patch_cell(name):
        name = name.replace('\\', '')
        return name in listed if listed is not None else name.startswith(arguments.prefix)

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

    placed = []
    patch_boxes = {}
    for statement in components.split(';'):
        match = re.search(r'- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)', statement)
        if not match or match.group(2) not in masters or match.group(2).startswith('sg13g2_fill'):
            continue
        name, master, x, y, orient = match.groups()
        width, height = masters[master]
        if orient in ('E', 'W', 'FE', 'FW'):
            width, height = height, width
        box = db.Box(int(x), int(y), int(x) + int(width * units), int(y) + int(height * units))
        is_patch = is_patch_cell(name)
        placed.append((box, is_patch))
        if is_patch:
            patch_boxes[name.replace('\\', '')] = box
    if not patch_boxes:
        print('eco_picture: no patch cell in the DEF')
        return 1

    # Groups of patch cells
    # Patch cells far apart are drawn as panels side by side, each with the
    # cells and the wires around it.
    reach = int(GROUP_UM * units)
    groups = []
    for name in sorted(patch_boxes):
        box = patch_boxes[name]
        joined = [g for g in groups if any(box.enlarged(reach, reach).overlaps(patch_boxes[n]) for n in g)]
        merged = {name}
        for group in joined:
            merged |= group
            groups.remove(group)
        groups.append(merged)
    group_of = {name: index for index, group in enumerate(groups) for name in group}

    # Wires of the nets that reach a patch cell
    half = int(0.1 * units)
    segments = [[] for _ in groups]
    wired = 0
    for statement in nets.split(';'):
        pins = [pin.replace('\\', '') for pin in re.findall(r'\( (\S+) \S+ \)', statement)]
        touched = sorted({group_of[pin] for pin in pins if pin in group_of})
        if not touched:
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
                    segments[touched[0]].append((layer, box))
                previous = (x, y)

    # Panels
    gap = int(20 * units)
    cursor = 0
    windows = []
    for index, group in enumerate(groups):
        window = db.Box()
        for name in group:
            window += patch_boxes[name]
        for _, box in segments[index]:
            window += box
        window = window.enlarged(int(10 * units), int(10 * units))
        shift = db.Trans(cursor - window.left, -window.bottom)
        windows.append(window)
        for box, is_patch in placed:
            if box.overlaps(window):
                clipped = box & window
                top.shapes(patch_layer if is_patch else cells_layer).insert(clipped.transformed(shift))
        for layer, box in segments[index]:
            top.shapes(wire_layers[layer]).insert(box.transformed(shift))
        cursor += window.width() + gap
    composite = top.bbox()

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
    view.zoom_box(db.DBox(composite.left / units, composite.bottom / units,
                          composite.right / units, composite.top / units))
    width = 1600
    height = max(200, int(width * composite.height() / max(1, composite.width())))
    view.save_image(arguments.out, width, height)
    panels = ', '.join(f'{w.left / units:.0f} {w.bottom / units:.0f} {w.right / units:.0f} {w.top / units:.0f}'
                       for w in windows)
    print(f'eco_picture: {len(patch_boxes)} patch cells, {wired} nets, panels (um) {panels}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
