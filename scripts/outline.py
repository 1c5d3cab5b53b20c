#!/usr/bin/env python3
# =============================================================================
# outline.py : die and core outline from the synthesized area
# =============================================================================
"""Writes DIE_AREA and CORE_AREA for the layout flow.

Utilization is the area of the synthesized cells and the macros over the
core area, 52% at the floorplan of the 3:2 block (east-west to
north-south) and 57.5% on the square derivative. Both have 15 um margins
east and west and 10 um north and south.
"""

import argparse
import math
import re
import sys

UTILIZATION = 0.52
MARGIN_X = 15.0
MARGIN_Y = 10.0
SITE_X = 0.48
SITE_Y = 3.78
ASPECT = 1.5


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = float(words[1]) * float(words[3])
    return sizes


def netlist_area(path, sizes):
    area = 0.0
    counts = {}
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if match and match.group(1) in sizes:
                master = match.group(1)
                counts[master] = counts.get(master, 0) + 1
                area += sizes[master]
    return area, counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--utilization", type=float, default=UTILIZATION)
    parser.add_argument("--aspect", type=float, default=ASPECT)
    args = parser.parse_args()

    sizes = lef_sizes(args.lefs)
    area, counts = netlist_area(args.netlist, sizes)
    if not counts:
        sys.exit("outline.py: no cells of the LEF files in the netlist")

    # (W - 2 mx)(H - 2 my) = area / utilization with W = aspect x H
    core_area = area / args.utilization
    a = args.aspect
    b = -(2 * MARGIN_X + 2 * MARGIN_Y * a)
    c = 4 * MARGIN_X * MARGIN_Y - core_area
    height = (-b + math.sqrt(b * b - 4 * a * c)) / (2 * a)
    height = math.ceil(height / 0.6) * 0.6
    width = height * a

    cells = sum(count for master, count in counts.items() if not master.startswith("RM_"))
    macros = sum(count for master, count in counts.items() if master.startswith("RM_"))
    print(f"# {cells} cells and {macros} macros, {area:.0f} um2 synthesized")
    print(f"# core {core_area:.0f} um2 at {args.utilization:.1%} utilization")
    print(f"export DIE_AREA  = 0 0 {width:.2f} {height:.2f}")
    # The core's corner is put on the site grid, which the floorplan would
    # otherwise do with a warning.
    core_x = math.ceil(MARGIN_X / SITE_X) * SITE_X
    core_y = math.ceil(MARGIN_Y / SITE_Y) * SITE_Y
    print(f"export CORE_AREA = {core_x:.2f} {core_y:.2f} "
          f"{width - MARGIN_X:.2f} {height - MARGIN_Y:.2f}")


if __name__ == "__main__":
    main()
