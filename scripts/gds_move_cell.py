#!/usr/bin/env python3
# =============================================================================
# gds_move_cell.py : GDS copy with one standard cell moved
# =============================================================================
"""Usage: $PYTHON_EXE gds_move_cell.py IN.gds OUT.gds [--top weardec]
                      [--master sg13g2_*] [--dx 0.48]

Moves the first instance of the top cell whose master matches --master, and
is no filler, decap or tap, by --dx um in x.
"""

import argparse
import fnmatch
import sys

import klayout.db as kdb

SKIPPED = ("sg13g2_fill_*", "sg13g2_decap_*", "sg13g2_tap*", "sg13g2_antenna*")


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--top", default="weardec")
    parser.add_argument("--master", default="sg13g2_*")
    parser.add_argument("--dx", type=float, default=0.48)
    arguments = parser.parse_args()

    layout = kdb.Layout()
    layout.read(arguments.source)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"gds_move_cell: FAIL no cell {arguments.top} in {arguments.source}")

    chosen = None
    for instance in top.each_inst():
        master = instance.cell.name
        if fnmatch.fnmatchcase(master, arguments.master) and not any(
                fnmatch.fnmatchcase(master, pattern) for pattern in SKIPPED):
            chosen = instance
            break
    if chosen is None:
        sys.exit(f"gds_move_cell: FAIL no instance of {arguments.master} in {arguments.top}")

    before = chosen.dcplx_trans
    chosen.transform(kdb.DTrans(kdb.DVector(arguments.dx, 0.0)))
    layout.write(arguments.target)
    print(f"gds_move_cell: {chosen.cell.name} at {before} moved to {chosen.dcplx_trans}, "
          f"wrote {arguments.target}")


if __name__ == "__main__":
    main()
