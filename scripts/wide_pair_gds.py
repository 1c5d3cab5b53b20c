#!/usr/bin/env python3
# =============================================================================
# wide_pair_gds.py : two wide TopMetal2 lines for the deck
# =============================================================================
# $PYTHON_EXE scripts/wide_pair_gds.py --spacing 2.0 --out pair.gds

import argparse

import klayout.db as kdb

TOPMETAL2 = (134, 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spacing", type=float, required=True)
    parser.add_argument("--width", type=float, default=10.0)
    parser.add_argument("--length", type=float, default=200.0)
    parser.add_argument("--top", default="wide_pair")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(args.top)
    layer = layout.layer(*TOPMETAL2)

    # Lines along x
    lower = kdb.DBox(0.0, 0.0, args.length, args.width)
    upper = lower.moved(0.0, args.width + args.spacing)
    top.shapes(layer).insert(lower)
    top.shapes(layer).insert(upper)

    layout.write(args.out)
    print(f"wide_pair_gds.py: {args.width} um lines {args.spacing} um apart "
          f"over {args.length} um in {args.out}")


if __name__ == "__main__":
    main()
