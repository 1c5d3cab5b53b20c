#!/usr/bin/env python3
# =============================================================================
# read_views.py : hand-off views against each other and sign-off
# =============================================================================
# $PYTHON_EXE scripts/read_views.py --views DIR --readback DIR --report report.json
#     --layout final.def --layer-map sg13g2.map --tech-lef sg13g2_tech.lef [--lef other.lef]

import argparse
import hashlib
import json
import os
import re
import sys
from collections import Counter

import klayout.db as kdb

CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
MODES = ["func", "scan_shift", "scan_capture", "mbist"]
EXCEPTIONS = {"set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay",
              "set_clock_groups", "set_case_analysis", "set_disable_timing", "set_logic_zero",
              "set_logic_one", "set_logic_dc", "set_sense", "set_clock_sense"}
AGREEMENT = 0.02

failures = 0


def result(name, ok, detail):
    global failures
    print(f"{'PASS' if ok else 'FAIL':5} {name:24} {detail}")
    if not ok:
        failures += 1


def sdc_commands(path):
    commands = []
    command = ""
    with open(path) as source:
        for line in source:
            command += line.rstrip("\n")
            if command.endswith("\\"):
                command = command[:-1]
                continue
            if command.strip() and not command.lstrip().startswith("#"):
                commands.append(" ".join(command.split()))
            command = ""
    return commands


# =============================================================================
# Readers
# =============================================================================

def read_lef(path):
    size = None
    origin = (0.0, 0.0)
    pins = {}
    obstructions = {}
    pin = None
    layer = None
    in_obs = False
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "ORIGIN":
                origin = (float(words[1]), float(words[2]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"direction": None, "use": None, "layers": set(), "shapes": []}
            elif words[0] == "END" and pin is not None and words[1:] == [pin]:
                pin = None
            elif words[0] == "OBS":
                in_obs = True
            elif words[0] == "END" and in_obs and len(words) == 1:
                in_obs = False
                layer = None
            elif words[0] == "DIRECTION" and pin:
                pins[pin]["direction"] = words[1].lower()
            elif words[0] == "USE" and pin:
                pins[pin]["use"] = words[1].lower()
            elif words[0] == "LAYER":
                layer = words[1]
                if pin:
                    pins[pin]["layers"].add(layer)
            elif words[0] == "RECT" and in_obs:
                values = [float(value) for value in words[1:5]]
                obstructions.setdefault(layer, []).append(values)
            elif words[0] == "RECT" and pin:
                pins[pin]["shapes"].append((layer, [float(value) for value in words[1:5]]))
            elif words[0] in ("POLYGON", "PATH") and (pin or in_obs):
                raise ValueError(f"{path} line {number}: {words[0]} not read")
    return size, origin, pins, obstructions


# Spacing of each layer by the wider shape's width, taking the longest
# parallel run, from its SPACING rules and spacing table
def read_spacing(path):
    spacing = {}
    layer = None
    table = None
    with open(path) as source:
        for line in source:
            words = line.replace(";", " ; ").split()
            if line.startswith("LAYER "):
                layer = words[1]
            elif line.startswith("END ") and words[1:2] == [layer]:
                layer = None
            elif layer and words[:1] == ["SPACING"]:
                spacing.setdefault(layer, []).append((0.0, float(words[1])))
            elif layer and words[:1] == ["SPACINGTABLE"]:
                table = []
            elif layer and table is not None and words:
                if words[0] == "WIDTH":
                    values = [float(word) for word in words[1:] if word != ";"]
                    table.append((values[0], max(values[1:])))
                if ";" in words:
                    spacing.setdefault(layer, []).extend(table)
                    table = None
    return spacing


def spacing_for(rules, width):
    return max(value for lower, value in rules if width >= lower - 1e-9)


def read_verilog_ports(path):
    ports = {}
    with open(path) as source:
        text = source.read()
    body = text[text.index(");", text.index("module ")):]
    for direction, width, names in re.findall(
            r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = (int(bit) for bit in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    return ports


def read_layer_map(path):
    layers = {}
    with open(path) as source:
        for line in source:
            words = line.split()
            if len(words) == 4 and not words[0].startswith("#") and "NET" in words[1].split(","):
                layers[words[0]] = (int(words[2]), int(words[3]))
    return layers


# Insertion delay of each clock pin, from the first entry of its rising
# max_clock_tree_path table.
def read_insertion(path):
    with open(path) as source:
        text = source.read()
    insertion = {}
    for name, block in re.findall(r'pin\("([^"]+)"\)\s*\{(.*?)(?=\n\s*pin\(|\n\s*bus\(|\Z)', text, re.S):
        if not re.search(r"clock\s*:\s*true", block):
            continue
        found = {}
        for kind in ("min", "max"):
            match = re.search(kind + r'_clock_tree_path\s*;\s*cell_rise\([^)]*\)\s*\{\s*values\("([-\d.e]+)',
                              block)
            if match:
                found[kind] = float(match.group(1))
        insertion[name] = found
    return insertion


# =============================================================================
# Checks
# =============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--readback", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--layer-map", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef")
    args = parser.parse_args()
    views = args.views
    lef_path = args.lef or os.path.join(views, "weardec.lef")

    # Files
    expected = ["weardec.gds", "weardec.lef", "weardec.v", "weardec_pg.v"]
    expected += [f"weardec_{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef")]
    expected += [f"weardec_{mode}.sdc" for mode in MODES]
    missing = [name for name in expected
               if not os.path.isfile(os.path.join(views, name)) or not os.path.getsize(os.path.join(views, name))]
    result("files", not missing, f"{len(expected) - len(missing)} of {len(expected)} views {' '.join(missing)}")
    if missing:
        return

    # Abstract against the netlists
    size, origin, pins, obstructions = read_lef(lef_path)
    ports = read_verilog_ports(os.path.join(views, "weardec.v"))
    supplied = read_verilog_ports(os.path.join(views, "weardec_pg.v"))
    signal_pins = {name: pin["direction"] for name, pin in pins.items() if pin["use"] not in ("power", "ground")}
    only_lef = sorted(set(signal_pins) - set(ports))
    only_netlist = sorted(set(ports) - set(signal_pins))
    turned = sorted(name for name in set(ports) & set(signal_pins) if ports[name] != signal_pins[name])
    result("lef_pins_netlist", not (only_lef or only_netlist or turned),
           f"{len(signal_pins)} signal pins, {len(ports)} ports; only in LEF {only_lef[:4]}, "
           f"only in netlist {only_netlist[:4]}, other direction {turned[:4]}")
    only_lef = sorted(set(pins) - set(supplied))
    only_netlist = sorted(set(supplied) - set(pins))
    result("lef_pins_lvs_netlist", not (only_lef or only_netlist),
           f"{len(pins)} pins, {len(supplied)} ports with supplies; only in LEF {only_lef[:4]}, "
           f"only in netlist {only_netlist[:4]}")
    supplies = {name: pin for name, pin in pins.items() if pin["use"] in ("power", "ground")}
    supply_ok = (sorted(supplies) == ["VDD", "VSS"]
                 and all(pin["layers"] == {"TopMetal2"} for pin in supplies.values()))
    result("lef_supply_pins", supply_ok,
           ", ".join(f"{name} {pin['use']} on {' '.join(sorted(pin['layers']))}" for name, pin in supplies.items()))

    spacing = read_spacing(args.tech_lef)
    cover = {}
    for layer, boxes in obstructions.items():
        cover[layer] = kdb.Region()
        for box in boxes:
            cover[layer].insert(kdb.DBox(*box).to_itype(0.001))

    # Abstract against the OpenROAD reading of the LEF and the Liberty
    block = os.path.join(args.readback, "block.txt")
    read_size = None
    read_pins = {}
    lib_pins = {corner: {} for corner in CORNERS}
    if os.path.isfile(block):
        for words in (line.split() for line in open(block)):
            if words and words[0] == "lef_size":
                read_size = (float(words[1]), float(words[2]))
            elif words and words[0] == "lef_pin":
                read_pins[words[1]] = words[2]
            elif words and words[0] == "lib_pin":
                lib_pins[words[1]][words[2]] = words[3]
    result("lef_read", set(read_pins) == set(pins) and read_size == size,
           f"OpenROAD reads {len(read_pins)} of {len(pins)} pins, size {read_size}")
    for corner, found in lib_pins.items():
        apart = sorted(set(found) ^ set(signal_pins))
        turned = sorted(name for name in set(found) & set(signal_pins) if found[name] != signal_pins[name])
        result(f"liberty_pins {corner}", bool(found) and not apart and not turned,
               f"{len(found)} pins; apart from the LEF {apart[:4]}, other direction {turned[:4]}")

    # Clock insertion in each model, rising from the fast to the slow corner
    insertion = {corner: read_insertion(os.path.join(views, f"weardec_{corner}.lib")) for corner in CORNERS}
    clocks = sorted(insertion["slow"])
    complete = clocks and all(set(insertion[corner].get(clock, {})) == {"min", "max"}
                              for corner in CORNERS for clock in clocks)
    ordered = complete and all(insertion["fast"][clock]["max"] < insertion["typ"][clock]["max"]
                               < insertion["slow"][clock]["max"] for clock in clocks)
    result("liberty_insertion", bool(ordered),
           "; ".join(f"{clock} " + " ".join(f"{insertion[corner].get(clock, {}).get('max', '-')}"
                                            for corner in ("fast", "typ", "slow")) for clock in clocks))

    # Layout
    layout = kdb.Layout()
    layout.read(os.path.join(views, "weardec.gds"))
    tops = [cell.name for cell in layout.top_cells()]
    result("gds_top_cell", tops == ["weardec"], f"top cells {tops}")
    if tops == ["weardec"]:
        top = layout.top_cell()
        box = top.dbbox()
        lower_left = (-origin[0], -origin[1])
        box_ok = (size is not None and (box.left, box.bottom) == lower_left
                  and (box.right, box.top) == (lower_left[0] + size[0], lower_left[1] + size[1]))
        result("gds_box_lef_size", box_ok, f"GDS box {box}, LEF SIZE {size} at origin {origin}")
        placed = {layout.cell(index).name for index in top.each_child_cell()}
        empty = sorted(name for name in placed if layout.cell(name).bbox().empty())
        result("gds_cells", bool(placed) and not empty, f"{len(placed)} cells placed, empty {empty[:4]}")

        # Pins against the obstructions of their own layer. Within the
        # layer's widest spacing of a pin, the abstract may obstruct only
        # metal of other nets that is drawn there, and that at the spacing
        # its width asks, and every such shape must be obstructed.
        layer_map = read_layer_map(args.layer_map)
        blocked = []
        hidden = []
        notches = {}
        shapes = 0
        for name, pin in sorted(pins.items()):
            for layer, box in pin["shapes"]:
                shapes += 1
                if layer not in spacing or layer not in layer_map:
                    blocked.append(f"{name} {layer} no rule")
                    continue
                widest = spacing_for(spacing[layer], float("inf"))
                pin_box = kdb.DBox(*box).to_itype(layout.dbu)
                opening = kdb.DBox(*box).enlarged(widest, widest).to_itype(layout.dbu)
                notches.setdefault(layer, kdb.Region()).insert(opening)
                index = layout.find_layer(*layer_map[layer])
                metal = kdb.Region(top.begin_shapes_rec_touching(index, opening)).merged() & kdb.Region(opening)
                other = metal - metal.interacting(kdb.Region(pin_box))
                near = cover.get(layer, kdb.Region()) & kdb.Region(opening)
                if not (near - other).is_empty():
                    blocked.append(f"{name} {layer}")
                else:
                    # The width is taken from the whole shape, and the gap
                    # from its rectangles, because an L or U of narrow wires
                    # can wrap round the pin with its box over the pin.
                    for polygon in near.merged().each():
                        edge = polygon.bbox()
                        width = min(edge.width(), edge.height()) * layout.dbu
                        gaps = []
                        for piece in polygon.decompose_trapezoids(kdb.Polygon.TD_htrapezoids):
                            part = piece.bbox()
                            gap_x = max(0, part.left - pin_box.right, pin_box.left - part.right)
                            gap_y = max(0, part.bottom - pin_box.top, pin_box.bottom - part.top)
                            gaps.append((gap_x ** 2 + gap_y ** 2) ** 0.5 * layout.dbu)
                        if min(gaps) < spacing_for(spacing[layer], width) - 1e-6:
                            blocked.append(f"{name} {layer} {width:.2f} um shape {min(gaps):.3f} um away")
                if not (other - cover.get(layer, kdb.Region())).is_empty():
                    hidden.append(f"{name} {layer}")
        result("lef_pin_access", shapes > 0 and not blocked,
               f"{shapes} pin shapes on {' '.join(sorted(notches))}; {len(blocked)} under or within spacing "
               f"of an obstruction {blocked[:4]}")
        result("lef_pin_openings", shapes > 0 and not hidden,
               f"{shapes} openings; other metal of the GDS left unobstructed in {len(hidden)} {hidden[:4]}")

        # Every metal layer that holds a shape is obstructed over the whole
        # block, but for the openings around the pins of that layer.
        uncovered = []
        used = []
        whole = kdb.Region(kdb.DBox(0, 0, size[0], size[1]).to_itype(0.001)) if size else kdb.Region()
        for name, (number, datatype) in layer_map.items():
            index = layout.find_layer(number, datatype)
            if index is None or top.dbbox_per_layer(index).empty():
                continue
            used.append(name)
            if whole.is_empty() or not (whole - cover.get(name, kdb.Region())
                                        - notches.get(name, kdb.Region())).is_empty():
                uncovered.append(name)
        result("lef_obstructions", bool(used) and not uncovered,
               f"layers used {' '.join(used)}; not obstructed outside the pin openings {' '.join(uncovered)}")
    else:
        result("lef_pin_access", False, "no single top cell in the GDS to search")

    # Self-contained constraints, each exception under a comment
    for mode in MODES:
        path = os.path.join(views, f"weardec_{mode}.sdc")
        with open(path) as source:
            lines = [line.strip() for line in source]
        code = [line for line in lines if line and not line.startswith("#")]
        sourced = [line for line in code if re.match(r"(source|read_sdc|include)\b", line)
                   or re.search(r"sdc_mode|clock_tree_built|at_mean_arrival|mean_clock_arrival", line)]
        bare = []
        commented = False
        for line in lines:
            if line.startswith("#"):
                commented = True
            elif not line:
                commented = False
            elif line.split()[0] in EXCEPTIONS:
                if not commented:
                    bare.append(line[:60])
            else:
                commented = False
        exceptions = sum(1 for line in code if line.split()[0] in EXCEPTIONS)
        result(f"sdc {mode}", not sourced and not bare and exceptions > 0,
               f"{exceptions} exceptions, {len(bare)} without a reason {bare[:2]}, "
               f"{len(sourced)} lines that need the project {sourced[:2]}")

    # Sessions that read the views
    logs = ["block.log"] + [f"timing_{mode}_{corner}.log" for mode in MODES for corner in CORNERS]
    messages = []
    for name in logs:
        path = os.path.join(args.readback, name)
        if not os.path.isfile(path):
            messages.append(f"{name} missing")
            continue
        with open(path) as source:
            messages += [f"{name}: {line.strip()}" for line in source
                         if re.match(r"\[(WARNING|ERROR)|Error", line)]
    result("readback_logs", not messages, f"{len(logs)} sessions, {len(messages)} warnings or errors {messages[:2]}")

    # Timing of the views against sign-off
    if not os.path.isfile(args.report):
        result("signoff_report", False, f"{args.report} is missing")
        return
    # The run must have read this layout and this GDS. Both layouts' views
    # are named weardec.*, and the digests tell them apart: those that
    # the report lists for its inputs, and those written beside it.
    with open(args.report) as source:
        report = json.load(source)
    inputs = report.get("inputs", {})
    mismatch = []
    digests = []
    for own, suffix, side_file in ((args.layout, "/final.def", "final.def.sha256"),
                                   (os.path.join(views, "weardec.gds"), "/6_final.gds", "final.gds.sha256")):
        with open(own, "rb") as source:
            digest = hashlib.sha256(source.read()).hexdigest()
        digests.append(digest[:12])
        listed = [value for key, value in inputs.items() if key.endswith(suffix)]
        side_path = os.path.join(os.path.dirname(args.report), side_file)
        if os.path.isfile(side_path):
            listed.append(open(side_path).read().split()[0])
        if not listed or any(value != digest for value in listed):
            mismatch.append(f"{own} {digest[:12]} against {[value[:12] for value in listed]}")
    if mismatch:
        result("signoff_report", False, f"{report.get('name')} did not read the layout of these views: {'; '.join(mismatch)}")
        return
    figures = report.get("figures", {})
    period = figures.get("period_ns")
    result("signoff_report", period is not None,
           f"{args.report} ({report.get('name')}) on DEF {digests[0]} and GDS {digests[1]}, period {period} ns")
    if period is None:
        return
    bound = AGREEMENT * period
    print(f"{'mode':13} {'corner':7} {'setup':>8} {'sign-off':>8} {'hold':>8} {'sign-off':>8}")
    for mode in MODES:
        for corner, name in CORNERS.items():
            path = os.path.join(args.readback, f"{mode}_{corner}.txt")
            lines = [line.split() for line in open(path) if line.strip()] if os.path.isfile(path) else []
            slack = [line for line in lines if line[0] == "slack"]
            faults = [" ".join(line[3:]) for line in lines if line[0] != "slack"]
            setup_figure = figures.get(f"setup_slack_{mode}_{name}_ns")
            hold_figure = figures.get(f"hold_slack_{mode}_{name}_ns")
            if len(slack) != 1 or setup_figure is None or hold_figure is None:
                result(f"slack {mode} {corner}", False,
                       f"{len(slack)} results, sign-off figures {setup_figure} {hold_figure}")
                continue
            setup, hold = float(slack[0][3]), float(slack[0][4])
            print(f"{mode:13} {corner:7} {setup:8.3f} {setup_figure:8.3f} {hold:8.3f} {hold_figure:8.3f}")
            agree = abs(setup - setup_figure) <= bound and abs(hold - hold_figure) <= bound
            result(f"slack {mode} {corner}", agree and not faults,
                   f"setup {setup - setup_figure:+.3f} ns, hold {hold - hold_figure:+.3f} ns from sign-off "
                   f"(bound {bound:.3f}) {faults[:2]}")

            # The constraints as read back equal those of the project on the layout.
            written = os.path.join(args.readback, f"{mode}_{corner}.sdc")
            reference = os.path.join(args.readback, f"{mode}.reference.sdc")
            if not (os.path.isfile(written) and os.path.isfile(reference)):
                result(f"sdc_equal {mode} {corner}", False, "no constraints written")
                continue
            read_back = Counter(sdc_commands(written))
            project = Counter(sdc_commands(reference))
            extra = list((read_back - project).elements())
            lost = list((project - read_back).elements())
            result(f"sdc_equal {mode} {corner}", not extra and not lost and bool(project),
                   f"{sum(project.values())} commands; {len(lost)} lost {lost[:1]}, {len(extra)} added {extra[:1]}")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        result("read_views", False, f"{type(error).__name__}: {error}")
    print(f"read_views: {failures} failed")
    sys.exit(1 if failures else 0)
