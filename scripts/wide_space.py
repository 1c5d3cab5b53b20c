#!/usr/bin/env python3
# =============================================================================
# wide_space.py : TopMetal2 space beside wide lines
# =============================================================================
# $PYTHON_EXE scripts/wide_space.py --layout 6_final.gds --top weardec
# $PYTHON_EXE scripts/wide_space.py --layout placed.def --lef sg13g2_tech.lef
#     --lef sg13g2_stdcell.lef ... --map sg13g2.map
#
# The kit's rule TM2.bR: 5.0 um of space beside a TopMetal2 line wider than
# 5.0 um, over a parallel run of more than 50.0 um. The kit's KLayout deck
# takes the wide lines as its second input and all TopMetal2 as its first,
# and gives no marker for two wide lines side by side, so the rule is
# measured here on the layout.

import argparse
import os
import sys

import klayout.db as kdb

TOPMETAL2 = (134, 0)
RULE = "TM2.bR"
SPACE_UM = 5.0
WIDE_UM = 5.0
RUN_UM = 50.0


def read_layout(args):
    layout = kdb.Layout()
    options = kdb.LoadLayoutOptions()
    if args.layout.endswith(".def"):
        if not args.lef or not args.map:
            sys.exit("wide_space.py: a DEF needs --lef and --map")
        lefdef = options.lefdef_config
        lefdef.map_file = os.path.abspath(args.map)
        lefdef.lef_files = [os.path.abspath(lef) for lef in args.lef]
        lefdef.read_lef_with_def = False
    layout.read(args.layout, options)
    return layout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True)
    parser.add_argument("--top")
    parser.add_argument("--lef", action="append")
    parser.add_argument("--map")
    args = parser.parse_args()

    layout = read_layout(args)
    top = layout.cell(args.top) if args.top else layout.top_cell()
    if top is None:
        sys.exit(f"wide_space.py: no top cell {args.top} in {args.layout}")
    layer = layout.find_layer(*TOPMETAL2)
    if layer is None:
        sys.exit(f"FAIL  {RULE}  no TopMetal2 layer in {args.layout}")

    # TopMetal2 and its wide parts
    dbu = layout.dbu
    metal = kdb.Region(top.begin_shapes_rec(layer))
    metal.merge()
    half = round(WIDE_UM / 2 / dbu)
    wide = metal.sized(-half).sized(half)
    print(f"wide_space.py: {args.layout}, top {top.name}: {metal.count()} TopMetal2 polygons, "
          f"{wide.count()} wider than {WIDE_UM} um")
    if metal.is_empty():
        sys.exit(f"FAIL  {RULE}  no TopMetal2 shape in {top.name}")

    # Short space over a long run, beside a wide line
    pairs = metal.space_check(round(SPACE_UM / dbu), False, kdb.Metrics.Projection, None,
                              round(RUN_UM / dbu) + 1, None)
    markers = pairs.polygons(1).interacting(wide)
    places = sorted((box.center().x * dbu, box.center().y * dbu)
                    for box in (marker.bbox() for marker in markers.each()))
    for x, y in places:
        print(f"  {RULE} at ({x:.2f}, {y:.2f})")
    if places:
        print(f"FAIL  {RULE}  {len(places)} places under {SPACE_UM} um beside a line wider than "
              f"{WIDE_UM} um over more than {RUN_UM} um in {top.name}")
        sys.exit(1)
    print(f"PASS  {RULE}  0 places under {SPACE_UM} um beside a line wider than "
          f"{WIDE_UM} um over more than {RUN_UM} um in {top.name}")


if __name__ == "__main__":
    main()
