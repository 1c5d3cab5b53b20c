#!/usr/bin/env python3
# =============================================================================
# pin_access_gds.py : pin access top merged with the block's GDS
# =============================================================================
# $PYTHON_EXE scripts/pin_access_gds.py --def pin_access.def --tech-lef sg13g2_tech.lef
#     --lef weardec.lef --block-gds weardec.gds --map sg13g2.map --out top.gds

import argparse
import os
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--block-gds", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--block", default="weardec")
    args = parser.parse_args()

    # Top from DEF, block from its own GDS in place of the abstract. The
    # reader takes relative paths from the DEF's folder.
    options = kdb.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.map_file = os.path.abspath(args.map)
    lefdef.lef_files = [os.path.abspath(args.tech_lef), os.path.abspath(args.lef)]
    lefdef.read_lef_with_def = False
    lefdef.macro_layout_files = [os.path.abspath(args.block_gds)]
    lefdef.macro_resolution_mode = 0
    layout = kdb.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    block = layout.cell(args.block)
    if block is None or block.bbox().empty():
        sys.exit(f"pin_access_gds.py: block {args.block} has no layout in the merged top")
    instances = [instance for instance in top.each_inst() if instance.cell_index == block.cell_index()]
    if len(instances) != 1:
        sys.exit(f"pin_access_gds.py: {len(instances)} instances of {args.block} in the top, not 1")

    # Pin shapes of the block must lie on drawn metal, or the top's wires
    # would end on a pin purpose shape alone.
    for layer_number in (10, 30, 134):
        drawn_layer = layout.layer(layer_number, 0)
        pins = kdb.Region(block.shapes(layout.layer(layer_number, 2)))
        bare = 0
        for pin in pins.each():
            drawn = kdb.Region(block.begin_shapes_rec_touching(drawn_layer, pin.bbox()))
            if not (kdb.Region(pin) - drawn).is_empty():
                bare += 1
        print(f"pin_access_gds.py: layer {layer_number}/2: {pins.count()} pin shapes of the block, "
              f"{bare} not covered by {layer_number}/0")
        if pins.is_empty() or bare:
            sys.exit(f"pin_access_gds.py: block pins on layer {layer_number} missing or without drawn metal")

    layout.cleanup()
    layout.write(args.out)
    print(f"pin_access_gds.py: wrote {args.out}, top cell {top.name}, {layout.cells()} cells")


if __name__ == "__main__":
    main()
