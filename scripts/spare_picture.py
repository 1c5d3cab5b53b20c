#!/usr/bin/env python3
# =============================================================================
# spare_picture.py : layout picture with the spare clusters marked
# =============================================================================
"""Usage: $PYTHON_EXE spare_picture.py LAYOUT.gds LAYOUT.def OUT.png

The block is drawn pale, each spare cluster is framed around its cells and
labelled with its id, base clusters in red and unit clusters in blue. The
spare flops on the s_axil_aclk and tck trees get a frame of their own, in
green and orange.
"""

import os
import sys

import klayout.db as db
import klayout.lay as lay

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spare_check import FLOP_TREES, SPARE_NAME, UNITS, InputError, Layout, cluster_order  # noqa: E402

WIDTH_PX = 1400
BOUNDARY = (189, 4)

# Cell boundaries and the routing and grid metals, drawn pale
BLOCK_LAYERS = {
    "prBoundary": (BOUNDARY,   0xe8e8e8),
    "Metal2":     ((10, 0),    0xd8e4f0),
    "Metal3":     ((30, 0),    0xe4ecd8),
    "Metal4":     ((50, 0),    0xf0e0d8),
    "Metal5":     ((67, 0),    0xe0d8f0),
    "TopMetal1":  ((126, 0),   0xe8e0c8),
    "TopMetal2":  ((134, 0),   0xd0d8e0),
}
MARKERS = {"base": ((1000, 0), 0xd00000), "unit": ((1001, 0), 0x0040d0),
           "dff_aclk": ((1002, 0), 0x00a040), "dff_tck": ((1003, 0), 0xe08000)}
FRAME_UM = 4.0
MARGIN_UM = 6.0
BORDER_UM = 30.0


def cell_size(layout, master, sizes):
    if master not in sizes:
        cell = layout.cell(master)
        if cell is None:
            raise InputError(f"master {master} is not in the GDS")
        boundary = layout.find_layer(*BOUNDARY)
        box = cell.dbbox_per_layer(boundary) if boundary is not None else db.DBox()
        if box.empty():
            box = cell.dbbox()
        sizes[master] = (box.width(), box.height())
    return sizes[master]


def main():
    if len(sys.argv) != 4:
        print(__doc__)
        return 1
    gds, def_file, out = sys.argv[1:]

    # Spare cells by cluster
    try:
        placed = Layout(def_file, read_nets=False)
        if not os.path.isfile(gds):
            raise InputError(f"can't read {gds}")
        layout = db.Layout()
        layout.read(gds)
        sizes = {}
        clusters = {}
        flops = {}
        for name, (master, placement) in placed.components.items():
            match = SPARE_NAME.match(name)
            if not match:
                continue
            if placement is None:
                raise InputError(f"{name} is not placed")
            x, y, orient = placement
            width, height = cell_size(layout, master, sizes)
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            box = db.DBox(x / placed.units, y / placed.units, x / placed.units + width, y / placed.units + height)
            clusters[match.group(1)] = clusters.get(match.group(1), db.DBox()) + box
            if match.group(2) in FLOP_TREES and match.group(2) in MARKERS:
                key = (match.group(1), match.group(2))
                flops[key] = flops.get(key, db.DBox()) + box
    except (InputError, RuntimeError) as error:
        print(f"spare_picture: FAIL {error}")
        return 1
    if not clusters:
        print(f"spare_picture: FAIL no spare cell in {def_file}")
        return 1

    # Frames and labels
    top = layout.top_cell()
    to_dbu = db.DCplxTrans(layout.dbu).inverted()
    for cluster, box in clusters.items():
        layer = layout.layer(*MARKERS["unit" if cluster in UNITS else "base"][0])
        outer = box.enlarged(MARGIN_UM + FRAME_UM, MARGIN_UM + FRAME_UM)
        frame = db.Region(to_dbu * outer) - db.Region(to_dbu * box.enlarged(MARGIN_UM, MARGIN_UM))
        top.shapes(layer).insert(frame)
        label = db.DText(cluster, db.DTrans(db.DVector(outer.left, outer.top + 2.0)))
        label.valign = db.VAlign.VAlignBottom
        top.shapes(layer).insert(label)

    # Spare flops on the s_axil_aclk and tck trees
    for (cluster, kind), box in flops.items():
        layer = layout.layer(*MARKERS[kind][0])
        frame = db.Region(to_dbu * box.enlarged(2.0, 2.0)) - db.Region(to_dbu * box.enlarged(1.0, 1.0))
        top.shapes(layer).insert(frame)

    # Pale block under bright markers
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-font", "0")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for (layer, datatype), colour in list(BLOCK_LAYERS.values()) + list(MARKERS.values()):
        properties = lay.LayerProperties()
        properties.source = f"{layer}/{datatype}@1"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)

    extent = top.dbbox().enlarged(BORDER_UM, BORDER_UM)
    view.zoom_box(extent)
    height = int(WIDTH_PX * extent.height() / extent.width())
    try:
        view.save_image(out, WIDTH_PX, height)
    except RuntimeError as error:
        print(f"spare_picture: FAIL can't write {out}: {error}")
        return 1
    units = sum(1 for cluster in clusters if cluster in UNITS)
    print(f"spare_picture: {len(clusters) - units} base and {units} unit clusters marked, "
          f"{WIDTH_PX} by {height} px, {out} written")
    for cluster in sorted(clusters, key=cluster_order):
        box = clusters[cluster]
        print(f"  {cluster:8} {box.left:8.1f} {box.bottom:8.1f} {box.right:8.1f} {box.top:8.1f}")
    for (cluster, kind), box in sorted(flops.items()):
        print(f"  {cluster:8} {box.left:8.1f} {box.bottom:8.1f} {box.right:8.1f} {box.top:8.1f}  "
              f"{kind} on {FLOP_TREES[kind]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
