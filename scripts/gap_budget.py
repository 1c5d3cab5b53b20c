#!/usr/bin/env python3
# =============================================================================
# gap_budget.py : tracks and nets through the macro-row gap
# =============================================================================
"""Usage: gap_budget.py LAYOUT.def [route.guide ...]

Counts, on each vertical routing layer, the tracks of the gap through rows 2
and 3, the tracks that supply shapes take, and the nets that cross the gap's
middle in the routed DEF and in each global-route guide file given. The
routed nets through row 3 are then grouped by the units whose named
registers they reach.
"""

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


def fail(message):
    print(f"gap_budget: FAIL: {message}")
    sys.exit(1)


def read_def(path):
    macros = {}
    special = []
    wires = {}
    section = None
    net = None
    layer = None
    last = None
    special_net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "SPECIALNETS", "NETS") and len(words) > 2:
                section = words[0]
                continue
            if words[0] == "END":
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-" and words[2] in SIZES:
                match = re.search(r"\(\s*(\d+)\s+(\d+)\s*\)\s*(\w+)", line)
                macros[words[1]] = (words[2], int(match.group(1)), int(match.group(2)))
            elif section in ("SPECIALNETS", "NETS"):
                if words[0] == "-":
                    net = words[1]
                    special_net = net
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
                rects = re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", line)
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
    return macros, special, wires


def read_guides(path):
    guides = {}
    with open(path) as handle:
        net = None
        for line in handle:
            words = line.split()
            if len(words) == 1 and words[0] not in "()":
                net = words[0]
            elif len(words) == 5 and words[4] in VERTICAL:
                x0, y0, x1, y1 = map(int, words[:4])
                guides.setdefault(words[4], []).append((net, x0, y0, x1, y1))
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


def box(macros, prefix):
    names = [name for name in macros if name.startswith(prefix)]
    if len(names) != 1:
        fail(f"{len(names)} macros named {prefix}*")
    master, x, y = macros[names[0]]
    width, height = SIZES[master]
    return x, y, x + width, y + height


def main():
    if len(sys.argv) < 2:
        fail(__doc__.strip())
    macros, special, wires = read_def(sys.argv[1])
    sv2 = box(macros, "u_sv2.")
    sv3 = box(macros, "u_sv3.")
    sb0 = box(macros, "u_sb0.")
    cw0 = box(macros, "u_cw0.")
    if not wires:
        fail("no routed wires on Metal2 or Metal4")

    # Cut lines: mid-height of row 2 and of CW0, where the gap is bounded
    cuts = {
        "row 2": ((sv2[2], sv3[0]), (sv2[1] + sv2[3]) // 2),
        "row 3": ((sb0[2], cw0[0]), (cw0[1] + cw0[3]) // 2),
    }
    print(f"gap_budget: {sys.argv[1]}")
    for name, ((x0, x1), y) in cuts.items():
        print(f"cut {name}: x {x0 / 1000:.2f} to {x1 / 1000:.2f} um ({(x1 - x0) / 1000:.2f} um), "
              f"y {y / 1000:.2f} um")
    print()
    header = f"{'cut':6} {'layer':7} {'tracks':>6} {'supply':>6} {'free':>6} {'derated':>7} " \
             f"{'routed':>6} {'use':>6}"
    for label, guide_file in [("routed", None)] + [("guides", g) for g in sys.argv[2:]]:
        guides = read_guides(guide_file) if guide_file else None
        print(f"{label}{': ' + guide_file if guide_file else ''}")
        print(header)
        for name, ((x0, x1), y) in cuts.items():
            for layer in VERTICAL:
                tracks = [t for t in range(0, 2300000, PITCH) if x0 < t < x1]
                blocked = set()
                for shape_layer, a, b, width in special:
                    if shape_layer != layer:
                        continue
                    if a[0] == b[0] and min(a[1], b[1]) <= y <= max(a[1], b[1]):
                        lo, hi = a[0] - width // 2, a[0] + width // 2
                        blocked.update(t for t in tracks if lo - PITCH < t < hi + PITCH)
                number = layer[-1]
                for shape_layer, a, b, width in special:
                    if not re.match(rf"via:via({number}_|\d_{number}_)", shape_layer):
                        continue
                    # Cut array width from the via's name (viaA_B_WIDTH_HEIGHT_...)
                    half = int(shape_layer.split("_")[2]) // 2 + 300
                    if abs(a[1] - y) <= 2000 and x0 - half < a[0] < x1 + half:
                        blocked.update(t for t in tracks if abs(t - a[0]) <= half)
                free = len(tracks) - len(blocked)
                derated = int(free * (1.0 - ADJUSTMENT[layer]))
                if guides is None:
                    nets = {n for n, wx, lo, hi in wires.get(layer, []) if x0 <= wx <= x1 and lo < y < hi}
                else:
                    nets = {n for n, gx0, gy0, gx1, gy1 in guides.get(layer, [])
                            if gx0 < x1 and gx1 > x0 and gy0 < y < gy1}
                use = 100.0 * len(nets) / derated if derated else float("inf")
                print(f"{name:6} {layer:7} {len(tracks):6d} {len(blocked):6d} {free:6d} {derated:7d} "
                      f"{len(nets):6d} {use:5.1f}%")
        print()

    # Units behind the routed nets through row 3
    (x0, x1), y = cuts["row 3"]
    crossing = set()
    for layer in VERTICAL:
        crossing |= {n for n, wx, lo, hi in wires.get(layer, []) if x0 <= wx <= x1 and lo < y < hi}
    net_insts, inst_nets = read_connections(sys.argv[1])
    groups = collections.Counter(units_of(net, net_insts, inst_nets) for net in crossing)
    print(f"units of the {len(crossing)} routed nets through row 3")
    for units, count in groups.most_common():
        print(f"{count:6d}  {' '.join(units)}")


if __name__ == "__main__":
    main()
