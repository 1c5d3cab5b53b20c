#!/usr/bin/env python3
# =============================================================================
# ir_report.py : IR record tables from a sign-off run
# =============================================================================
"""Usage: ir_report.py SIGNOFF_DIR OUT.rst --layout NAME --commit HASH

Writes the tables of runs/ir_report.rst from the files that the sign-off
power and ir checks leave in SIGNOFF_DIR, and exits 1 on a missing input or
a limit that is not met.
"""

import argparse
import collections
import csv
import json
import math
import re
import sys

MARGIN = 1.25
LIMIT_PCT = 2.0
ARRAY_PREFIX = "u_viterbi.u_array."
TOLERANCE = 0.006
BUCKET_UM = 50.0
NEAREST_VIA_UM = 10.0

failures = []


def fail(message):
    print(f"ir_report: FAIL: {message}")
    sys.exit(1)


def miss(message):
    print(f"ir_report: FAIL: {message}")
    failures.append(message)


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def script_list(path, name):
    match = re.search(r"set ::so::%s \[list (.*?)\]\n" % name, read(path))
    if not match:
        fail(f"no ::so::{name} in {path}")
    return re.findall(r'"([^"]*)"', match.group(1))


def table(rows, header):
    widths = [max(len(str(row[k])) for row in [header] + rows) for k in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(v).ljust(w) for v, w in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


# =============================================================================
# Workload window and activity
# =============================================================================

def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for line in open(path):
        match = pattern.match(line.rstrip("\n"))
        if match:
            name = match.group(1).replace("\\", "")
            activity[name] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"no activity in {path}")
    return activity


def workload(signoff_dir, activity):
    command = read(f"{signoff_dir}/activity/run.log.cmd")
    log = read(f"{signoff_dir}/activity/run.log")
    figures = dict(re.findall(r"^FIGURE (\S+) (\S+)$", log, re.M))
    window = re.search(r"\+so_from_ns=(\S+) \+so_to_ns=(\S+)", command)
    test = re.search(r"\+test=(\S+)", command)
    case = re.search(r"^case (\S+): (\d+) beats, (\d+) packets, (\d+) frames, (\d+) stream beats, "
                     r"threshold (\d+)", log, re.M)
    for key in ("virus_start_ns", "virus_end_ns", "cycles"):
        if key not in figures:
            fail(f"no FIGURE {key} in the workload run")
    if not window or not test or not case:
        fail("workload run command or case line not found")
    if "BENCH PASS" not in log:
        fail("the workload run did not pass")
    start, end = float(window.group(1)), float(window.group(2))
    if abs(start - float(figures["virus_start_ns"])) > 0.01 or abs(end - float(figures["virus_end_ns"])) > 0.01:
        fail("the activity window is not the virus window")
    clock_hz = activity["clk"][0] / 2.0
    period_ns = 1e9 / clock_hz
    cycles = (end - start) / period_ns
    beats = int(case.group(2))
    return {
        "test": test.group(1), "start": start, "end": end, "period": period_ns, "cycles": cycles,
        "case": case.group(1), "beats": beats, "packets": int(case.group(3)), "frames": int(case.group(4)),
        "stream": int(case.group(5)), "threshold": int(case.group(6)),
        "rate": figures.get("payload_msteps_per_s", "-"), "clock_hz": clock_hz,
    }


def window_tables(window, activity):
    soft = [activity[name] for name in activity if re.match(r"sym_soft[01]\[\d\]$", name)]
    if len(soft) != 12:
        fail(f"{len(soft)} soft-value bits in the activity, 12 expected")
    per_cycle = sum(rate for rate, _ in soft) / len(soft) / window["clock_hz"]
    erasure_bits = [activity.get(f"u_rs.u_keyeq.erasures[{k}]$_DFFE_PN0P_.Q") for k in range(4)]
    if None in erasure_bits:
        fail("no activity of the key-equation erasure count")
    rate_bits = [activity.get(f"cfg_rate[{k}]") for k in range(2)]
    code = activity.get("cfg_code")

    rows = [
        ("Bench run", f"``+test={window['test']}``, case ``{window['case']}``"),
        ("Window", f"{window['start']:,.2f} to {window['end']:,.2f} ns"),
        ("Length", f"{window['end'] - window['start']:,.0f} ns, {window['cycles']:,.0f} cycles of "
                   f"``clk`` at {window['period']:.2f} ns"),
        ("Packets, frames", f"{window['packets']}, {window['frames']} (threshold {window['threshold']})"),
        ("Beats taken", f"{window['beats']:,}, {window['beats'] / window['cycles']:.3f} per cycle"),
        ("Stream beats", f"{window['stream']:,}"),
        ("Payload rate", f"{float(window['rate']):.2f} M steps/s"),
        ("``sym_valid`` high", f"{100 * activity['sym_valid'][1]:.1f}% of the window"),
        ("``sym_ready`` high", f"{100 * activity['sym_ready'][1]:.1f}% of the window"),
        ("Soft value bits", f"{per_cycle:.3f} toggles per bit and cycle, "
                            f"{100 * sum(d for _, d in soft) / len(soft):.1f}% high"),
        ("``cfg_rate``, ``cfg_code``", f"rate bit 1 high {100 * rate_bits[1][1]:.2f}%, bit 0 "
                                       f"{100 * rate_bits[0][1]:.2f}%, code high {100 * code[1]:.2f}%"),
        ("Erasures loaded per codeword", "bit 3 high {:.1f}%, bits 0 to 2 high {:.1f}%, {:.1f}%, {:.1f}%".format(
            *(100 * erasure_bits[k][1] for k in (3, 0, 1, 2)))),
    ]
    return table(rows, ("Item", "Value"))


def macro_table(window, activity, power, cells):
    macros = sorted(name for name in cells if cells[name].startswith("RM_"))
    if len(macros) != 10:
        miss(f"{len(macros)} SRAM macros in the power file, 10 expected")
    rows = []
    for name in macros:
        label = name.split(".")[0].replace("u_", "").upper()
        ports = []
        for port in ("A", "B"):
            enable = activity.get(f"{name}.{port}_MEN")
            clock = activity.get(f"{name}.{port}_CLK")
            if enable is None or clock is None:
                ports.append(None)
                continue
            edges = clock[0] / 2.0 / window["clock_hz"]
            ports.append((enable[1], edges))
        if ports[0] is None:
            miss(f"{label}: no port A activity in the activity file")
            continue
        active = any(p is not None and p[0] > 0 and p[1] > 0 for p in ports)
        if not active:
            miss(f"{label}: no enable activity in the power-virus window")
        cell = cells[name].replace("RM_IHPSG13_", "").replace("_c2_bm_bist", "")
        port_b = ports[1]
        rows.append((label, cell,
                     f"{100 * ports[0][0]:.1f}%", f"{ports[0][1]:.3f}",
                     f"{100 * port_b[0]:.1f}%" if port_b else "-", f"{port_b[1]:.3f}" if port_b else "-",
                     f"{1000 * power[name]['total']:.3f}", "yes" if active else "NO"))
    return table(rows, ("Memory", "Macro", "A MEN high", "A edges/cycle", "B MEN high", "B edges/cycle",
                        "Power (mW)", "Active"))


# =============================================================================
# Power by group
# =============================================================================

def read_power(path):
    power = {}
    cells = {}
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        for row in reader:
            power[row["instance"]] = {
                "internal": float(row["internal_w"]), "switching": float(row["switching_w"]),
                "leakage": float(row["leakage_w"]), "total": float(row["total_w"]),
            }
            cells[row["instance"]] = row["cell"]
    if not power:
        fail(f"no instances in {path}")
    return power, cells


def read_liberty_pins(paths):
    """Output and clock pins of each cell."""
    outputs = collections.defaultdict(set)
    clocks = collections.defaultdict(set)
    for path in paths:
        cell = None
        pin = None
        depth = 0
        pin_depth = None
        for line in open(path):
            match = re.match(r'\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line)
            if match and depth == 1:
                cell = match.group(1)
            match = re.match(r'\s*(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)', line)
            if match and cell and depth == 2:
                pin = match.group(2)
                pin_depth = depth
            if pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                outputs[cell].add(pin)
            if pin and re.match(r"\s*clock\s*:\s*\"?true", line):
                clocks[cell].add(pin)
            depth += line.count("{") - line.count("}")
            if pin and depth <= pin_depth:
                pin = None
            if depth <= 1:
                cell = None
    if not outputs:
        fail("no output pins found in the Liberty files")
    return outputs, clocks


def read_netlist(path):
    """Instances with their pin connections, and the top's output ports."""
    text = re.sub(r"//[^\n]*", "", read(path))
    module = re.search(r"\bmodule\s+\S+\s*\((.*?)\);(.*)\bendmodule", text, re.S)
    if not module:
        fail(f"no module in {path}")
    body = module.group(2)
    outputs = set()
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"(input|output|inout|wire)\b(.*)", statement, re.S)
        if match:
            if match.group(1) == "output":
                declaration = match.group(2).strip()
                bits = re.match(r"\[(\d+):(\d+)\]\s*(.*)", declaration, re.S)
                names = re.findall(r"(\\\S+|[A-Za-z_][\w$]*)", bits.group(3) if bits else declaration)
                for name in names:
                    name = name.lstrip("\\")
                    if bits:
                        high, low = int(bits.group(1)), int(bits.group(2))
                        for index in range(min(high, low), max(high, low) + 1):
                            outputs.add(f"{name}[{index}]")
                    else:
                        outputs.add(name)
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            if statement.startswith("assign"):
                fail(f"assign statement in the netlist: {statement[:80]}")
            continue
        cell, name, body_text = match.groups()
        pins = {}
        for pin, nets in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body_text):
            names = [n.strip().lstrip("\\").strip() for n in nets.strip().strip("{}").split(",")]
            pins[pin] = [n for n in names if n and not re.match(r"^\d+'[bh]", n)]
        instances[name.lstrip("\\")] = (cell, pins)
    if not instances:
        fail(f"no instances in {path}")
    return instances, outputs


def acs_array_cells(instances, outputs_of, clocks_of, sequential, top_outputs):
    """Registers of the ACS array and the logic that feeds only them."""
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            if pin in outputs_of.get(cell, ()):
                for net in nets:
                    drivers[net] = name

    def cone(endpoints):
        seen = set()
        stack = list(endpoints)
        while stack:
            net = stack.pop()
            driver = drivers.get(net)
            if driver is None or driver in seen or driver in sequential:
                continue
            seen.add(driver)
            cell, pins = instances[driver]
            for pin, nets in pins.items():
                if pin not in outputs_of.get(cell, ()):
                    stack.extend(nets)
        return seen

    array_inputs = []
    other_inputs = list(top_outputs)
    for name in sequential:
        if name not in instances:
            continue
        cell, pins = instances[name]
        for pin, nets in pins.items():
            if pin in outputs_of.get(cell, ()) or pin in clocks_of.get(cell, ()):
                continue
            (array_inputs if name.startswith(ARRAY_PREFIX) else other_inputs).extend(nets)
    registers = {name for name in sequential if name.startswith(ARRAY_PREFIX)}
    if not registers:
        fail(f"no registers under {ARRAY_PREFIX}")
    logic = cone(array_inputs) - cone(other_inputs)
    return registers, logic


def power_tables(signoff_dir, report, power, cells, array_registers, array_logic, clock_cells):
    figures = report["figures"]
    groups = collections.OrderedDict((key, {"count": 0, "internal": 0.0, "switching": 0.0,
                                            "leakage": 0.0, "total": 0.0})
                                     for key in ("SRAM macros (10)", "Clock tree", "ACS array registers",
                                                 "ACS array logic", "Rest of the logic", "Fill and antenna cells"))
    for name, values in power.items():
        if cells[name].startswith("RM_"):
            key = "SRAM macros (10)"
        elif name in clock_cells:
            key = "Clock tree"
        elif name in array_registers:
            key = "ACS array registers"
        elif name in array_logic:
            key = "ACS array logic"
        elif re.match(r"sg13g2_(fill|decap|antenna)", cells[name]):
            key = "Fill and antenna cells"
        else:
            key = "Rest of the logic"
        groups[key]["count"] += 1
        for field in ("internal", "switching", "leakage", "total"):
            groups[key][field] += values[field]
    total = sum(g["total"] for g in groups.values())
    if abs(total * 1000 - figures["power_mw"]) > 0.01 * figures["power_mw"]:
        miss(f"instance power adds to {total * 1000:.3f} mW, sign-off gives {figures['power_mw']:.3f} mW")
    rows = []
    for key, group in groups.items():
        rows.append((key, f"{group['count']:,}", f"{1000 * group['internal']:.2f}",
                     f"{1000 * group['switching']:.2f}", f"{1000 * group['leakage']:.3f}",
                     f"{1000 * group['total']:.2f}", f"{100 * group['total'] / total:.1f}%"))
    rows.append(("Total", f"{len(power):,}", f"{figures['internal_power_mw']:.2f}",
                 f"{figures['switching_power_mw']:.2f}", f"{figures['leakage_power_mw']:.3f}",
                 f"{figures['power_mw']:.2f}", "100.0%"))
    split = table(rows, ("Group", "Instances", "Internal (mW)", "Switching (mW)", "Leakage (mW)",
                         "Total (mW)", "Share"))
    stock = table([
        ("Sequential", f"{figures['sequential_power_mw']:.2f}"),
        ("Combinational", f"{figures['combinational_power_mw']:.2f}"),
        ("Clock", f"{figures['clock_power_mw']:.2f}"),
        ("Macro", f"{figures['macro_power_mw']:.2f}"),
        ("Pad", f"{figures['pad_power_mw']:.2f}"),
        ("Total", f"{figures['power_mw']:.2f}"),
        ("Energy in the window", f"{figures['workload_energy_nj'] / 1000:.2f} uJ"),
    ], ("Sign-off group", "Power (mW)"))
    return split, stock


# =============================================================================
# Static drop
# =============================================================================

def drop_table(signoff_dir, report, array_cells):
    items = {item["name"]: item["text"] for item in report["checks"]["ir"]["items"]}
    rows = []
    worst_of = {}
    supply = None
    for net in ("VDD", "VSS"):
        log = read(f"{signoff_dir}/ir/{net}.log")
        values = dict(re.findall(r"^(Supply voltage|Worstcase IR drop|Average IR drop)\s*:\s*(\S+) V", log, re.M))
        if len(values) != 3:
            fail(f"IR report section missing in ir/{net}.log")
        volts = float(values["Supply voltage"])
        if volts > 0:
            supply = volts
        array_drops = []
        all_drops = []
        with open(f"{signoff_dir}/ir/{net}.voltage.csv") as handle:
            reader = csv.reader(handle)
            next(reader)
            for row in reader:
                drop = (volts - float(row[5])) if volts > 0 else float(row[5])
                all_drops.append(drop)
                if row[0] in array_cells:
                    array_drops.append(drop)
        if not array_drops:
            fail(f"no ACS array pins in ir/{net}.voltage.csv")
        worst_of[net] = (float(values["Worstcase IR drop"]), float(values["Average IR drop"]),
                         items.get(f"drop/{net}", "-"), max(array_drops), sum(array_drops) / len(array_drops),
                         sum(all_drops) / len(all_drops))
    if supply is None:
        fail("no supply voltage in the IR reports")
    for net, (worst, average, item, array_worst, array_mean, mean) in worst_of.items():
        location = re.search(r"at (\S+) \(([\d.]+), ([\d.]+)\)", item)
        where = f"{location.group(1)} ({float(location.group(2)):.1f}, {float(location.group(3)):.1f})" \
            if location else "-"
        scaled = MARGIN * worst
        if 100 * scaled / supply >= LIMIT_PCT:
            miss(f"{net}: {1000 * scaled:.2f} mV at {MARGIN} times the power is not under {LIMIT_PCT}%")
        rows.append((net, f"{1000 * worst:.2f}", f"{100 * worst / supply:.3f}%", where,
                     f"{1000 * mean:.2f}", f"{1000 * array_worst:.2f} / {1000 * array_mean:.2f}",
                     f"{1000 * scaled:.2f}", f"{100 * scaled / supply:.3f}%"))
    return table(rows, ("Rail", "Worst (mV)", f"Of {supply:.1f} V", "Worst pin (um)", "Mean (mV)",
                        "ACS array worst / mean (mV)", "1.25 x (mV)", "1.25 x (%)")), supply


# =============================================================================
# Current density
# =============================================================================

def read_tech(path):
    layers = {}
    order = []
    name = None
    for line in open(path):
        line = line.split("#", 1)[0]
        words = line.split()
        if len(words) == 2 and words[0] == "LAYER" and name is None:
            name = words[1]
            layers[name] = {"type": None, "limit": None}
            order.append(name)
        elif name and words[:1] == ["TYPE"]:
            layers[name]["type"] = words[1].rstrip(";")
        elif name and words[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
            layers[name]["limit"] = float(words[2].rstrip(";"))
        elif name and words[:2] == ["END", name]:
            name = None
    return layers, order


def read_def_supply(path, net):
    """Wire and via shapes of one special net, in um, and the macro pins it joins."""
    units = None
    vias = {}
    shapes = collections.defaultdict(list)
    placed_vias = []
    pins = set()
    text = read(path)
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    if section:
        for statement in section.group(1).split(";"):
            words = statement.split()
            if not words or words[0] != "-":
                continue
            definition = {"rows": 1, "columns": 1}
            for k, word in enumerate(words):
                if word == "CUTSIZE":
                    definition["cut"] = (float(words[k + 1]) / units, float(words[k + 2]) / units)
                elif word == "CUTSPACING":
                    definition["spacing"] = (float(words[k + 1]) / units, float(words[k + 2]) / units)
                elif word == "ENCLOSURE":
                    definition["enclosure"] = [float(v) / units for v in words[k + 1:k + 5]]
                elif word == "LAYERS":
                    definition["layers"] = words[k + 1:k + 4]
                elif word == "ROWCOL":
                    definition["rows"], definition["columns"] = int(words[k + 1]), int(words[k + 2])
                elif word in ("ORIGIN", "OFFSET", "RECT", "POLYGON", "PATTERN"):
                    fail(f"via {words[1]} uses {word}, which this script does not read")
            if "cut" not in definition or "layers" not in definition:
                fail(f"via {words[1]} is not a generated via")
            definition.setdefault("spacing", (0.0, 0.0))
            definition.setdefault("enclosure", [0.0, 0.0, 0.0, 0.0])
            vias[words[1]] = definition

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not section:
        fail(f"no SPECIALNETS in {path}")
    statement = None
    for candidate in section.group(1).split(";"):
        if re.match(r"\s*- %s\b" % re.escape(net), candidate):
            statement = candidate
            break
    if statement is None:
        fail(f"no special net {net} in {path}")
    header = statement.split("+", 1)[0]
    pins = set(re.findall(r"\(\s*\*\s+(\S+)\s*\)", header))
    routes = re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)\s|\bNEW\s", statement.split("+", 1)[1])
    for route in routes[1:]:
        words = route.replace("(", " ( ").replace(")", " ) ").split()
        layer = words[0]
        width = float(words[1]) / units
        points = []
        via = None
        k = 2
        while k < len(words):
            if words[k] == "(":
                x = words[k + 1]
                y = words[k + 2]
                x = points[-1][0] if x == "*" else float(x) / units
                y = points[-1][1] if y == "*" else float(y) / units
                points.append((x, y))
                k += 4 if words[k + 3] == ")" else 5
                continue
            if words[k] == "+":
                if words[k + 1] in ("RECT", "POLYGON", "VIA"):
                    fail(f"{net} has a {words[k + 1]} shape, which this script does not read")
                k += 2
                continue
            if words[k] in vias:
                via = words[k]
            k += 1
        if via:
            placed_vias.append((via, points[-1]))
            continue
        half = width / 2.0
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            shapes[layer].append((min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half,
                                  "wire"))
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if section:
        for statement in section.group(1).split(";"):
            if not re.search(r"\+ NET %s\b" % re.escape(net), statement):
                continue
            for port in statement.split("+ PORT")[1:] if "+ PORT" in statement else [statement]:
                layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
                place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
                if not layer or not place:
                    fail(f"pin of {net} without a layer box and a placement")
                if place.group(3) != "N":
                    fail(f"pin of {net} in orientation {place.group(3)}, which this script does not read")
                x, y = float(place.group(1)), float(place.group(2))
                box = [float(v) for v in layer.groups()[1:]]
                shapes[layer.group(1)].append(((x + box[0]) / units, (y + box[1]) / units,
                                               (x + box[2]) / units, (y + box[3]) / units, "block pin"))
    for via, (x, y) in placed_vias:
        definition = vias[via]
        bottom, cut, top = definition["layers"]
        array_x = definition["columns"] * definition["cut"][0] + (definition["columns"] - 1) * definition["spacing"][0]
        array_y = definition["rows"] * definition["cut"][1] + (definition["rows"] - 1) * definition["spacing"][1]
        enclosure = definition["enclosure"]
        for layer, ex, ey in ((bottom, enclosure[0], enclosure[1]), (top, enclosure[2], enclosure[3])):
            shapes[layer].append((x - array_x / 2 - ex, y - array_y / 2 - ey, x + array_x / 2 + ex,
                                  y + array_y / 2 + ey, "via"))
    return units, shapes, placed_vias, vias, pins


def add_macro_pins(def_path, lef_paths, units, pins, shapes):
    geometry = {}
    sizes = {}
    for path in lef_paths:
        macro = None
        pin = None
        layer = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "CLASS" and words[1].rstrip(";") == "BLOCK":
                geometry[macro] = collections.defaultdict(list)
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "LAYER":
                layer = words[1]
            elif macro in geometry and pin and words[0] == "RECT" and pin in pins:
                geometry[macro][pin].append((layer, *[float(v) for v in words[1:5]]))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    count = 0
    in_components = False
    for line in open(def_path):
        if line.startswith("COMPONENTS"):
            in_components = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not in_components:
            continue
        match = re.match(r"\s+- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
        if not match or match.group(2) not in geometry or not geometry[match.group(2)]:
            continue
        cell = match.group(2)
        if cell not in sizes:
            continue
        x, y = float(match.group(3)) / units, float(match.group(4)) / units
        width, height = sizes[cell]
        orient = match.group(5)
        if orient not in ("N", "S", "FN", "FS"):
            fail(f"macro {match.group(1)} in orientation {orient}, which this script does not read")
        for rects in geometry[cell].values():
            for layer, x0, y0, x1, y1 in rects:
                if orient in ("S", "FN"):
                    x0, x1 = width - x1, width - x0
                if orient in ("S", "FS"):
                    y0, y1 = height - y1, height - y0
                shapes[layer].append((x + x0, y + y0, x + x1, y + y1, "macro pin"))
                count += 1
    return count


class Index:
    def __init__(self, rects):
        self.buckets = collections.defaultdict(list)
        for rect in rects:
            for bx in range(int(rect[0] // BUCKET_UM), int(rect[2] // BUCKET_UM) + 1):
                for by in range(int(rect[1] // BUCKET_UM), int(rect[3] // BUCKET_UM) + 1):
                    self.buckets[(bx, by)].append(rect)

    def nearest(self, point, limit):
        x, y = point
        best = None
        column, row = int(x // BUCKET_UM), int(y // BUCKET_UM)
        for bx in (column - 1, column, column + 1):
            for by in (row - 1, row, row + 1):
                for rect in self.buckets.get((bx, by), ()):
                    distance = math.hypot((rect[0] + rect[2]) / 2 - x, (rect[1] + rect[3]) / 2 - y)
                    if distance <= limit and (best is None or distance < best[5]):
                        best = (*rect, distance)
        return best

    def holding(self, points):
        x, y = points[0]
        found = []
        for rect in self.buckets.get((int(x // BUCKET_UM), int(y // BUCKET_UM)), ()):
            if all(rect[0] - TOLERANCE <= px <= rect[2] + TOLERANCE and rect[1] - TOLERANCE <= py <= rect[3] + TOLERANCE
                   for px, py in points):
                found.append(rect)
        return found


def density_table(signoff_dir, net, lef_paths, tech, order):
    layout_def = f"{signoff_dir}/layout/final.def"
    units, shapes, placed_vias, vias, pins = read_def_supply(layout_def, net)
    macro_rects = add_macro_pins(layout_def, lef_paths, units, pins, shapes)
    wire_index = {layer: Index([r for r in rects if r[4] != "via"]) for layer, rects in shapes.items()}
    pad_index = {layer: Index([r for r in rects if r[4] == "via"]) for layer, rects in shapes.items()}
    narrowest = {layer: min(min(r[2] - r[0], r[3] - r[1]) for r in rects) for layer, rects in shapes.items() if rects}

    via_index = collections.defaultdict(list)
    for number, (via, (x, y)) in enumerate(placed_vias):
        definition = vias[via]
        bottom, cut, top = definition["layers"]
        array_x = definition["columns"] * definition["cut"][0] + (definition["columns"] - 1) * definition["spacing"][0]
        array_y = definition["rows"] * definition["cut"][1] + (definition["rows"] - 1) * definition["spacing"][1]
        enclosure = max(definition["enclosure"])
        via_index[(bottom, top)].append((x - array_x / 2 - enclosure, y - array_y / 2 - enclosure,
                                         x + array_x / 2 + enclosure, y + array_y / 2 + enclosure, number))
    via_lookup = {pair: Index(rects) for pair, rects in via_index.items()}

    worst = {}
    unmatched = collections.Counter()
    unmatched_worst = collections.defaultdict(float)
    via_current = collections.defaultdict(float)
    via_unmatched = collections.Counter()
    via_far = collections.defaultdict(float)
    via_near = collections.Counter()
    with open(f"{signoff_dir}/ir/{net}.current.csv") as handle:
        reader = csv.reader(handle)
        header = next(reader)
        if len(header) != 7 or header[6] != "Current":
            fail(f"unexpected header in ir/{net}.current.csv: {header}")
        for row in reader:
            layer0, layer1 = row[0], row[3]
            p0 = (float(row[1]), float(row[2]))
            p1 = (float(row[4]), float(row[5]))
            current = abs(float(row[6])) * 1000.0
            if layer0 != layer1:
                pair = (layer0, layer1) if (layer0, layer1) in via_lookup else (layer1, layer0)
                found = via_lookup[pair].holding([p0, p1]) if pair in via_lookup else []
                if not found and pair in via_lookup:
                    found = via_lookup[pair].holding([p1]) or via_lookup[pair].holding([p0])
                if found:
                    via_current[found[0][4]] += current
                    continue
                # The solver may place a via's nodes on its own grid, off the cut array.
                nearest = via_lookup[pair].nearest(p1, NEAREST_VIA_UM) if pair in via_lookup else None
                if nearest is None:
                    via_unmatched[pair] += 1
                    continue
                via_current[nearest[4]] += current
                via_far[pair] = max(via_far[pair], nearest[5])
                via_near[pair] += 1
                continue
            # Both ends on one shape, else the middle, else either end. The solver's stubs from a
            # cell's supply pin to the rail leave the rail by a fraction of a micron.
            middle = ((p0[0] + p1[0]) / 2, (p0[1] + p1[1]) / 2)
            found = []
            for points in ([p0, p1], [middle], [p0], [p1]):
                for index in (wire_index, pad_index):
                    if not found and layer0 in index:
                        found = index[layer0].holding(points)
            horizontal = abs(p1[0] - p0[0]) >= abs(p1[1] - p0[1])
            if found:
                width = min((r[3] - r[1]) if horizontal else (r[2] - r[0]) for r in found)
                kind = min(found, key=lambda r: (r[3] - r[1]) if horizontal else (r[2] - r[0]))[4]
            elif layer0 in narrowest:
                unmatched[layer0] += 1
                unmatched_worst[layer0] = max(unmatched_worst[layer0], current)
                width = narrowest[layer0]
                kind = "unmatched, narrowest shape taken"
            else:
                fail(f"{net}: segment on {layer0}, where the net has no shape")
            density = current / width
            if layer0 not in worst or density > worst[layer0][0]:
                worst[layer0] = (density, current, width, p0, p1, kind)

    for pair, count in via_unmatched.items():
        miss(f"{net}: {count} resistors between {pair[0]} and {pair[1]} lie on no via of the layout")

    via_worst = {}
    for number, current in via_current.items():
        via, (x, y) = placed_vias[number]
        definition = vias[via]
        cut_layer = definition["layers"][1]
        cuts = definition["rows"] * definition["columns"]
        area = cuts * definition["cut"][0] * definition["cut"][1]
        density = current / area
        if cut_layer not in via_worst or density > via_worst[cut_layer][0]:
            via_worst[cut_layer] = (density, current, cuts, area, (x, y), via)

    rows = []
    for layer in order:
        limit = tech[layer]["limit"]
        if layer in worst:
            density, current, width, p0, p1, kind = worst[layer]
            if limit is None:
                miss(f"{net}: {layer} carries current and the technology LEF gives it no limit")
                ratio = "-"
            else:
                ratio = f"{100 * MARGIN * density / limit:.1f}%"
                if MARGIN * density > limit:
                    miss(f"{net}: {layer} at {MARGIN * density:.3f} mA/um is over its {limit} mA/um")
            rows.append((layer, f"({(p0[0] + p1[0]) / 2:.1f}, {(p0[1] + p1[1]) / 2:.1f})", kind, f"{current:.4f}",
                         f"{width:.2f} um", f"{density:.4f} mA/um", f"{limit} mA/um" if limit else "-", ratio,
                         f"{unmatched[layer]} (up to {unmatched_worst[layer]:.4f} mA)" if unmatched[layer] else "0"))
        elif layer in via_worst:
            density, current, cuts, area, (x, y), via = via_worst[layer]
            per_cut = current / cuts
            if limit is None:
                miss(f"{net}: {layer} carries current and the technology LEF gives it no limit")
                ratio = "-"
            else:
                ratio = f"{100 * MARGIN * density / limit:.1f}% ({100 * MARGIN * per_cut / limit:.1f}%)"
                if MARGIN * density > limit:
                    miss(f"{net}: {layer} at {MARGIN * density:.3f} mA/um2 is over its {limit} mA/um2")
            pair = next(p for p in via_index if vias[placed_vias[via_index[p][0][4]][0]]["layers"][1] == layer)
            near = f"{via_near[pair]} to nearest via (up to {via_far[pair]:.1f} um)" if via_near[pair] else "0"
            rows.append((layer, f"({x:.1f}, {y:.1f})", f"{cuts} cuts", f"{current:.4f}",
                         f"{area:.3f} um2", f"{density:.4f} mA/um2", f"{limit} mA/um2" if limit else "-",
                         ratio, near))
    return table(rows, ("Layer", "Worst at (um)", "Shape", "Current (mA)", "Width or cut area", "Density",
                        "LEF limit", "1.25 x of limit", "Unmatched"))


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff_dir")
    parser.add_argument("out")
    parser.add_argument("--layout", required=True)
    parser.add_argument("--commit", required=True)
    args = parser.parse_args()
    signoff_dir = args.signoff_dir.rstrip("/")

    try:
        report = json.load(open(f"{signoff_dir}/report.json"))
    except (OSError, ValueError) as error:
        fail(f"cannot read {signoff_dir}/report.json: {error}")
    for check in ("power", "ir"):
        if check not in report.get("checks", {}):
            fail(f"the sign-off run has no {check} check")
        if report["checks"][check]["status"] != "pass":
            miss(f"the sign-off {check} check did not pass")
    power_item = {item["name"]: item["text"] for item in report["checks"]["power"]["items"]}.get("total", "")
    corner = re.search(r"corner (\S+)", power_item)
    mode = re.search(r"mode (\w+)", power_item)
    if not corner or not mode:
        fail("no corner or mode in the sign-off power result")

    activity = read_activity(f"{signoff_dir}/activity/activity.tcl")
    window = workload(signoff_dir, activity)
    power, cells = read_power(f"{signoff_dir}/power/instances.tsv")
    clock_cells = set()
    sequential = set()
    for line in open(f"{signoff_dir}/power/clocks.log"):
        words = line.split()
        if words[:2] == ["GROUP", "clock"]:
            clock_cells.add(words[2])
        elif words[:2] == ["GROUP", "sequential"]:
            sequential.add(words[2])
    if not clock_cells or not sequential:
        fail("no clock or sequential groups in power/clocks.log")

    outputs_of, clocks_of = read_liberty_pins(script_list(f"{signoff_dir}/power/power.tcl", "libs"))
    instances, top_outputs = read_netlist(f"{signoff_dir}/layout/final.v")
    array_registers, array_logic = acs_array_cells(instances, outputs_of, clocks_of, sequential, top_outputs)
    array_logic -= clock_cells

    window_text = window_tables(window, activity)
    macro_text = macro_table(window, activity, power, cells)
    split_text, stock_text = power_tables(signoff_dir, report, power, cells, array_registers, array_logic,
                                          clock_cells)
    drop_text, _ = drop_table(signoff_dir, report, array_registers | array_logic)

    lefs = script_list(f"{signoff_dir}/layout/export.tcl", "lefs")
    tech, order = read_tech(lefs[0])
    if not any(layer["limit"] for layer in tech.values()):
        fail(f"{lefs[0]} states no current density limits")
    density_text = {net: density_table(signoff_dir, net, lefs, tech, order) for net in ("VDD", "VSS")}

    log_lines = []
    for net in ("VDD", "VSS"):
        for line in read(f"{signoff_dir}/ir/{net}.log").splitlines():
            if re.match(r"(Total power|Supply voltage|Worstcase IR drop|Percentage drop|Maximum current)\s*:", line) \
                    or (re.match(r"Net\s*:", line) and "   " + line not in log_lines):
                log_lines.append("   " + line)
    notes = report["checks"]["power"].get("notes", []) + report["checks"]["ir"].get("notes", [])

    # Each part stands between marker comments, for the record's include directives.
    parts = [
        ("run", "Sign-off run ``{}`` on layout {} at commit {}, sign-off {}, mode ``{}``, corner ``{}``.".format(
            signoff_dir, args.layout, args.commit, report.get("version", "?"), mode.group(1), corner.group(1))),
        ("window", window_text),
        ("macros", macro_text),
        ("power", split_text),
        ("groups", stock_text),
        ("drop", drop_text),
        ("log", "\n".join([".. code-block:: text", ""] + log_lines)),
        ("notes", "\n".join(f"- {note}" for note in notes)),
        ("density-vdd", density_text["VDD"]),
        ("density-vss", density_text["VSS"]),
    ]
    sections = [".. Generated by scripts/ir_report.py from a sign-off run folder. Do not edit.", ""]
    for name, body in parts:
        sections += [f".. begin {name}", "", body, "", f".. end {name}", ""]
    with open(args.out, "w") as handle:
        handle.write("\n".join(sections))
    if failures:
        print(f"ir_report: {len(failures)} failures")
        sys.exit(1)
    print(f"ir_report: PASS, tables written to {args.out}")


if __name__ == "__main__":
    main()
