#!/usr/bin/env python3
# =============================================================================
# model_compare.py : timing model arcs against flat timing
# =============================================================================
# python3 scripts/model_compare.py --views DIR --arcs DIR --out model_arcs.rst
#     [--model-arcs slow=FILE] [--model-lib slow=FILE]

import argparse
import bisect
import os
import re
import sys
from collections import defaultdict

CORNERS = ["slow", "typ", "fast"]
AGREEMENT = 0.02
TABLE_TOLERANCE = 0.002
FIELDS = ["port", "clock", "edge", "kind", "transition", "value", "delay", "margin", "latency", "checked",
          "other_clock", "exception", "pin", "clock_slew", "data_slew", "pin_arrival"]
KINDS = ["setup", "hold", "clock_out_max", "clock_out_min", "comb_max", "comb_min"]

# Port groups by name. A port that no pattern names takes the edge of its
# pin in the abstract.
GROUPS = [
    ("test", ["tck", "tms", "tdi", "tdo", "trst_n", "test_mode", "scan_en", "scan_in[*]", "scan_out[*]"]),
    ("west", ["sym_*", "cfg_*", "clk", "rst_n"]),
    ("east", ["m_axis_*"]),
    ("north", ["s_axil_*"]),
]
GROUP_ORDER = ["west", "east", "north", "south", "test"]
EDGES = {"W": "west", "E": "east", "N": "north", "S": "south"}

# Known differences
# The model writer (tools/views.tcl) leaves out path exceptions written with
# -through or -to, so these arcs differ from flat timing by construction.
KNOWN = [
    ("scan_out[*]", "clock_out_max",
     "set_max_delay -ignore_clock_latency -to scan_out[*] left out, so the model gives the whole "
     "clock-to-output where flat timing counts from the launching clock pin"),
    ("scan_out[*]", "clock_out_min",
     "set_false_path -hold -to scan_out[*] and from clk and s_axil_aclk to tck left out, so the "
     "model has a minimum clock-to-output where flat timing has no hold check"),
    ("tdo", "comb_max",
     "set_false_path -from trst_n -to tdo left out, so the model has the clear arc to tdo where "
     "flat timing has no path"),
    ("tdo", "comb_min",
     "as comb_max, and the hold false path from trst_n leaves flat timing without a minimum "
     "even without the -to exceptions"),
]

failures = 0


def result(status, name, detail):
    global failures
    print(f"{status:5} {name:32} {detail}")
    if status == "FAIL":
        failures += 1


def matches(pattern, name):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


def bus(name):
    return re.sub(r"\[\d+\]$", "[*]", name)


# =============================================================================
# Readers
# =============================================================================

def read_arcs(path, side, corner, exceptions):
    """Arcs of one session by key (port, clock, edge, kind), each a dict of
    transitions, and the faults that make the table unusable."""
    arcs = defaultdict(dict)
    faults = []
    count = None
    seconds = None
    header = None
    if not os.path.isfile(path):
        return arcs, [f"{path} is missing"], None
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if words[:2] == ["#", "side"]:
                header = words[1:7]
                continue
            if not words or words[0] == "#":
                continue
            if count is not None:
                faults.append(f"{os.path.basename(path)}:{number} after the end line")
            elif words[0] == "arc" and len(words) == len(FIELDS) + 1 and words[4] in KINDS:
                arc = dict(zip(FIELDS, words[1:]))
                try:
                    for field in ("value", "delay", "margin", "latency", "checked",
                                  "clock_slew", "data_slew", "pin_arrival"):
                        arc[field] = None if arc[field] == "-" else float(arc[field])
                except ValueError:
                    faults.append(f"{os.path.basename(path)}:{number} unparsed: {line.strip()[:60]}")
                    continue
                if arc["value"] is None:
                    faults.append(f"{os.path.basename(path)}:{number} has no value")
                    continue
                key = (arc["port"], arc["clock"], arc["edge"], arc["kind"])
                arcs[key][arc["transition"]] = arc
            elif words[0] == "error":
                faults.append(f"{os.path.basename(path)}: {' '.join(words[1:])}")
            elif words[0] == "end" and len(words) == 5 and words[2] == "arcs":
                count = int(words[1])
                seconds = int(words[3])
            else:
                faults.append(f"{os.path.basename(path)}:{number} unparsed: {line.strip()[:60]}")
    if header != ["side", side, "corner", corner, "exceptions", exceptions]:
        faults.append(f"{os.path.basename(path)} is not of side {side}, corner {corner}, exceptions "
                      f"{exceptions}: {header}")
    if count is None:
        faults.append(f"{os.path.basename(path)} has no end line")
    elif count != sum(len(transitions) for transitions in arcs.values()):
        faults.append(f"{os.path.basename(path)} ends with {count} arcs but holds "
                      f"{sum(len(transitions) for transitions in arcs.values())}")
    return arcs, faults, seconds


def read_sdc(path):
    clocks = {}
    loads = {}
    derate = {"early": 1.0, "late": 1.0}
    with open(path) as source:
        for line in source:
            match = re.match(r"create_clock -name (\S+) -period ([\d.]+) \[get_ports \{(\S+)\}\]", line)
            if match:
                clocks[match.group(1)] = (float(match.group(2)), match.group(3))
            match = re.match(r"set_load -pin_load ([\d.]+) \[get_ports \{([^}]+)\}\]", line)
            if match:
                for port in match.group(2).split():
                    loads[port] = float(match.group(1))
            match = re.match(r"set_timing_derate -(early|late) ([\d.]+)\s*$", line)
            if match:
                derate[match.group(1)] = float(match.group(2))
    return clocks, loads, derate


def read_lef_edges(path):
    text = open(path).read()
    width, height = (float(value) for value in re.search(r"SIZE ([\d.]+) BY ([\d.]+)", text).groups())
    edges = {}
    for match in re.finditer(r"\n  PIN (\S+)\n(.*?)\n  END \1", text, re.S):
        name, body = match.groups()
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        left, bottom, right, top = (float(value) for value in
                                    re.search(r"RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", body).groups())
        edges[name] = ("W" if left <= 0.01 else "E" if right >= width - 0.01 else
                       "S" if bottom <= 0.01 else "N" if top >= height - 0.01 else "?")
    return edges


# Liberty as nested groups: (name, arguments, attributes, children)
def read_liberty(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    position = 0

    def group():
        nonlocal position
        attributes = defaultdict(list)
        children = []
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                value = tokens[position + 1].strip('"')
                position += 2
                if tokens[position] == ";":
                    position += 1
                attributes[name].append(value)
            elif tokens[position] == "(":
                position += 1
                arguments = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        arguments.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    inner_attributes, inner_children = group()
                    position += 1
                    children.append((name, arguments, inner_attributes, inner_children))
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    attributes[name].append(arguments)
            else:
                raise ValueError(f"unexpected token {tokens[position]!r} after {name!r}")
        return attributes, children

    attributes, children = group()
    if len(children) != 1 or children[0][0] != "library":
        raise ValueError(f"{path} holds no single library group")
    return children[0]


class Table:
    def __init__(self, template, group):
        variables = template.get("variables", [])
        indices = [list(values) for values in template.get("indices", [])]
        attributes = group[2]
        for number in (1, 2):
            if f"index_{number}" in attributes:
                indices[number - 1] = [float(value) for value in
                                       attributes[f"index_{number}"][0][0].split(",")]
        rows = [[float(value) for value in row.split(",")] for row in attributes["values"][0]]
        self.variables = variables
        self.indices = indices
        self.rows = rows

    # Linear within the table and beyond its ends, as the timer extrapolates
    @staticmethod
    def segment(index, value):
        if len(index) == 1:
            return 0, 0, 0.0
        position = min(max(bisect.bisect_right(index, value) - 1, 0), len(index) - 2)
        return position, position + 1, (value - index[position]) / (index[position + 1] - index[position])

    def at(self, values):
        arguments = [values[variable] for variable in self.variables]
        if not arguments:
            return self.rows[0][0]
        low, high, fraction = self.segment(self.indices[0], arguments[0])
        if len(arguments) == 1:
            row = self.rows[0] if len(self.rows) == 1 else [row[0] for row in self.rows]
            return row[low] + fraction * (row[high] - row[low])
        column_low, column_high, column_fraction = self.segment(self.indices[1], arguments[1])

        def along(row):
            return row[column_low] + column_fraction * (row[column_high] - row[column_low])
        first, second = along(self.rows[low]), along(self.rows[high])
        return first + fraction * (second - first)


def model_tables(path):
    """Timing groups of the model by output or constrained pin."""
    library = read_liberty(path)
    templates = {}
    for name, arguments, attributes, _ in library[3]:
        if name == "lu_table_template":
            variables = [attributes[f"variable_{number}"][0] for number in (1, 2, 3)
                         if f"variable_{number}" in attributes]
            indices = [[float(value) for value in attributes[f"index_{number}"][0][0].split(",")]
                       for number in (1, 2, 3) if f"index_{number}" in attributes]
            templates[arguments[0]] = {"variables": variables, "indices": indices}
    templates["scalar"] = {"variables": [], "indices": []}
    cells = [child for child in library[3] if child[0] == "cell"]
    if len(cells) != 1:
        raise ValueError(f"{path} holds {len(cells)} cells")
    pins = {}
    capacitance = {}

    def collect(groups):
        for name, arguments, attributes, children in groups:
            if name == "bus":
                collect(children)
            elif name == "pin":
                timings = []
                for child in children:
                    if child[0] != "timing":
                        continue
                    tables = {table[0]: Table(templates[table[1][0]], table) for table in child[3]}
                    timings.append({"related_pin": child[2].get("related_pin", [""])[0],
                                    "timing_type": child[2].get("timing_type", ["combinational"])[0],
                                    "early": "sdf_cond" in child[2], "tables": tables})
                pins[arguments[0]] = timings
                capacitance[arguments[0]] = float(attributes.get("capacitance", ["0"])[0])
    collect(cells[0][3])
    return library[1][0], pins, capacitance


# =============================================================================
# Checks
# =============================================================================

def check_tables(corner, arcs, pins, capacitance, clocks, loads, derate):
    """Interpolates the model's tables at the slews and loads of the wrapper
    session and compares with the values that the session used. The load of
    an output is the port's load and the model pin's own capacitance, which
    holds the block's wire to the pin. The timer takes the larger of two arcs
    for late and the smaller for early analysis, so each early table (with
    an sdf_cond) must lie at or below its late one."""
    checked = 0
    worst = (0.0, "")
    missing = []
    edge_types = {"rise": "rising", "fall": "falling"}
    for key, transitions in arcs.items():
        port, clock, edge, kind = key
        for transition, arc in transitions.items():
            if kind in ("setup", "hold"):
                types = [f"{name}_{edge_types[edge]}" for name in
                         {"setup": ["setup", "recovery"], "hold": ["hold", "removal"]}[kind]]
                related = clocks.get(clock, (None, clock))[1]
                table = f"{transition}_constraint"
                point = {"related_pin_transition": arc["clock_slew"],
                         "constrained_pin_transition": arc["data_slew"]}
                used = arc["margin"]
            else:
                if kind.startswith("clock_out"):
                    related = clocks.get(clock, (None, clock))[1]
                    types = [f"{edge_types[edge]}_edge"]
                    slew = arc["clock_slew"]
                else:
                    related = clock
                    types = ["combinational", f"combinational_{edge}"]
                    slew = arc["data_slew"]
                table = f"cell_{transition}"
                point = {"input_net_transition": slew,
                         "total_output_net_capacitance": loads.get(port, 0.0) + capacitance.get(port, 0.0)}
                used = None if arc["pin_arrival"] is None else arc["value"] - arc["pin_arrival"]
            values = [timing["tables"][table].at(point) for timing in pins.get(port, [])
                      if timing["related_pin"] == related and timing["timing_type"] in types
                      and table in timing["tables"]]
            expected = None
            if values and kind in ("setup", "hold"):
                expected = max(values)
            elif values:
                expected = max(values) * derate["late"] if kind.endswith("_max") else min(values) * derate["early"]
            if expected is None or used is None:
                missing.append(f"{port} {kind} {clock} {edge} {transition}")
                continue
            checked += 1
            if abs(expected - used) > abs(worst[0]):
                worst = (expected - used, f"{port} {kind} {transition}")

    crossed = []
    for port, timings in pins.items():
        for early in (timing for timing in timings if timing["early"]):
            for late in (timing for timing in timings if not timing["early"]
                         and (timing["related_pin"], timing["timing_type"])
                         == (early["related_pin"], early["timing_type"])):
                for name in set(early["tables"]) & set(late["tables"]):
                    if name.startswith("cell_") and any(
                            value_early > value_late + 1e-6
                            for row_early, row_late in zip(early["tables"][name].rows, late["tables"][name].rows)
                            for value_early, value_late in zip(row_early, row_late)):
                        crossed.append(f"{port} {name}")
    ok = checked > 0 and not missing and abs(worst[0]) <= TABLE_TOLERANCE and not crossed
    result("PASS" if ok else "FAIL", f"model_tables {corner}",
           f"{checked} arcs interpolated, worst {worst[0]:+.4f} ns ({worst[1]}), tolerance "
           f"{TABLE_TOLERANCE} ns; without a table {missing[:3]}; early above late {crossed[:3]}")


def compare(corner, flat, model, bound):
    """Rows of every arc key with its status."""
    rows = []
    for key in sorted(set(flat) | set(model)):
        port, clock, edge, kind = key
        known = [cause for pattern, known_kind, cause in KNOWN if known_kind == kind and matches(pattern, port)]
        flat_arc, model_arc = flat.get(key, {}), model.get(key, {})
        differences = {transition: model_arc[transition]["value"] - flat_arc[transition]["value"]
                       for transition in set(flat_arc) & set(model_arc)}
        one_sided = sorted(set(flat_arc) ^ set(model_arc))
        worst = max(differences.values(), key=abs) if differences else None
        if known:
            status = "listed"
        elif one_sided:
            status = "model only" if not flat_arc else "flat only" if not model_arc else "one transition"
        elif abs(worst) > bound:
            status = "beyond"
        else:
            status = "pass"
        rows.append({"key": key, "worst": worst, "status": status, "one_sided": one_sided,
                     "flat": flat_arc, "model": model_arc, "cause": known[0] if known else ""})
    return rows


# The value that flat timing checks. A bound that ignores clock latency
# counts the arrival from the launching register's clock pin.
def checked_value(arc):
    return arc["checked"] if arc["exception"] == "path_delay" and arc["checked"] is not None else arc["value"]


def value_range(values):
    values = [value for value in values if value is not None]
    if not values:
        return "none"
    low, high = min(values), max(values)
    return f"{low:.3f}" if abs(high - low) < 0.0005 else f"{low:.3f} to {high:.3f}"


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--arcs", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--model-arcs", action="append", default=[])
    parser.add_argument("--model-lib", action="append", default=[])
    args = parser.parse_args()
    model_arcs = dict(item.split("=", 1) for item in args.model_arcs)
    model_libs = dict(item.split("=", 1) for item in args.model_lib)

    # Constraints, bound and port groups
    sdc = os.path.join(args.views, "weardec_func.sdc")
    lef = os.path.join(args.views, "weardec.lef")
    missing = [path for path in (sdc, lef) if not os.path.isfile(path)]
    if missing:
        result("FAIL", "views", f"missing {' '.join(missing)}")
        return
    clocks, loads, derate = read_sdc(sdc)
    if "clk" not in clocks:
        result("FAIL", "views", f"no clock clk in {sdc}")
        return
    bound = AGREEMENT * clocks["clk"][0]
    edges = read_lef_edges(lef)
    groups = {}
    by_edge = []
    for port, edge in edges.items():
        named = [group for group, patterns in GROUPS if any(matches(pattern, port) for pattern in patterns)]
        groups[port] = named[0] if named else EDGES.get(edge, "unplaced")
        if not named:
            by_edge.append(port)
    counts = {group: sum(1 for value in groups.values() if value == group) for group in GROUP_ORDER}
    unplaced = sorted(port for port, group in groups.items() if group not in GROUP_ORDER)
    result("PASS" if groups and not unplaced else "FAIL", "port_groups",
           f"{len(groups)} pins: " + ", ".join(f"{group} {counts[group]}" for group in GROUP_ORDER)
           + f"; by pin edge {by_edge[:4]}; unplaced {unplaced[:4]}")
    print(f"bound {bound:.4f} ns, 2% of the clk period {clocks['clk'][0]} ns")

    summary = []
    beyond = []
    gap = []
    times = []
    for corner in CORNERS:
        paths = {"flat": os.path.join(args.arcs, f"flat_{corner}.txt"),
                 "open": os.path.join(args.arcs, f"open_{corner}.txt"),
                 "model": model_arcs.get(corner, os.path.join(args.arcs, f"model_{corner}.txt"))}
        tables = {}
        faults = []
        for side, path in paths.items():
            tables[side], side_faults, seconds = read_arcs(path, "model" if side == "model" else "flat", corner,
                                                           "from" if side == "open" else "all")
            faults += side_faults
            if not tables[side] and not side_faults:
                faults.append(f"no arcs in {path}")
            times.append((corner, side, seconds))
        result("PASS" if not faults else "FAIL", f"arc_tables {corner}",
               ", ".join(f"{side} {sum(len(value) for value in tables[side].values())}" for side in paths)
               + f" arcs; {faults[:3]}")
        if faults:
            continue

        # Model tables at the wrapper's slews and loads
        lib = model_libs.get(corner, os.path.join(args.views, f"weardec_{corner}.lib"))
        try:
            library, pins, capacitance = model_tables(lib)
        except (OSError, ValueError, KeyError, IndexError) as error:
            result("FAIL", f"model_tables {corner}", f"{lib}: {type(error).__name__}: {error}")
        else:
            if library != f"weardec_{corner}":
                result("FAIL", f"model_tables {corner}", f"{lib} holds library {library}")
            else:
                check_tables(corner, tables["model"], pins, capacitance, clocks, loads, derate)

        # Model against flat timing
        rows = compare(corner, tables["flat"], tables["model"], bound)
        for group in GROUP_ORDER:
            members = [row for row in rows if groups.get(row["key"][0]) == group]
            compared = [row for row in members if row["status"] in ("pass", "beyond")]
            listed = [row for row in members if row["status"] == "listed"]
            failed = [row for row in members if row["status"] not in ("pass", "listed")]
            worst = max(compared, key=lambda row: abs(row["worst"]), default=None)
            summary.append((corner, group, len(compared), len(listed), len(failed), worst))
            if not members:
                continue
            detail = (f"{len(compared)} arcs compared, {len(listed)} listed, {len(failed)} failed"
                      + (f", worst {worst['worst']:+.4f} ns ({' '.join(worst['key'])})" if worst else ""))
            result("PASS" if not failed and compared else "FAIL", f"arcs {corner} {group}", detail)
        unknown = [row for row in rows if row["key"][0] not in groups]
        if unknown:
            result("FAIL", f"arcs {corner} ports", f"not in the abstract {[row['key'][0] for row in unknown][:4]}")
        for row in rows:
            port, clock, edge, kind = row["key"]
            if row["status"] in ("pass", "listed"):
                continue
            beyond.append((corner, row))
            if row["status"] == "beyond":
                transition = max(set(row["flat"]) & set(row["model"]),
                                 key=lambda name: abs(row["model"][name]["value"] - row["flat"][name]["value"]))
                detail = (f"model {row['model'][transition]['value']:.4f} flat "
                          f"{row['flat'][transition]['value']:.4f} ns ({row['worst']:+.4f}, {transition}, "
                          f"bound {bound:.4f})")
            else:
                detail = f"{row['status']} {' '.join(row['one_sided'])}"
            result("FAIL", f"arc {corner} {port} {kind} {clock} {edge}", detail)

        # Every arc that the left-out exceptions change is listed.
        changed = []
        for key in sorted(set(tables["flat"]) | set(tables["open"])):
            flat_arc, open_arc = tables["flat"].get(key, {}), tables["open"].get(key, {})
            if set(flat_arc) != set(open_arc) or any(
                    abs(flat_arc[name]["value"] - open_arc[name]["value"]) > 0.001 for name in flat_arc):
                changed.append(key)
        unlisted = [key for key in changed
                    if not any(kind == key[3] and matches(pattern, key[0]) for pattern, kind, _ in KNOWN)]
        result("PASS" if not unlisted else "FAIL", f"exceptions {corner}",
               f"{len(changed)} arcs change without the -to and -through exceptions, not listed "
               f"{[' '.join(key) for key in unlisted][:3]}")

        # Known differences, each against flat timing without the left-out exceptions
        for pattern, kind, cause in KNOWN:
            members = [row for row in rows if row["key"][3] == kind and matches(pattern, row["key"][0])]
            if not members:
                result("FAIL", f"known {corner} {pattern} {kind}", "matches no arc")
                continue
            off = []
            absent = 0
            for row in members:
                open_arc = tables["open"].get(row["key"], {})
                for transition, arc in row["model"].items():
                    if transition not in open_arc:
                        absent += 1
                    elif abs(arc["value"] - open_arc[transition]["value"]) > bound:
                        off.append(f"{row['key'][0]} {transition}")
            flat_values = [checked_value(arc) for row in members for arc in row["flat"].values()]
            open_values = [arc["value"] for row in members for arc in tables["open"].get(row["key"], {}).values()]
            model_values = [arc["value"] for row in members for arc in row["model"].values()]
            result("LIST" if not off else "FAIL", f"known {corner} {pattern} {kind}",
                   f"{len(members)} arcs, flat {value_range(flat_values)}, without the exceptions "
                   f"{value_range(open_values)}, model {value_range(model_values)} ns; "
                   f"{absent} absent without the exceptions, beyond the bound there {off[:3]}")
            by_port = defaultdict(list)
            for row in members:
                by_port[(bus(row["key"][0]), row["key"][1], row["key"][2])].append(row)
            for (port, clock, edge), port_rows in sorted(by_port.items()):
                differences = [arc["value"] - checked_value(row["flat"][transition])
                               for row in port_rows for transition, arc in row["model"].items()
                               if transition in row["flat"]]
                gap.append((corner, f"{port} from {clock} {edge}", kind, len(port_rows),
                            value_range(checked_value(arc) for row in port_rows for arc in row["flat"].values()),
                            value_range(arc["value"] for row in port_rows
                                        for arc in tables["open"].get(row["key"], {}).values()),
                            value_range(arc["value"] for row in port_rows for arc in row["model"].values()),
                            value_range(differences) if differences else "whole arc"))

    # Tables
    out = []
    south = " No port other than the test pins lies on the south edge." if counts["south"] == 0 else ""
    out.append("The following table gives the arcs of each corner and port group that were compared, the arcs "
               "listed as known differences, and the worst difference of the model from flat timing (model "
               f"minus flat). An arc is one port, related clock or pin, edge and kind, compared at the rising "
               f"and the falling transition. The bound is {bound:.4f} ns.{south}")
    out.append("")
    table_rows = []
    for corner, group, compared, listed, failed, worst in summary:
        if worst:
            table_rows.append((corner, group, compared, listed, failed, f"{worst['worst']:+.4f}",
                               f"{abs(worst['worst']):.4f}", f"{worst['key'][0]} {worst['key'][3]}"))
        else:
            table_rows.append((corner, group, compared, listed, failed, "-", "-", "no port"
                               if counts[group] == 0 else "-"))
    out.append(rst_table(("Corner", "Group", "Arcs", "Listed", "Failed", "Worst (ns)", "Abs (ns)", "Worst arc"),
                         table_rows))
    out.append("")
    out.append("The following table gives the known differences, which the comparison reports as listed.")
    out.append("")
    out.append(rst_table(("Ports", "Kind", "Cause"), [(pattern, kind, cause) for pattern, kind, cause in KNOWN]))
    out.append("")
    out.append("The following table gives the arcs that the left-out exceptions affect. Flat is the value "
               "that flat timing checks (for a bound that ignores clock latency, the arrival counted from the "
               "launching register's clock pin), flat open is flat timing without the exceptions that name "
               "-to or -through, and the difference is the model's value minus the flat one (ns).")
    out.append("")
    out.append(rst_table(("Corner", "Arcs", "Kind", "Count", "Flat", "Flat open", "Model", "Difference"), gap))
    out.append("")
    if beyond:
        out.append("The following table gives the arcs beyond the bound or on one side only.")
        out.append("")
        out.append(rst_table(("Corner", "Arc", "Status", "Difference (ns)"),
                             [(corner, " ".join(row["key"]), row["status"],
                               "-" if row["worst"] is None else f"{row['worst']:+.4f}") for corner, row in beyond]))
    else:
        out.append("No arc lies beyond the bound or on one side only, apart from the listed ones.")
    out.append("")
    out.append("The sessions took the following times (s).")
    out.append("")
    out.append(rst_table(("Corner", "Side", "Time (s)"),
                         [(corner, side, "-" if seconds is None else seconds) for corner, side, seconds in times]))
    with open(args.out, "w") as target:
        target.write("\n".join(out) + "\n")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        result("FAIL", "model_compare", f"{type(error).__name__}: {error}")
    print(f"model_compare: {failures} failed")
    sys.exit(1 if failures else 0)
