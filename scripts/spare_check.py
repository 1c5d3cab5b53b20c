#!/usr/bin/env python3
# =============================================================================
# spare_check.py : spare cell clusters and their reach in a layout
# =============================================================================
"""Usage: spare_check.py LAYOUT.def --lef CELL.lef [--lef ...] --sites spare_sites.txt
                      [--report OUT.rst] [--pick-sole] [--own-tree-reach UM]

Exits 1 on any fault or on a file or line it can't read. With --pick-sole it
prints only the cluster that is the sole cover of the most flops. With
--own-tree-reach, a flop farther than UM from every unused spare flop on its
own clock tree is a fault.
"""

import argparse
import fnmatch
import re
import sys
import textwrap
import time

# Kit: type -> master, cells per kit, inputs tied low, inputs tied high
KIT = {
    "nand2": ("sg13g2_nand2_2",       1, ("A", "B"),          ()),
    "nor2":  ("sg13g2_nor2_2",        1, ("A", "B"),          ()),
    "inv":   ("sg13g2_inv_2",         1, ("A",),              ()),
    "aoi21": ("sg13g2_a21oi_2",       1, ("A1", "A2", "B1"),  ()),
    "oai21": ("sg13g2_o21ai_1",       1, ("A1", "A2", "B1"),  ()),
    "mux2":  ("sg13g2_mux2_2",        1, ("A0", "A1", "S"),   ()),
    "xnor2": ("sg13g2_xnor2_1",       1, ("A", "B"),          ()),
    "buf":   ("sg13g2_buf_4",         1, ("A",),              ()),
    "dly":   ("sg13g2_dlygate4sd3_1", 1, ("A",),              ()),
    "dff":   ("sg13g2_sdfrbpq_1",     1, ("D",),              ("RESET_B",)),
}
# Flops on the other clock trees, outside the kit
OTHER_FLOPS = {
    "dff_aclk": ("sg13g2_sdfrbpq_1",  0, ("D",),              ("RESET_B",)),
    "dff_tck":  ("sg13g2_dfrbpq_1",   0, ("D",),              ("RESET_B",)),
}
TYPES = {**KIT, **OTHER_FLOPS}
TIES = {
    "tielo": ("sg13g2_tielo", "L_LO"),
    "tiehi": ("sg13g2_tiehi", "L_HI"),
}
TIE_MASTERS = {master for master, pin in TIES.values()}
UNIT_KITS = {"regs": 4, "header": 2, "output": 2, "mbist": 2, "tap": 2}
UNITS = tuple(UNIT_KITS)
EXTRA_CELLS = {
    "regs": {"dff": 4, "dff_aclk": 8, "mux2": 14},
    "tap":  {"dff_tck": 2, "mux2": 2},
}

# Clock tree and clock and scan pins of each flop type. A tree is named by
# the test clock multiplexer that roots it, or by the port for tck.
FLOP_TREES = {"dff": "clk", "dff_aclk": "s_axil_aclk", "dff_tck": "tck"}
CLOCK_PINS = {"dff": ("CLK", "SCE", "SCD"), "dff_aclk": ("CLK", "SCE", "SCD"), "dff_tck": ("CLK",)}
TREE_ROOTS = {"u_clk_mux.u_cell": "clk", "u_aclk_mux.u_cell": "s_axil_aclk"}
TREE_PORTS = {"tck": "tck"}
CLOCK_THROUGH = {"A": re.compile(r"sg13g2_(buf|inv|dlygate|dlyb)"), "CLK": re.compile(r"sg13g2_slgcp_")}
INVERTER = re.compile(r"sg13g2_inv_")

REACH_UM = 250.0
HISTOGRAM_UM = (100.0, 150.0, 200.0, 250.0)
TIE_FANOUT = 8
TOTAL_RANGE = (400, 700)
WORST_LISTED = 5

FLOP_MASTER = "sg13g2_*df*"
BUFFER_MASTER = re.compile(r"sg13g2_(buf|dlygate|dlyb)")
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
SPARE_NAME = re.compile(r"spare_(c\d+|%s)_(%s)_(\d+)$" % ("|".join(UNITS), "|".join(list(TYPES) + list(TIES))))
TOKEN = re.compile(r"(?:\\.|[^\s\\])+")
ESCAPE = re.compile(r"\\(.)")


class InputError(Exception):
    pass


def plain(name):
    return ESCAPE.sub(r"\1", name) if "\\" in name else name


def read_lines(path):
    try:
        with open(path, encoding="latin-1") as source:
            yield from enumerate(source, start=1)
    except OSError as error:
        raise InputError(f"can't read {path}: {error.strerror}")


# =============================================================================
# Cell library
# =============================================================================

def read_lef(paths):
    """Masters: name -> (width, height, {pin: direction})."""
    masters = {}
    for path in paths:
        macro = None
        pin = None
        found = 0
        for number, line in read_lines(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                macro = words[1]
                masters[macro] = [None, None, {}]
                found += 1
            elif macro is None:
                continue
            elif words[0] == "SIZE":
                if len(words) != 5 or words[2] != "BY" or words[4] != ";":
                    raise InputError(f"{path}:{number}: can't parse SIZE of {macro}")
                try:
                    masters[macro][0:2] = float(words[1]), float(words[3])
                except ValueError:
                    raise InputError(f"{path}:{number}: can't parse SIZE of {macro}")
            elif words[0] == "PIN" and len(words) == 2:
                pin = words[1]
                masters[macro][2][pin] = None
            elif words[0] == "DIRECTION" and pin is not None:
                if len(words) < 3:
                    raise InputError(f"{path}:{number}: can't parse DIRECTION of {macro} {pin}")
                masters[macro][2][pin] = words[1]
            elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) == 2 and words[1] == macro:
                if masters[macro][0] is None:
                    raise InputError(f"{path}:{number}: macro {macro} has no SIZE")
                macro = None
        if not found:
            raise InputError(f"{path}: no MACRO")
        if macro is not None:
            raise InputError(f"{path}: macro {macro} has no END")
    return {name: (width, height, pins) for name, (width, height, pins) in masters.items()}


# =============================================================================
# Layout
# =============================================================================

class Layout:
    """Components, port directions and net connections of one DEF."""

    def __init__(self, path, read_nets=True):
        self.path = path
        self.units = None
        self.components = {}
        self.ports = {}
        self.connections = {}
        self.pin_net = {}
        self.read(read_nets)

    def fail(self, number, message):
        raise InputError(f"{self.path}:{number}: {message}")

    def read(self, read_nets):
        section = None
        declared = {}
        statement = []
        start = 0
        state = "between"
        net = None
        seen = set()
        for number, line in read_lines(self.path):

            # Routing and net properties are skipped up to the end of the net
            if state == "rest":
                if ";" not in line:
                    continue
                state = "between"
                line = line.split(";", 1)[1]
                if not line.strip():
                    continue

            if section is None:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("COMPONENTS", "PINS", "NETS"):
                    if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
                        self.fail(number, f"can't parse {words[0]} header")
                    if words[0] in seen:
                        self.fail(number, f"second {words[0]} section")
                    section = words[0]
                    seen.add(section)
                    declared[section] = int(words[1])
                    if section == "NETS" and not read_nets:
                        section = None
                        break
                elif words[0] == "UNITS":
                    if len(words) != 5 or words[1:3] != ["DISTANCE", "MICRONS"] or not words[3].isdigit():
                        self.fail(number, "can't parse UNITS")
                    self.units = int(words[3])
                continue

            tokens = TOKEN.findall(line)
            if not tokens:
                continue
            if tokens[0] == "END" and not statement and state == "between":
                if tokens[1:] != [section] or len(tokens) != 2:
                    self.fail(number, f"can't parse end of {section}")
                counted = {"COMPONENTS": len(self.components), "PINS": len(self.ports),
                           "NETS": len(self.connections)}[section]
                if counted != declared[section]:
                    self.fail(number, f"{counted} {section.lower()} read, {declared[section]} declared")
                section = None
                continue

            if section == "NETS":
                state, net = self.net_tokens(tokens, state, net, number)
                continue

            # Components and ports are whole statements up to ';'
            if not statement:
                start = number
            for token in tokens:
                if token == ";":
                    if section == "COMPONENTS":
                        self.component(statement, start)
                    else:
                        self.port(statement, start)
                    statement = []
                else:
                    statement.append(token)

        if self.units is None:
            raise InputError(f"{self.path}: no UNITS DISTANCE MICRONS")
        if section is not None or statement:
            raise InputError(f"{self.path}: {section} section has no end")
        needed = ("COMPONENTS", "NETS") if read_nets else ("COMPONENTS",)
        for name in needed:
            if name not in seen:
                raise InputError(f"{self.path}: no {name} section")

    def component(self, tokens, number):
        if len(tokens) < 3 or tokens[0] != "-":
            self.fail(number, "can't parse component")
        name = plain(tokens[1])
        master = tokens[2]
        placement = None
        index = 3
        while index < len(tokens):
            key = tokens[index + 1] if tokens[index] == "+" and index + 1 < len(tokens) else None
            if key in ("PLACED", "FIXED", "COVER"):
                fields = tokens[index + 2:index + 7]
                if (len(fields) != 5 or fields[0] != "(" or fields[3] != ")" or fields[4] not in ORIENTS
                        or not re.fullmatch(r"-?\d+", fields[1]) or not re.fullmatch(r"-?\d+", fields[2])):
                    self.fail(number, f"can't parse placement of {name}")
                placement = (int(fields[1]), int(fields[2]), fields[4])
                index += 7
            elif key == "UNPLACED":
                index += 2
            elif key in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER", "MASKSHIFT") and index + 2 < len(tokens):
                index += 3
            elif key in ("HALO", "ROUTEHALO", "PROPERTY", "GENERATE"):
                index += 2
                while index < len(tokens) and tokens[index] != "+":
                    index += 1
            else:
                self.fail(number, f"can't parse component {name} at '{' '.join(tokens[index:index + 2])}'")
        if name in self.components:
            self.fail(number, f"component {name} given twice")
        self.components[name] = (master, placement)

    def port(self, tokens, number):
        if len(tokens) < 2 or tokens[0] != "-":
            self.fail(number, "can't parse pin")
        name = plain(tokens[1])
        for index in range(2, len(tokens) - 2):
            if tokens[index] == "+" and tokens[index + 1] == "DIRECTION":
                self.ports[name] = tokens[index + 2]
                return
        self.fail(number, f"pin {name} has no DIRECTION")

    def net_tokens(self, tokens, state, net, number):
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if state == "between":
                if token != "-" or index + 1 >= len(tokens):
                    self.fail(number, "can't parse net")
                net = plain(tokens[index + 1])
                if net in self.connections:
                    self.fail(number, f"net {net} given twice")
                self.connections[net] = []
                state = "connections"
                index += 2
            elif state == "connections":
                if token == "(":
                    if tokens[index + 3:index + 4] == [")"]:
                        end = index + 3
                    elif tokens[index + 3:index + 6] == ["+", "SYNTHESIZED", ")"]:
                        end = index + 5
                    else:
                        self.fail(number, f"can't parse connection of net {net}")
                    owner = tokens[index + 1]
                    pin = plain(tokens[index + 2])
                    if owner == "PIN":
                        owner = None
                    else:
                        owner = plain(owner)
                        if owner not in self.components:
                            self.fail(number, f"net {net} connects unknown component {owner}")
                    if (owner, pin) in self.pin_net:
                        self.fail(number, f"{owner or 'PIN'} {pin} is on nets {self.pin_net[(owner, pin)]} and {net}")
                    self.connections[net].append((owner, pin))
                    self.pin_net[(owner, pin)] = net
                    index = end + 1
                elif token == "+":
                    state = "rest"
                    index += 1
                elif token == ";":
                    state = "between"
                    index += 1
                else:
                    self.fail(number, f"can't parse net {net} at '{token}'")
            else:
                if token == ";":
                    state = "between"
                index += 1
        return state, net


# =============================================================================
# Site list
# =============================================================================

def required_kits(cluster):
    return UNIT_KITS.get(cluster, 1)


def required_cells(cluster, kind, sites):
    per_kit = TYPES[kind][1]
    planned = sites[cluster][3].get(kind, 0) if cluster in sites else 0
    return required_kits(cluster) * per_kit + EXTRA_CELLS.get(cluster, {}).get(kind, 0) + planned


def read_sites(path):
    sites = {}
    for number, line in read_lines(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) < 4 or len(words) % 2 or not re.fullmatch(r"c\d+|%s" % "|".join(UNITS), words[0]):
            raise InputError(f"{path}:{number}: can't parse site '{line.strip()}'")

        # Spare flops on other trees that the planner added, by type
        try:
            kits, x, y = int(words[1]), float(words[2]), float(words[3])
            added = {words[index]: int(words[index + 1]) for index in range(4, len(words), 2)}
        except ValueError:
            raise InputError(f"{path}:{number}: can't parse site '{line.strip()}'")
        if any(kind not in OTHER_FLOPS or count < 1 for kind, count in added.items()) \
                or len(added) != (len(words) - 4) // 2:
            raise InputError(f"{path}:{number}: can't parse site '{line.strip()}'")
        if words[0] in sites:
            raise InputError(f"{path}:{number}: cluster {words[0]} given twice")
        if kits != required_kits(words[0]):
            raise InputError(f"{path}:{number}: cluster {words[0]} with {kits} kits, "
                             f"{required_kits(words[0])} required")
        sites[words[0]] = (kits, x, y, added)
    if not sites:
        raise InputError(f"{path}: no site")
    return sites


# =============================================================================
# Geometry and connectivity
# =============================================================================

def footprint(layout, masters, name):
    master, placement = layout.components[name]
    if master not in masters:
        raise InputError(f"master {master} of {name} is in no LEF given")
    if placement is None:
        return None
    x, y, orient = placement
    width, height = masters[master][0:2]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    units = layout.units
    return (x / units + width / 2, y / units + height / 2, x / units, y / units,
            x / units + width, y / units + height)


def direction(layout, masters, owner, pin):
    if owner is None:
        return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(layout.ports.get(pin), "INOUT")
    master = layout.components[owner][0]
    if master not in masters:
        return None
    return masters[master][2].get(pin)


def drivers(layout, masters, net):
    found = []
    for owner, pin in layout.connections[net]:
        kind = direction(layout, masters, owner, pin)
        if kind is not None and kind.startswith(("OUTPUT", "INOUT")):
            found.append((owner, pin))
    return found


def output_pins(masters, master):
    return [pin for pin, kind in masters[master][2].items() if kind and kind.startswith("OUTPUT")]


def loaded(layout, masters, name, pin, scanned):
    """True when the output has a load, the scan links of a flop aside."""
    if scanned:
        return drives_logic(layout, masters, name, pin)
    net = layout.pin_net.get((name, pin))
    return net is not None and any(connection != (name, pin) for connection in layout.connections[net])


def drives_logic(layout, masters, name, pin):
    """True when the pin reaches, through buffers, more than scan inputs and scan_out ports."""
    pending = [(name, pin)]
    visited = set()
    while pending:
        owner, output = pending.pop()
        net = layout.pin_net.get((owner, output))
        if net is None or net in visited:
            continue
        visited.add(net)
        for load, load_pin in layout.connections[net]:
            if (load, load_pin) == (owner, output):
                continue
            if load is None:
                if not load_pin.startswith("scan_out"):
                    return True
                continue
            master = layout.components[load][0]
            if load_pin == "SCD" and fnmatch.fnmatchcase(master, FLOP_MASTER):
                continue
            if BUFFER_MASTER.match(master) and master in masters:
                pending.extend((load, next_pin) for next_pin in output_pins(masters, master))
                continue
            return True
    return False


def clock_tree(layout, masters, name, cache):
    """Root of the clock on a flop's CLK pin, and whether it arrives inverted.

    The trace runs back through buffers, inverters and clock gates to a test
    clock multiplexer or a port. Any other stop is returned as the root, in
    words. Each net passed is cached with its root and polarity.
    """
    owner, pin = name, "CLK"
    inverted = False
    passed = []
    found = None
    for _ in range(64):
        net = layout.pin_net.get((owner, pin))
        if net is None:
            found = (f"unconnected at {owner}/{pin}", False)
            break
        if net in cache:
            found = cache[net]
            break
        passed.append((net, inverted))
        sources = drivers(layout, masters, net)
        if len(sources) != 1:
            found = (f"{len(sources)} drivers on {net}", False)
            break
        owner, output = sources[0]
        if owner is None:
            found = (TREE_PORTS.get(output, f"port {output}"), False)
            break
        if owner in TREE_ROOTS:
            found = (TREE_ROOTS[owner], False)
            break
        master = layout.components[owner][0]
        pin = next((through for through, pattern in CLOCK_THROUGH.items() if pattern.match(master)), None)
        if pin is None:
            found = (f"through {owner} ({master})", False)
            break
        if INVERTER.match(master):
            inverted = not inverted
    if found is None:
        found = (f"not traced within 64 cells of {name}", False)
    root, polarity = found
    for net, before in passed:
        cache[net] = (root, polarity ^ inverted ^ before)
    return root, polarity ^ inverted


# =============================================================================
# Tables
# =============================================================================

def table(header, rows):
    cells = [[str(value) for value in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(value.ljust(width) for value, width in zip(cells[0], widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def um(value):
    return f"{value:.1f}"


def cluster_order(cluster):
    return (0, int(cluster[1:]), "") if cluster[0] == "c" and cluster[1:].isdigit() else (1, 0, cluster)


# =============================================================================
# Check
# =============================================================================

class Faults:
    def __init__(self):
        self.groups = {}

    def add(self, group, item):
        self.groups.setdefault(group, []).append(item)

    def lines(self):
        for group, items in self.groups.items():
            if len(items) == 1:
                yield f"FAIL {group}: {items[0]}"
            else:
                shown = ", ".join(items[:8]) + (", ..." if len(items) > 8 else "")
                yield f"FAIL {group} ({len(items)}): {shown}"


def check(layout, masters, sites, after_eco=False, own_tree_reach=None):
    faults = Faults()
    notes = []

    # Spare cells by cluster and type
    members = {}
    spares = {}
    for name, (master, placement) in layout.components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match:
            faults.add("spare names not of the form spare_<cluster>_<type>_<n>", name)
            continue
        cluster, kind, index = match.group(1), match.group(2), int(match.group(3))
        expected = TYPES[kind][0] if kind in TYPES else TIES[kind][0]
        if master != expected:
            faults.add("spares of the wrong master", f"{name} is {master}, not {expected}")
            continue
        if placement is None:
            faults.add("spares not placed", name)
            continue
        spares[name] = (cluster, kind, index, footprint(layout, masters, name))
        members.setdefault(cluster, {}).setdefault(kind, []).append(name)

    for cluster, kinds in members.items():
        for kind, names in kinds.items():
            numbers = sorted(spares[name][2] for name in names)
            if numbers != list(range(len(numbers))):
                faults.add("spare names not numbered from 0", f"{cluster} {kind} {numbers}")

    # Clusters against the site list and kits
    for cluster in sorted(set(sites) - set(members), key=cluster_order):
        faults.add("clusters of the site list missing from the DEF", cluster)
    for cluster in sorted(set(members) - set(sites), key=cluster_order):
        faults.add("clusters in the DEF missing from the site list", cluster)
    for cluster, kinds in sorted(members.items(), key=lambda item: cluster_order(item[0])):
        for kind in TYPES:
            held = len(kinds.get(kind, []))
            if held < required_cells(cluster, kind, sites):
                faults.add("clusters short of their cells",
                           f"{cluster} {kind} {held} of {required_cells(cluster, kind, sites)}")

    total = len(spares)
    ties = sum(1 for record in spares.values() if record[1] in TIES)
    if not TOTAL_RANGE[0] <= total <= TOTAL_RANGE[1]:
        faults.add(f"spare total outside {TOTAL_RANGE[0]} to {TOTAL_RANGE[1]}", f"{total} cells with ties")

    # Ties and tied inputs
    # After an ECO a tie may hold a pin of the design at its level.
    ties_used = []
    for name, (cluster, kind, index, position) in spares.items():
        if kind not in TIES:
            continue
        net = layout.pin_net.get((name, TIES[kind][1]))
        if net is None:
            continue
        loads = [(owner, pin) for owner, pin in layout.connections[net] if (owner, pin) != (name, TIES[kind][1])]
        if len(loads) > TIE_FANOUT:
            faults.add(f"ties driving more than {TIE_FANOUT} pins", f"{name} ({len(loads)})")
        for owner, pin in loads:
            if owner not in spares or spares[owner][0] != cluster:
                if after_eco and owner not in spares:
                    ties_used.append(f"{name} to {owner or 'PIN'}/{pin}")
                else:
                    faults.add("ties driving pins outside their own spares", f"{name} to {owner or 'PIN'}/{pin}")

    # Tie nets of each cluster
    tie_nets = {}
    for name, (cluster, kind, index, position) in spares.items():
        if kind in TIES:
            net = layout.pin_net.get((name, TIES[kind][1]))
            if net is not None:
                tie_nets.setdefault(cluster, set()).add(net)

    # Used spares: a pin off the cluster's tie nets, or an output with loads.
    # Clock and scan pins of the flops are left out, as they stay on the
    # tree and the chain in either case.
    used = set()
    for name, (cluster, kind, index, position) in spares.items():
        if kind in TIES:
            continue
        master, per_kit, low, high = TYPES[kind]
        inputs = [pin for pin, direction in masters[master][2].items() if direction == "INPUT"]
        untabled = [pin for pin in inputs if pin not in low + high + CLOCK_PINS.get(kind, ())]
        if untabled:
            faults.add("spare inputs missing from the kit table", f"{name} {' '.join(untabled)}")
        own = tie_nets.get(cluster, set())
        moved = [pin for pin in low + high if layout.pin_net.get((name, pin)) not in own | {None}]
        scanned = "SCD" in CLOCK_PINS.get(kind, ())
        if moved or any(loaded(layout, masters, name, pin, scanned) for pin in output_pins(masters, master)):
            used.add(name)

    # Unused spares on their own ties, used spares wired through
    for name, (cluster, kind, index, position) in spares.items():
        if kind in TIES:
            continue
        master, per_kit, low, high = TYPES[kind]
        for pins, tie in ((low, "tielo"), (high, "tiehi")):
            for pin in pins:
                net = layout.pin_net.get((name, pin))
                if net is None:
                    if name in used:
                        faults.add("used spare inputs unconnected", f"{name}/{pin}")
                    else:
                        faults.add("spare inputs not tied by their own cluster", f"{name}/{pin} unconnected")
                    continue
                if name in used:
                    if not drivers(layout, masters, net):
                        faults.add("used spare inputs undriven", f"{name}/{pin} on {net}")
                    continue
                sources = drivers(layout, masters, net)
                if len(sources) != 1 or not (sources[0][0] in spares and spares[sources[0][0]][1] == tie
                                             and spares[sources[0][0]][0] == cluster):
                    shown = " ".join(f"{owner or 'PIN'}/{output}" for owner, output in sources) or "nothing"
                    faults.add("spare inputs not tied by their own cluster",
                               f"{name}/{pin} on {net} driven by {shown}")
        if name in used and not any(drives_logic(layout, masters, name, pin) for pin in output_pins(masters, master)):
            faults.add("used spares driving no logic", name)
        if kind in CLOCK_PINS:
            for pin in CLOCK_PINS[kind]:
                net = layout.pin_net.get((name, pin))
                sources = [source for source in drivers(layout, masters, net) if source[0] != name] if net else []
                if not sources:
                    faults.add("spare flop pins unconnected", f"{name}/{pin}")
                elif any(source[0] and layout.components[source[0]][0] in TIE_MASTERS for source in sources):
                    faults.add("spare flop clock or scan pins on ties", f"{name}/{pin} on {net}")

    # Clock trees
    # Every flop is traced to its tree, so that each spare flop is held to
    # the tree of its type and the flops of each tree are measured to the
    # unused spare flops on it.
    cache = {}
    trees = {}
    for name, (master, placement) in layout.components.items():
        if fnmatch.fnmatchcase(master, FLOP_MASTER):
            trees[name] = clock_tree(layout, masters, name, cache)
    for name, (root, inverted) in sorted(trees.items()):
        if root not in FLOP_TREES.values():
            faults.add("flops on no clock tree of the block", f"{name} {root}")
    on_tree = {tree: [] for tree in FLOP_TREES.values()}
    for name, (cluster, kind, index, position) in sorted(spares.items()):
        if kind not in FLOP_TREES:
            continue
        root, inverted = trees[name]
        if root != FLOP_TREES[kind] or inverted:
            faults.add("spare flops off the clock tree of their type",
                       f"{name} on {root}{' inverted' if inverted else ''}, not {FLOP_TREES[kind]}")
        elif root in on_tree:
            on_tree[root].append(name)
    needed = {tree: sum(required_cells(cluster, kind, sites) for cluster in sites
                        for kind, own in FLOP_TREES.items() if own == tree) for tree in on_tree}
    for tree, names in on_tree.items():
        if len(names) < needed[tree]:
            faults.add("clock trees short of spare flops", f"{tree} {len(names)} of {needed[tree]}")

    tree_reach = {}
    for tree, names in on_tree.items():
        spots = [spares[name][3][0:2] for name in names if name not in used]
        records = []
        for name, (root, inverted) in trees.items():
            if root != tree or (name in spares and name not in used):
                continue
            position = footprint(layout, masters, name)
            if position is None:
                continue
            x, y = position[0:2]
            records.append((min((abs(x - px) + abs(y - py) for px, py in spots), default=float("inf")), name))
        records.sort(reverse=True)
        tree_reach[tree] = records

        # Bound on the distance to a spare flop of the same tree
        beyond = [record for record in records if record[0] > own_tree_reach] if own_tree_reach else []
        if beyond:
            distance, name = beyond[0]
            group = f"{tree} flops beyond {own_tree_reach:.0f} um of an unused spare flop on their tree"
            item = f"{len(beyond)} of {len(records)}, worst {name} {um(distance)} um"
            if after_eco:
                notes.append(f"after the ECO {group}: {item}")
            else:
                faults.add(group, item)

    # Clusters that hold every type, and the full ones with no spare used
    complete = {}
    for cluster, kinds in members.items():
        types = [[spares[name][3][0:2] for name in kinds.get(kind, [])] for kind in KIT]
        if all(types):
            complete[cluster] = types
    full = {cluster: types for cluster, types in complete.items()
            if not any(name in used for names in members[cluster].values() for name in names)}

    # Flop distances, and with every cluster counted once spares are used
    flops = []
    as_placed = []
    for name, (master, placement) in layout.components.items():
        if (name.startswith("spare_") and name not in used) or not fnmatch.fnmatchcase(master, FLOP_MASTER):
            continue
        position = footprint(layout, masters, name)
        if position is None:
            faults.add("flops not placed", name)
            continue
        x, y = position[0:2]
        reach = {}
        for cluster, types in full.items():
            reach[cluster] = max(min(abs(x - px) + abs(y - py) for px, py in points) for points in types)
        nearest = min(reach, key=reach.get) if reach else None
        flops.append((reach[nearest] if nearest else float("inf"), name, nearest,
                      [cluster for cluster, distance in reach.items() if distance <= REACH_UM]))
        if used:
            as_placed.append((min((max(min(abs(x - px) + abs(y - py) for px, py in points) for points in types)
                                   for types in complete.values()), default=float("inf")), name))
    flops.sort(reverse=True)
    as_placed.sort(reverse=True)
    far = [record for record in flops if record[0] > REACH_UM]
    if far:
        worst = [f"{name} {um(distance)} um to {cluster}" if cluster else name
                 for distance, name, cluster, covering in far[:WORST_LISTED]]
        message = f"{len(far)} of {len(flops)} flops farther than {REACH_UM:.0f} um from a full spare cluster"
        if not full:
            message += " (no cluster holds every type)"
        if after_eco:
            notes.append("after the ECO " + message + ", worst " + ", ".join(worst))
        else:
            faults.add("flops out of reach", message + ", worst " + ", ".join(worst))
    if not flops:
        faults.add("flops", "no flop matches " + FLOP_MASTER)

    sole = {cluster: 0 for cluster in members}
    for distance, name, nearest, covering in flops:
        if len(covering) == 1:
            sole[covering[0]] += 1

    pins = {TYPES[kind][0]: sorted(pin for pin, direction in masters.get(TYPES[kind][0], (0, 0, {}))[2].items()
                                   if direction in ("INPUT", "OUTPUT")) for kind in TYPES}
    nets = {(name, pin): layout.pin_net[(name, pin)] for name in used for pin in pins[TYPES[spares[name][1]][0]]
            if (name, pin) in layout.pin_net}
    return {"members": members, "spares": spares, "used": used, "full": full, "flops": flops,
            "ties_used": ties_used, "notes": notes, "far": far,
            "as_placed": as_placed, "sole": sole, "total": total, "ties": ties, "faults": faults,
            "pins": pins, "nets": nets, "on_tree": on_tree, "needed": needed, "tree_reach": tree_reach}


# =============================================================================
# Figures
# =============================================================================

def figures(result, sites, layout_path, quote=str):
    members = result["members"]
    spares = result["spares"]
    clusters = sorted(set(members) | set(sites), key=cluster_order)
    kinds = list(TYPES) + list(TIES)
    parts = []

    rows = []
    for cluster in clusters:
        counts = [len(members.get(cluster, {}).get(kind, [])) for kind in kinds]
        used = sum(1 for name in result["used"] if spares[name][0] == cluster)
        rows.append([cluster, required_kits(cluster)] + counts + [sum(counts), used])
    column_totals = [sum(row[column] for row in rows) for column in range(2, len(kinds) + 4)]
    rows.append(["total", sum(row[1] for row in rows)] + column_totals)
    parts.append(("The spare cells of each cluster are counted by type below, with the spares "
                  "that have a pin off their own ties, or an output with a load, counted as used.",
                  table(["cluster", "kits"] + kinds + ["cells", "used"], rows)))

    # Used and unused by type
    rows = []
    totals = {kind: [0, 0] for kind in TYPES}
    for cluster in clusters:
        counts = {}
        for kind in TYPES:
            names = members.get(cluster, {}).get(kind, [])
            counts[kind] = [sum(1 for name in names if name in result["used"]), 0]
            counts[kind][1] = len(names) - counts[kind][0]
            totals[kind][0] += counts[kind][0]
            totals[kind][1] += counts[kind][1]
        if any(count[0] for count in counts.values()):
            rows.append([cluster] + [f"{counts[kind][0]}/{counts[kind][1]}" for kind in TYPES])
    rows.append(["total"] + [f"{totals[kind][0]}/{totals[kind][1]}" for kind in TYPES])
    parts.append(("Spares are counted as used and unused (used/unused) by type below, for every cluster "
                  "with a used spare and in total.",
                  table(["cluster"] + list(TYPES), rows)))

    if result["used"]:
        rows = []
        for name in sorted(result["used"], key=lambda name: (cluster_order(spares[name][0]), name)):
            master = TYPES[spares[name][1]][0]
            pins = [f"{pin}={result['nets'].get((name, pin), '-')}" for pin in result["pins"][master]]
            rows.append([quote(name), spares[name][0], spares[name][1], " ".join(pins)])
        parts.append(("The used spares and the nets on their pins are listed below.",
                      table(["spare", "cluster", "type", "pins"], rows)))

    # Spare flops by clock tree
    rows = []
    for tree, names in result["on_tree"].items():
        records = result["tree_reach"][tree]
        unused = sum(1 for name in names if name not in result["used"])
        if records:
            distances = sorted(distance for distance, name in records)
            reach = [um(distances[len(distances) // 2]), um(records[0][0]), quote(records[0][1])]
        else:
            reach = ["-", "-", "-"]
        rows.append([tree, len(names), unused, result["needed"][tree], len(records)] + reach)
    parts.append(("The spare flops on each clock tree are counted below, with the number that the plan "
                  "requires, and each flop of the design on that tree is measured to the nearest unused "
                  "spare flop on the same tree (Manhattan, cell centre to cell centre).",
                  table(["tree", "spare flops", "unused", "required", "flops", "median (um)", "worst (um)",
                         "worst flop"], rows)))

    flops = result["flops"]
    summary = [["spare cells with ties", result["total"]],
               ["spare cells without ties", result["total"] - result["ties"]],
               ["clusters", len(members)],
               ["used spares", ", ".join(quote(name) for name in sorted(result["used"]))
                if 0 < len(result["used"]) <= 4 else len(result["used"])],
               ["full clusters (no spare used)", len(result["full"])],
               ["flops", len(flops)]]
    if flops and flops[0][2]:
        distance, name, cluster, covering = flops[0]
        summary += [["worst distance (um)", um(distance)], ["worst flop", quote(name)],
                    ["its nearest cluster", cluster]]
    if result["as_placed"]:
        distance, name = result["as_placed"][0]
        summary += [["worst distance with used spares counted (um)", um(distance)],
                    ["worst flop with used spares counted", quote(name)]]
    parts.append((f"The main figures of {quote(layout_path)} are the following.", table(["figure", "value"], summary)))

    rows = []
    lower = None
    cumulative = 0
    for upper in HISTOGRAM_UM + (None,):
        count = sum(1 for record in flops if (lower is None or record[0] > lower)
                    and (upper is None or record[0] <= upper))
        cumulative += count
        if lower is None:
            label = f"within {upper:.0f}"
        elif upper is None:
            label = f"over {lower:.0f}"
        else:
            label = f"{lower:.0f} to {upper:.0f}"
        share = f"{100.0 * cumulative / len(flops):.1f}" if flops and upper is not None else ""
        rows.append([label, count, share])
        lower = upper
    parts.append(("Flops are counted by their distance to the nearest full cluster (Manhattan, "
                  "cell centre to cell centre).",
                  table(["distance (um)", "flops", "cumulative (%)"], rows)))

    rows = []
    for cluster in clusters:
        planned = sites.get(cluster)
        names = [name for kind in members.get(cluster, {}).values() for name in kind]
        if names:
            boxes = [spares[name][3] for name in names]
            middle_x = sum(box[0] for box in boxes) / len(boxes)
            middle_y = sum(box[1] for box in boxes) / len(boxes)
            box = (min(b[2] for b in boxes), min(b[3] for b in boxes), max(b[4] for b in boxes),
                   max(b[5] for b in boxes))
            placed = [um(middle_x), um(middle_y), " ".join(um(value) for value in box)]
            offset = um(abs(middle_x - planned[1]) + abs(middle_y - planned[2])) if planned else "-"
        else:
            placed = ["-", "-", "-"]
            offset = "-"
        planned_xy = [um(planned[1]), um(planned[2])] if planned else ["-", "-"]
        rows.append([cluster] + planned_xy + placed + [offset, result["sole"].get(cluster, 0)])
    parts.append(("Each cluster's planned centre, the centre and bounding box of its cells (um), and "
                  f"the flops for which it is the only full cluster within {REACH_UM:.0f} um are listed "
                  "below.",
                  table(["cluster", "plan x", "plan y", "x", "y", "box x0 y0 x1 y1", "offset", "sole cover"],
                        rows)))
    return parts


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("layout")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--sites", required=True)
    parser.add_argument("--report")
    parser.add_argument("--pick-sole", action="store_true")
    parser.add_argument("--after-eco", action="store_true",
                        help="a layout after a metal-only ECO: ties may hold design pins, and the reach "
                             "of the clusters still full is reported without its bound")
    parser.add_argument("--own-tree-reach", type=float, metavar="UM",
                        help="bound on the distance from every flop to the nearest unused spare flop on "
                             "its own clock tree")
    arguments = parser.parse_args()
    if arguments.own_tree_reach is not None and arguments.own_tree_reach <= 0:
        parser.error("--own-tree-reach must be positive")

    started = time.time()
    try:
        masters = read_lef(arguments.lef)
        sites = read_sites(arguments.sites)
        layout = Layout(arguments.layout)
        result = check(layout, masters, sites, arguments.after_eco, arguments.own_tree_reach)
    except InputError as error:
        print(f"spare_check: FAIL {error}", file=sys.stderr if arguments.pick_sole else sys.stdout)
        return 1

    if arguments.pick_sole:
        cluster = max(sorted(result["sole"], key=cluster_order), key=result["sole"].get, default=None)
        if cluster is None or result["sole"][cluster] == 0:
            print("spare_check: FAIL no cluster is the sole cover of any flop", file=sys.stderr)
            return 1
        print(cluster)
        return 0

    parts = figures(result, sites, arguments.layout)
    for _, text in parts:
        print(text)
        print()
    for line in result["ties_used"]:
        print(f"note: tie holding a design pin: {line}")
    for line in result["notes"]:
        print(f"note: {line}")
    faults = list(result["faults"].lines())
    for line in faults:
        print(line)

    flops = result["flops"]
    if faults:
        verdict = (f"spare_check: FAIL {len(faults)} fault{'s' if len(faults) > 1 else ''}, "
                   f"{', '.join(result['faults'].groups)}")
    else:
        verdict = (f"spare_check: PASS {result['total']} spare cells in {len(result['members'])} clusters, "
                   f"{len(flops)} flops within {REACH_UM:.0f} um (worst {um(flops[0][0])} um), spare flops "
                   + ", ".join(f"{tree} {len(names)}" for tree, names in result["on_tree"].items()))
        if arguments.own_tree_reach:
            verdict += (f", own tree within {arguments.own_tree_reach:.0f} um (worst "
                        + ", ".join(f"{tree} {um(records[0][0])}" for tree, records in result["tree_reach"].items()
                                    if records) + ")")
        if result["used"]:
            verdict += f", {len(result['used'])} spares used"
        if result["far"]:
            verdict = (f"spare_check: PASS {result['total']} spare cells in {len(result['members'])} clusters, "
                       f"{len(result['used'])} spares used, {len(result['far'])} of {len(flops)} flops beyond "
                       f"{REACH_UM:.0f} um of a full cluster (worst {um(flops[0][0])} um)")

    if arguments.report:
        try:
            with open(arguments.report, "w") as report:
                for sentence, text in figures(result, sites, arguments.layout, lambda name: f"``{name}``"):
                    report.write(textwrap.fill(sentence, 78) + "\n\n" + text + "\n\n")
                if faults:
                    report.write("The check failed on the following faults::\n\n")
                    report.write("\n".join(f"    {line}" for line in faults) + "\n\n")
                report.write(f"The check ended with ``{verdict}``.\n")
        except OSError as error:
            print(f"spare_check: FAIL can't write {arguments.report}: {error.strerror}")
            return 1

    print(f"read and checked in {time.time() - started:.1f} s")
    print(verdict)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
