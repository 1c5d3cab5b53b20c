#!/usr/bin/env python3
# =============================================================================
# spare_sites.py : spare cluster sites over the placed flops
# =============================================================================
"""Chooses the centres of the spare cell clusters.

Reads the core, the blocked boxes, the flops and the cells of the units
that get a larger cluster, as the flow writes them after global placement,
and writes one line per cluster: name, kits, x and y in um.
"""

import argparse
import sys
from collections import Counter
from itertools import combinations

# Planned reach and candidate grid, um. The check allows 250 um from the
# final layout; legalization and the cluster's own spread take the rest.
REACH = 218.0
PITCH = 20.0
BIN = 10.0

# Cluster extent kept clear of blocked boxes, um
HALF_WIDTH = 20.0
HALF_HEIGHT = 10.0

# Kits of each unit's cluster; every other cluster holds one
UNIT_KITS = {"regs": 4, "header": 2, "output": 2, "mbist": 2, "tap": 2}
UNITS = tuple(UNIT_KITS)


def read_input(path):
    core = None
    blocked = []
    flops = []
    units = {name: [] for name in UNITS}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            try:
                if words[0] == "core":
                    core = tuple(float(value) for value in words[1:5])
                elif words[0] == "blocked":
                    blocked.append(tuple(float(value) for value in words[1:5]))
                elif words[0] == "flop":
                    flops.append((float(words[1]), float(words[2])))
                elif words[0] == "unit" and words[1] in units:
                    units[words[1]].append((float(words[2]), float(words[3])))
                else:
                    raise ValueError(words[0])
            except (ValueError, IndexError):
                sys.exit(f"spare_sites.py: {path}:{number}: cannot read '{line.strip()}'")
    if core is None or not flops:
        sys.exit(f"spare_sites.py: {path} holds no core or no flops")
    for name, cells in units.items():
        if not cells:
            sys.exit(f"spare_sites.py: {path} holds no cell of unit {name}")
    return core, blocked, flops, units


def candidates(core, blocked):
    x0, y0, x1, y1 = core
    points = []
    y = y0 + HALF_HEIGHT
    while y <= y1 - HALF_HEIGHT:
        x = x0 + HALF_WIDTH
        while x <= x1 - HALF_WIDTH:
            clear = all(x + HALF_WIDTH <= bx0 or x - HALF_WIDTH >= bx1 or
                        y + HALF_HEIGHT <= by0 or y - HALF_HEIGHT >= by1
                        for bx0, by0, bx1, by1 in blocked)
            if clear:
                points.append((round(x, 2), round(y, 2)))
            x += PITCH
        y += PITCH
    return points


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("input")
    parser.add_argument("output")
    args = parser.parse_args()

    core, blocked, flops, units = read_input(args.input)
    points = candidates(core, blocked)
    if not points:
        sys.exit("spare_sites.py: no free candidate site")

    # Flops binned
    bins = sorted({(int(x // BIN), int(y // BIN)) for x, y in flops})
    targets = [((kx + 0.5) * BIN, (ky + 0.5) * BIN) for kx, ky in bins]

    # Bins that each candidate site reaches, found through coarse buckets
    buckets = {}
    for i, (x, y) in enumerate(targets):
        buckets.setdefault((int(x // REACH), int(y // REACH)), []).append(i)
    reach = []
    reached_by = [[] for _ in targets]
    for p, point in enumerate(points):
        bx, by = int(point[0] // REACH), int(point[1] // REACH)
        covered = set()
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                for i in buckets.get((bx + dx, by + dy), ()):
                    if distance(point, targets[i]) <= REACH:
                        covered.add(i)
                        reached_by[i].append(p)
        reach.append(covered)

    # Unit clusters at the nearest free site to the unit's centre
    chosen = []
    for name in UNITS:
        cells = units[name]
        centre = (sum(x for x, _ in cells) / len(cells), sum(y for _, y in cells) / len(cells))
        chosen.append(min(range(len(points)),
                          key=lambda p: (distance(points[p], centre), points[p][1], points[p][0])))
    fixed = len(chosen)

    # Cover the hardest flop bin first, with the site that also reaches
    # the most other uncovered bins
    uncovered = set(range(len(targets)))
    for p in chosen:
        uncovered -= reach[p]
    while uncovered:
        hardest = min(uncovered, key=lambda i: (len(reached_by[i]), targets[i][1], targets[i][0]))
        if not reached_by[hardest]:
            sys.exit(f"spare_sites.py: flops near {targets[hardest]} lie out of reach of every free site")
        best = max(reached_by[hardest],
                   key=lambda p: (len(reach[p] & uncovered), -points[p][1], -points[p][0]))
        chosen.append(best)
        uncovered -= reach[best]

    # Sites that others cover are dropped, latest first
    for k in reversed(range(fixed, len(chosen))):
        others = set().union(*(reach[p] for j, p in enumerate(chosen) if j != k))
        if reach[chosen[k]] <= others:
            chosen.pop(k)

    # Two sites are replaced by one wherever one site reaches every bin
    # that only those two reach. The greedy cover leaves pairs of sites a
    # few pitches apart.
    merged = True
    while merged:
        merged = False
        count = Counter(i for p in chosen for i in reach[p])
        for a, b in combinations(range(fixed, len(chosen)), 2):
            first, second = chosen[a], chosen[b]
            if distance(points[first], points[second]) > 2 * REACH + 2 * BIN:
                continue
            alone = [i for i in reach[first] | reach[second]
                     if count[i] == (i in reach[first]) + (i in reach[second])]
            if alone:
                hardest = min(alone, key=lambda i: len(reached_by[i]))
                replacement = [p for p in reached_by[hardest] if all(i in reach[p] for i in alone)]
                if not replacement:
                    continue
                chosen[a] = replacement[0]
            else:
                chosen[a] = None
            chosen.pop(b)
            chosen = [p for p in chosen if p is not None]
            merged = True
            break

    sites = [(name, UNIT_KITS[name], points[p]) for name, p in zip(UNITS, chosen[:fixed])]
    sites += [(f"c{index:02d}", 1, points[p]) for index, p in enumerate(chosen[fixed:])]

    with open(args.output, "w") as out:
        out.write(f"# cluster kits x_um y_um (reach {REACH:.0f} um, {len(flops)} flops)\n")
        for name, kits, (x, y) in sites:
            out.write(f"{name} {kits} {x:.2f} {y:.2f}\n")
    print(f"spare_sites.py: {len(sites)} clusters, {len(flops)} flops within {REACH:.0f} um")


if __name__ == "__main__":
    main()
