#!/usr/bin/env python3
# =============================================================================
# gap_budget.py : tracks and nets through the macro-row openings
# =============================================================================
"""Usage: gap_budget.py LAYOUT.def [route.guide ...]"""

import collections
import re
import sys

VERTICAL = ("Metal2", "Metal4")
SIGNAL_LAYERS = ("Metal2", "Metal3", "Metal4", "Metal5")
PITCH = 480
ADJUSTMENT = {"Metal2": 0.20, "Metal4": 0.10}
SIZES = {
    "RM_IHPSG13_1P_256x64_c2_bm_bist": (784480, 118780),
    "RM_IHPSG13_2P_512x32_c2_bm_bist": (685490, 219770),
    "RM_IHPSG13_2P_256x32_c2_bm_bist": (702830, 136970),
    "RM_IHPSG13_2P_512x16_c2_bm_bist": (402610, 219770),
}
EXPECTED = ("sv0", "sv1", "sv2", "sv3", "sb0", "sb1", "cw0", "cw1", "fb0", "fb1")
ROTATED = ("E", "W", "FE", "FW")


def fail(message):
    print(f"gap_budget: FAIL: {message}")
    sys.exit(1)


# =============================================================================
# Readers
# =============================================================================

def read_def(path):
    layout = {"die": None, "tracks": {}, "macros": {}, "special": [], "wires": {},
              "closed": [], "sections": set()}
    special = layout["special"]
    wires = layout["wires"]
    section = None
    net = None
    layer = None
    last = None
    blockage_layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "SPECIALNETS", "NETS", "BLOCKAGES") and len(words) > 2:
                section = words[0]
                layout["sections"].add(section)
                continue
            if words[0] == "END":
                section = None
                continue

            # Die and track grid
            if section is None and words[0] == "DIEAREA":
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    fail(f"DIEAREA is not a rectangle: {line.strip()}")
                layout["die"] = tuple(numbers)
            elif section is None and words[0] == "TRACKS" and words[1] == "X" and words[-2] in VERTICAL:
                start, count, step = int(words[2]), int(words[4]), int(words[6])
                layout["tracks"][words[-2]] = [start + i * step for i in range(count)]

            # Macros
            elif section == "COMPONENTS" and words[0] == "-" and words[2] in SIZES:
                match = re.search(r"\(\s*(\d+)\s+(\d+)\s*\)\s*(\w+)", line)
                if not match:
                    fail(f"macro {words[1]} has no location")
                width, height = SIZES[words[2]]
                if match.group(3) in ROTATED:
                    width, height = height, width
                x, y = int(match.group(1)), int(match.group(2))
                layout["macros"][words[1]] = (x, y, x + width, y + height)

            # Routing blockages
            elif section == "BLOCKAGES":
                if words[0] == "-":
                    blockage_layer = words[2] if words[1] == "LAYER" else None
                if blockage_layer in VERTICAL:
                    if "POLYGON" in words:
                        fail(f"polygon blockage on {blockage_layer} is not read")
                    for rect in re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                           line):
                        x0, y0, x1, y1 = map(int, rect)
                        layout["closed"].append((blockage_layer, min(x0, x1), min(y0, y1),
                                                 max(x0, x1), max(y0, y1)))

            # Supply shapes and signal wires
            elif section in ("SPECIALNETS", "NETS"):
                if words[0] == "-":
                    net = words[1]
                    continue
                if not ("ROUTED" in words or words[0] == "NEW"):
                    continue
                if len(words) > 1:
                    start = words.index("ROUTED") + 1 if "ROUTED" in words else 1
                    if start < len(words):
                        layer = words[start]
                    last = None
                    width = int(words[start + 1]) if section == "SPECIALNETS" and \
                        words[start + 1].isdigit() else 0
                else:
                    width = 0
                points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", line)
                coords = []
                for x, y in points:
                    px = int(x) if x != "*" else last[0]
                    py = int(y) if y != "*" else last[1]
                    last = (px, py)
                    coords.append(last)
                if section == "SPECIALNETS":
                    if len(coords) >= 2 and layer in SIGNAL_LAYERS:
                        special.append((layer, coords[0], coords[1], width))
                    viamatch = re.search(r"\)\s+(\S*via\S*|\S*VIA\S*)", line)
                    if viamatch and coords:
                        special.append(("via:" + viamatch.group(1), coords[-1], coords[-1], 0))
                elif layer in VERTICAL and len(coords) >= 2:
                    for a, b in zip(coords, coords[1:]):
                        if a[0] == b[0] and a[1] != b[1]:
                            wires.setdefault(layer, []).append((net, a[0], min(a[1], b[1]), max(a[1], b[1])))
    return layout


def read_guides(path):
    guides = {}
    net = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0] in "()":
                continue
            if len(words) == 1:
                net = words[0]
            elif len(words) == 5 and net and all(re.match(r"^-?\d+$", w) for w in words[:4]):
                if words[4] in VERTICAL:
                    x0, y0, x1, y1 = map(int, words[:4])
                    guides.setdefault(words[4], []).append((net, x0, y0, x1, y1))
            else:
                fail(f"{path}:{number}: unparsed guide line: {line.strip()}")
    if not all(guides.get(layer) for layer in VERTICAL):
        fail(f"{path}: no guides on Metal2 or Metal4")
    return guides


def read_connections(path):
    net_insts = collections.defaultdict(set)
    inst_nets = collections.defaultdict(set)
    section = False
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "NETS":
                section = True
                continue
            if not section:
                continue
            if words[0] == "END":
                break
            if words[0] == "-":
                net = words[1]
            for inst, _ in re.findall(r"\(\s*([^\s()*]+)\s+([^\s()]+)\s*\)", line):
                if inst == "PIN" or re.match(r"^-?\d+$", inst):
                    continue
                net_insts[net].add(inst)
                inst_nets[inst].add(net)
    return net_insts, inst_nets


# Units of a net: the top-level instances of the named registers and macros
# that it reaches through unnamed cells, at most eight cells deep
def units_of(net, net_insts, inst_nets):
    seen = {net}
    front = [net]
    units = set()
    for _ in range(8):
        following = []
        for name in front:
            if len(net_insts[name]) > 40:
                continue
            for inst in net_insts[name]:
                if inst.startswith("u_"):
                    units.add(inst.split(".")[0])
                    continue
                for other in inst_nets[inst]:
                    if other not in seen:
                        seen.add(other)
                        following.append(other)
        front = following
        if units:
            break
    return tuple(sorted(units)) or ("unnamed",)


# =============================================================================
# Rows and openings
# =============================================================================

def short_name(instance):
    return instance.split(".")[0][2:].upper()


# Macros whose y extents overlap form a row, numbered from the north edge
def find_rows(macros):
    rows = []
    for name, extent in sorted(macros.items(), key=lambda item: -item[1][3]):
        if rows and extent[3] > min(macros[m][1] for m in rows[-1]):
            rows[-1].append(name)
        else:
            rows.append([name])
    return [sorted(row, key=lambda m: macros[m][0]) for row in rows]


def find_openings(row, macros, die):
    edges = [die[0]]
    for name in row:
        x0, _, x1, _ = macros[name]
        if x0 < edges[-1]:
            fail(f"{name} overlaps its western neighbour in its row")
        edges += [x0, x1]
    edges.append(die[2])
    labels = ["edge"] + [short_name(name) for name in row] + ["edge"]
    return [(f"{labels[i]}-{labels[i + 1]}", edges[2 * i], edges[2 * i + 1]) for i in range(len(row) + 1)]


# Tracks inside an opening that supply stripes, supply via stacks or routing
# blockages take at the cut
def taken_tracks(layout, layer, tracks, x0, x1, y):
    supply = set()
    for shape_layer, a, b, width in layout["special"]:
        if shape_layer != layer:
            continue
        if a[0] == b[0] and min(a[1], b[1]) <= y <= max(a[1], b[1]):
            lo, hi = a[0] - width // 2, a[0] + width // 2
            supply.update(t for t in tracks if lo - PITCH < t < hi + PITCH)
    number = layer[-1]
    for shape_layer, a, b, width in layout["special"]:
        if not re.match(rf"via:via({number}_|\d_{number}_)", shape_layer):
            continue
        # Cut array width from the via's name (viaA_B_WIDTH_HEIGHT_...)
        half = int(shape_layer.split("_")[2]) // 2 + 300
        if abs(a[1] - y) <= 2000 and x0 - half < a[0] < x1 + half:
            supply.update(t for t in tracks if abs(t - a[0]) <= half)
    closed = set()
    for blockage_layer, bx0, by0, bx1, by1 in layout["closed"]:
        if blockage_layer == layer and by0 <= y <= by1:
            closed.update(t for t in tracks if bx0 <= t <= bx1)
    return supply, closed - supply


def routed_nets(layout, layer, x0, x1, y, inside=False):
    if inside:
        return {n for n, wx, lo, hi in layout["wires"].get(layer, []) if x0 < wx < x1 and lo < y < hi}
    return {n for n, wx, lo, hi in layout["wires"].get(layer, []) if x0 <= wx <= x1 and lo < y < hi}


def guided_nets(guides, layer, x0, x1, y, inside=False):
    if inside:
        return {n for n, gx0, gy0, gx1, gy1 in guides.get(layer, []) if gx0 >= x0 and gx1 <= x1 and gy0 < y < gy1}
    return {n for n, gx0, gy0, gx1, gy1 in guides.get(layer, []) if gx0 < x1 and gx1 > x0 and gy0 < y < gy1}


# =============================================================================
# Report
# =============================================================================

def main():
    if len(sys.argv) < 2:
        fail(__doc__)
    for path in sys.argv[1:]:
        try:
            open(path).close()
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")

    # Layout checks
    layout = read_def(sys.argv[1])
    macros = layout["macros"]
    die = layout["die"]
    if die is None:
        fail("no DIEAREA")
    for layer in VERTICAL:
        if not layout["tracks"].get(layer):
            fail(f"no vertical tracks on {layer}")
    for section in ("COMPONENTS", "SPECIALNETS", "NETS"):
        if section not in layout["sections"]:
            fail(f"no {section} section")
    for unit in EXPECTED:
        names = [name for name in macros if name.startswith(f"u_{unit}.")]
        if len(names) != 1:
            fail(f"{len(names)} macros named u_{unit}.*")
    if len(macros) != len(EXPECTED):
        fail(f"{len(macros)} SRAM macros, expected {len(EXPECTED)}")
    if not all(layout["wires"].get(layer) for layer in VERTICAL):
        fail("no routed wires on Metal2 or Metal4")
    if not layout["special"]:
        fail("no supply shapes")

    # Cut lines
    # The north and south rows stand on the die edges, so nets cross only
    # the rows between them. Each row is cut at the middle of the height
    # that all its macros share, where every opening is bounded.
    rows = find_rows(macros)
    if len(rows) < 3:
        fail(f"{len(rows)} macro rows, at least three expected")
    cuts = []
    for number, row in enumerate(rows[1:-1], 2):
        bottom = max(macros[m][1] for m in row)
        top = min(macros[m][3] for m in row)
        if bottom >= top:
            fail(f"row {number} macros share no height")
        openings = find_openings(row, macros, die)
        cuts.append((f"row {number}", row, (bottom + top) // 2, openings))

    sources = [("routed", None, None)] + [("guides", g, read_guides(g)) for g in sys.argv[2:]]

    print(f"gap_budget: {sys.argv[1]}")
    print("rows, north to south: " + ", ".join(f"{i} {' '.join(short_name(m) for m in row)}"
                                               for i, row in enumerate(rows, 1)))
    for name, row, y, openings in cuts:
        print(f"cut {name} ({' '.join(short_name(m) for m in row)}): y {y / 1000:.2f} um")
        for label, x0, x1 in openings:
            print(f"    {label:9} x {x0 / 1000:8.2f} to {x1 / 1000:8.2f} um ({(x1 - x0) / 1000:7.2f} um)")
    print()

    # Tracks and nets per opening
    header = f"{'cut':6} {'opening':9} {'layer':7} {'tracks':>6} {'supply':>6} {'closed':>6} {'free':>6} " \
             f"{'derated':>7} {'nets':>6} {'use':>6}"
    for label, guide_file, guides in sources:
        print(f"{label}{': ' + guide_file if guide_file else ''}")
        print(header)
        for name, row, y, openings in cuts:
            for opening, x0, x1 in openings:
                for layer in VERTICAL:
                    tracks = [t for t in layout["tracks"][layer] if x0 < t < x1]
                    supply, closed = taken_tracks(layout, layer, tracks, x0, x1, y)
                    free = len(tracks) - len(supply) - len(closed)
                    derated = int(free * (1.0 - ADJUSTMENT[layer]))
                    if guides is None:
                        nets = routed_nets(layout, layer, x0, x1, y)
                    else:
                        nets = guided_nets(guides, layer, x0, x1, y)
                    if derated:
                        use = f"{100.0 * len(nets) / derated:5.1f}%"
                    else:
                        use = "-" if not nets else "over"
                    print(f"{name:6} {opening:9} {layer:7} {len(tracks):6d} {len(supply):6d} {len(closed):6d} "
                          f"{free:6d} {derated:7d} {len(nets):6d} {use:>6}")

            # Nets over the macros themselves
            for layer in VERTICAL:
                nets = set()
                for macro in row:
                    x0, _, x1, _ = macros[macro]
                    if guides is None:
                        nets |= routed_nets(layout, layer, x0, x1, y, inside=True)
                    else:
                        nets |= guided_nets(guides, layer, x0, x1, y, inside=True)
                print(f"{name:6} {'macros':9} {layer:7} {'-':>6} {'-':>6} {'-':>6} "
                      f"{'-':>6} {'-':>7} {len(nets):6d} {'-':>6}")
        print()

    # Units behind the routed nets of each row
    net_insts, inst_nets = read_connections(sys.argv[1])
    for name, row, y, openings in cuts:
        columns = [(opening, x0, x1, False) for opening, x0, x1 in openings]
        columns += [("over " + short_name(m), macros[m][0], macros[m][2], True) for m in row]
        crossing = {}
        for label, x0, x1, inside in columns:
            crossing[label] = set()
            for layer in VERTICAL:
                crossing[label] |= routed_nets(layout, layer, x0, x1, y, inside)
        columns = [column for column in columns if not column[3] or crossing[column[0]]]
        every = set().union(*crossing.values())
        groups = collections.defaultdict(collections.Counter)
        for net in every:
            units = units_of(net, net_insts, inst_nets)
            groups[units]["total"] += 1
            for label, *_ in columns:
                if net in crossing[label]:
                    groups[units][label] += 1
        labels = ["total"] + [column[0] for column in columns]
        widths = [max(len(label), 5) for label in labels]
        print(f"units of the {len(every)} routed nets through {name}")
        print("  ".join(f"{label:>{width}}" for label, width in zip(labels, widths)) + "  units")
        for units, counts in sorted(groups.items(), key=lambda item: (-item[1]["total"], item[0])):
            print("  ".join(f"{counts[label]:{width}d}" for label, width in zip(labels, widths)) +
                  "  " + " ".join(units))
        print()


if __name__ == "__main__":
    main()
