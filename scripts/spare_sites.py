#!/usr/bin/env python3
# =============================================================================
# spare_sites.py : spare cluster sites over the placed flops
# =============================================================================
"""Chooses the centres of the spare cell clusters.

Reads the core, the blocked boxes, the flops and the cells of the units
that get a larger cluster, as the flow writes them after global placement,
and writes one line per cluster: name, kits, x and y in um. With
--tree-reach, the line of a cluster that also holds spare flops on the
s_axil_aclk or tck tree ends in their type and number (dff_aclk 2).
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

# Spare flops on the other trees: the unit cluster that holds them in any
# case, and the number added to each further cluster that covers flops of
# the tree. Two flops hold a TAP data register bit with its update stage,
# or two bits of a field that firmware writes.
TREES = {"aclk": ("dff_aclk", "regs"), "tck": ("dff_tck", "tap")}
TREE_FLOPS = 2


def read_input(path):
    core = None
    blocked = []
    flops = []
    trees = {name: [] for name in TREES}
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
                elif words[0] == "tree" and words[1] in trees:
                    trees[words[1]].append((float(words[2]), float(words[3])))
                else:
                    raise ValueError(words[0])
            except (ValueError, IndexError):
                sys.exit(f"spare_sites.py: {path}:{number}: cannot read '{line.strip()}'")
    if core is None or not flops:
        sys.exit(f"spare_sites.py: {path} holds no core or no flops")
    for name, cells in units.items():
        if not cells:
            sys.exit(f"spare_sites.py: {path} holds no cell of unit {name}")
    return core, blocked, flops, trees, units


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
    parser.add_argument("--tree-reach", type=float,
                        help="planned reach (um) from every s_axil_aclk and tck flop to a cluster with "
                             "spare flops on its tree")
    args = parser.parse_args()

    core, blocked, flops, trees, units = read_input(args.input)
    if args.tree_reach is not None:
        if args.tree_reach <= 0:
            sys.exit(f"spare_sites.py: tree reach {args.tree_reach} um is not positive")
        for name, positions in trees.items():
            if not positions:
                sys.exit(f"spare_sites.py: {args.input} holds no flop of the {name} tree")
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

    sites = [(name, UNIT_KITS[name], points[p], {}) for name, p in zip(UNITS, chosen[:fixed])]
    sites += [(f"c{index:02d}", 1, points[p], {}) for index, p in enumerate(chosen[fixed:])]

    # Spare flops on the s_axil_aclk and tck trees
    # The clusters already chosen lie within the cluster reach of every
    # flop, so a new site is needed only when the tree reach is shorter.
    covers = []
    if args.tree_reach is not None:
        for tree, (kind, holder) in TREES.items():
            positions = trees[tree]
            near = [[s for s, site in enumerate(sites) if distance(site[2], position) <= args.tree_reach]
                    for position in positions]
            holding = [s for s, site in enumerate(sites) if site[0] == holder]
            uncovered = {i for i in range(len(positions)) if not set(near[i]) & set(holding)}
            while uncovered:
                hardest = min(uncovered, key=lambda i: (len(near[i]), positions[i][1], positions[i][0]))
                if near[hardest]:
                    best = max(near[hardest], key=lambda s: (sum(1 for i in uncovered if s in near[i]), -s))
                else:
                    reached = [p for p in range(len(points))
                               if distance(points[p], positions[hardest]) <= args.tree_reach]
                    if not reached:
                        sys.exit(f"spare_sites.py: {tree} flop at {positions[hardest]} lies out of reach "
                                 f"of every free site")
                    point = max(reached, key=lambda p: (
                        sum(1 for i in uncovered if distance(points[p], positions[i]) <= args.tree_reach),
                        -points[p][1], -points[p][0]))
                    best = len(sites)
                    sites.append((f"c{best - fixed:02d}", 1, points[point], {}))
                    for i, position in enumerate(positions):
                        if distance(points[point], position) <= args.tree_reach:
                            near[i].append(best)
                sites[best][3][kind] = TREE_FLOPS
                uncovered = {i for i in uncovered if best not in near[i]}
            holders = [sites[s][0] for s in holding] + [site[0] for site in sites if kind in site[3]]
            covers.append(f"{len(positions)} {tree} flops within {args.tree_reach:.0f} um of "
                          f"{', '.join(holders)}")

    with open(args.output, "w") as out:
        out.write(f"# cluster kits x_um y_um (reach {REACH:.0f} um, {len(flops)} flops)\n")
        for line in covers:
            out.write(f"# {line}\n")
        for name, kits, (x, y), extra in sites:
            tree_flops = "".join(f" {kind} {number}" for kind, number in extra.items())
            out.write(f"{name} {kits} {x:.2f} {y:.2f}{tree_flops}\n")
    print(f"spare_sites.py: {len(sites)} clusters, {len(flops)} flops within {REACH:.0f} um")
    for line in covers:
        print(f"spare_sites.py: {line}")


if __name__ == "__main__":
    main()
