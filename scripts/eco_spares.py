#!/usr/bin/env python3
# =============================================================================
# eco_spares.py : map a metal-only ECO onto spare cells
# =============================================================================
"""Usage: eco_spares.py --map CHANGE.map --netlist LAYOUT.v --def LAYOUT.def
                       --liberty CELLS.lib [--liberty ..] --new SYNTH.v
                       --tcl PATCH.tcl --report PATCH.rst --pairs PAIRS.txt
                       --cells SPARES.txt [--hold PORT=VALUE ..]

The map gives the change as gates of the spare kit, with their inputs on
nets of the routed layout, on other gates of the map or on 0 and 1, and
the pins of existing cells that move to a gate's output. Each gate takes
the unused spare of its type nearest to the cells that it joins, within
--reach um; when none is left there, the mapper stops and counts the
spares short by type. The
patched netlist is simulated against the new synthesis netlist, register
by register, before the edit is written; nothing is written on a miss or
when a type runs short.

Map lines:
    gate NAME TYPE PIN=SOURCE ..       SOURCE: net, gate NAME, 0 or 1
    flop NAME dff D=SOURCE RESET_B=reset:INSTANCE pair=REGISTER
    pin INSTANCE PIN SOURCE
"""

import argparse
import os
import re
import sys
from collections import defaultdict

import eco_patch

# Kit: type -> master, inputs, output
KIT = {
    "nand2": ("sg13g2_nand2_2",       ("A", "B"),          "Y"),
    "nor2":  ("sg13g2_nor2_2",        ("A", "B"),          "Y"),
    "inv":   ("sg13g2_inv_2",         ("A",),              "Y"),
    "aoi21": ("sg13g2_a21oi_2",       ("A1", "A2", "B1"),  "Y"),
    "oai21": ("sg13g2_o21ai_1",       ("A1", "A2", "B1"),  "Y"),
    "mux2":  ("sg13g2_mux2_2",        ("A0", "A1", "S"),   "X"),
    "xnor2": ("sg13g2_xnor2_1",       ("A", "B"),          "Y"),
    "buf":   ("sg13g2_buf_4",         ("A",),              "X"),
    "dly":   ("sg13g2_dlygate4sd3_1", ("A",),              "X"),
    "dff":   ("sg13g2_sdfrbpq_1",     ("D", "RESET_B"),    "Q"),
}
SPARE_NAME = re.compile(r"spare_(\w+?)_(%s|tielo|tiehi)_(\d+)$" % "|".join(KIT))
TIE_NET = re.compile(r"spare_\w+_(lo|hi)_\d+$")
BUFFER_MASTER = re.compile(r"sg13g2_buf_")
FANOUT_LIMIT = 8
NET_PREFIX = "eco2_"
DBU = 1000.0


class MapError(Exception):
    pass


# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

def read_map(path):
    entries = []
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        kind = words[0]
        if kind in ("gate", "flop"):
            if len(words) < 4 or words[2] not in KIT:
                raise MapError(f"{path}:{number}: unread line")
            fields = dict(word.split("=", 1) for word in words[3:])
            pair = fields.pop("pair", None)
            if set(fields) != set(KIT[words[2]][1]) and kind == "gate":
                raise MapError(f"{path}:{number}: {words[2]} needs pins {KIT[words[2]][1]}")
            if kind == "flop" and set(fields) != {"D", "RESET_B"}:
                raise MapError(f"{path}:{number}: a flop needs D and RESET_B")
            entries.append({"kind": kind, "name": words[1], "type": words[2], "pins": fields,
                            "pair": pair, "line": number})
        elif kind == "pin" and len(words) == 4:
            entries.append({"kind": "pin", "instance": words[1], "pin": words[2], "source": words[3],
                            "line": number})
        else:
            raise MapError(f"{path}:{number}: unread line")
    return entries


def read_def_places(path):
    places = {}
    text = open(path).read()
    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section):
        name = match.group(1).replace("\\", "")
        places[name] = (int(match.group(3)) / DBU, int(match.group(4)) / DBU)
    return places


# ---------------------------------------------------------------------------
# Mapping
# ---------------------------------------------------------------------------

class Mapper:
    def __init__(self, netlist, places, library, reach):
        self.reach = reach
        self.short = defaultdict(int)
        self.netlist = netlist
        self.places = places
        self.library = library
        self.readers = defaultdict(list)
        self.driver = {}
        for name, (cell, pins) in netlist.insts.items():
            info = library.get(cell)
            for pin, net in pins.items():
                if info and eco_patch.direction(info, pin) == "output":
                    self.driver[net] = name
                else:
                    self.readers[net].append((name, pin))
        self.spares = defaultdict(list)       # type -> [instance]
        self.ties = {"lo": [], "hi": []}
        for name, (cell, pins) in sorted(netlist.insts.items()):
            match = SPARE_NAME.match(name)
            if not match:
                continue
            kind = match.group(2)
            if kind in ("tielo", "tiehi"):
                net = pins.get("L_LO") or pins.get("L_HI")
                if net:
                    self.ties[kind[3:]].append((name, net))
            elif self.unused(name, kind):
                self.spares[kind].append(name)
        self.chosen = {}                      # map name -> spare instance
        self.outputs = {}                     # map name -> net
        self.edits = []                       # (instance, pin, old net, new net)
        self.rows = []
        self.notes = []

    def unused(self, name, kind):
        pins = self.netlist.insts[name][1]
        master, inputs, output = KIT[kind]
        if kind == "dff":
            return bool(TIE_NET.match(pins.get("D", ""))) and bool(TIE_NET.match(pins.get("RESET_B", "")))
        return all(TIE_NET.match(pins.get(pin, "")) for pin in inputs) and output not in pins

    def place(self, name):
        if name not in self.places:
            raise MapError(f"no place for {name} in the DEF")
        return self.places[name]

    def anchor(self, entry, consumers):
        points = []
        for pin, source in entry["pins"].items():
            if source in ("0", "1") or source.startswith("reset:"):
                continue
            if source in self.chosen:
                points.append(self.place(self.chosen[source]))
            elif source in self.driver:
                points.append(self.place(self.driver[source]))
        for instance in consumers.get(entry["name"], []):
            points.append(self.place(self.chosen.get(instance, instance)))
        if not points and self.short:
            return None
        if not points:
            raise MapError(f"gate {entry['name']} joins no placed cell")
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    def take(self, entry, consumers):
        centre = self.anchor(entry, consumers)
        kind = entry["type"]
        if centre is None:
            self.short[kind] += 1
            return None
        within = [s for s in self.spares[kind] if distance(self.place(s), centre) <= self.reach]
        if not within:
            self.short[kind] += 1
            return None
        best = min(within, key=lambda s: (distance(self.place(s), centre), s))
        self.spares[kind].remove(best)
        self.chosen[entry["name"]] = best
        cluster = SPARE_NAME.match(best).group(1)
        self.rows.append([entry["name"], kind, best, cluster, distance(self.place(best), centre)])
        return best

    def tie(self, level, near):
        candidates = [(distance(self.place(name), near), name, net) for name, net in self.ties[level]
                      if len(self.readers[net]) < FANOUT_LIMIT]
        if not candidates:
            raise MapError(f"no tie-{level} net with a free load left")
        return min(candidates)[2]

    def reset_net(self, reference, near):
        net = self.netlist.insts[reference][1]["RESET_B"]
        while self.driver.get(net) and BUFFER_MASTER.match(self.netlist.insts[self.driver[net]][0]):
            net = self.netlist.insts[self.driver[net]][1]["A"]
        tree = []
        stack = [net]
        while stack:
            current = stack.pop()
            tree.append(current)
            for reader, pin in self.readers[current]:
                if BUFFER_MASTER.match(self.netlist.insts[reader][0]):
                    stack.append(self.netlist.insts[reader][1]["X"])
        candidates = []
        for current in tree:
            loads = len(self.readers[current])
            if loads >= FANOUT_LIMIT or current not in self.driver:
                continue
            candidates.append((distance(self.place(self.driver[current]), near), current))
        if not candidates:
            raise MapError(f"no branch of the reset tree of {reference} with a free load")
        far, chosen = min(candidates)
        self.notes.append(f"Reset pin joined to {chosen}, a branch of the reset tree of {reference} "
                          f"with {len(self.readers[chosen])} loads before, whose driver "
                          f"{self.driver[chosen]} stands {far:.1f} um from the flip-flop.")
        return chosen

    def source_net(self, source, near):
        if source == "0":
            return self.tie("lo", near)
        if source == "1":
            return self.tie("hi", near)
        if source in self.outputs:
            return self.outputs[source]
        if source not in self.driver and source not in self.netlist.inputs:
            raise MapError(f"net {source} is not in the layout netlist")
        return source

    def connect(self, instance, pin, net):
        pins = self.netlist.insts[instance][1]
        old = pins.get(pin)
        if old == net:
            return
        if old is not None:
            self.readers[old] = [r for r in self.readers[old] if r != (instance, pin)]
        pins[pin] = net
        self.readers[net].append((instance, pin))
        self.edits.append((instance, pin, old, net))

    def run(self, entries):
        consumers = defaultdict(list)
        for entry in entries:
            if entry["kind"] == "pin":
                consumers[entry["source"]].append(entry["instance"])
        for entry in entries:
            if entry["kind"] == "pin":
                continue
            spare = self.take(entry, consumers)
            if spare is None:
                continue
            master, inputs, output = KIT[entry["type"]]
            net = NET_PREFIX + entry["name"]
            if entry["kind"] == "flop":
                net = self.netlist.insts[spare][1]["Q"]
            self.outputs[entry["name"]] = net
            if entry["kind"] == "gate":
                self.netlist.insts[spare][1][output] = net
                self.driver[net] = spare
                self.edits.append((spare, output, None, net))
        if self.short:
            raise MapError(f"spares short within {self.reach:.0f} um: "
                           + ", ".join(f"{kind} {count}" for kind, count in sorted(self.short.items())))
        for entry in entries:
            if entry["kind"] == "pin":
                if entry["instance"] not in self.netlist.insts:
                    raise MapError(f"line {entry['line']}: no instance {entry['instance']}")
                near = self.place(entry["instance"])
                self.connect(entry["instance"], entry["pin"], self.source_net(entry["source"], near))
                continue
            spare = self.chosen[entry["name"]]
            near = self.place(spare)
            for pin, source in sorted(entry["pins"].items()):
                if source == "0" and TIE_NET.match(self.netlist.insts[spare][1].get(pin, "")) \
                        and "_lo_" in self.netlist.insts[spare][1][pin]:
                    continue
                if source.startswith("reset:"):
                    net = self.reset_net(source[6:], near)
                else:
                    net = self.source_net(source, near)
                self.connect(spare, pin, net)
        for entry in entries:
            if entry["kind"] != "pin" and entry["name"] in self.outputs:
                for row in self.rows:
                    if row[0] == entry["name"]:
                        row.append(len(self.readers[self.outputs[entry["name"]]]))


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# ---------------------------------------------------------------------------
# Outputs
# ---------------------------------------------------------------------------

def tcl_name(name):
    return "{" + name + "}"


def write_tcl(path, mapper, source):
    spares = sorted(set(mapper.chosen.values()))
    new_nets = sorted({new for _, _, _, new in mapper.edits if new.startswith(NET_PREFIX)})
    touched = sorted({net for _, _, old, new in mapper.edits for net in (old, new) if net})
    lines = [
        "# Generated by scripts/eco_spares.py from " + os.path.basename(source) + ", do not edit.",
        "set block [ord::get_db_block]",
        "",
        "# Spares and nets opened for the edit",
    ]
    for spare in spares:
        lines.append(f"[$block findInst {tcl_name(spare)}] setDoNotTouch 0")
    lines.append("set closed {}")
    for net in touched:
        if not net.startswith(NET_PREFIX):
            lines.append(f"set net [$block findNet {tcl_name(net)}]")
            lines.append("if {[$net isDoNotTouch]} { lappend closed $net }")
            lines.append("$net setDoNotTouch 0")
    lines += ["", "# New nets"]
    for net in new_nets:
        lines.append(f"odb::dbNet_create $block {tcl_name(net)}")
    lines += ["", "# Connections"]
    for instance, pin, old, new in mapper.edits:
        lines.append(f"set iterm [[$block findInst {tcl_name(instance)}] findITerm {pin}]")
        if old:
            lines.append("$iterm disconnect")
        lines.append(f"$iterm connect [$block findNet {tcl_name(new)}]")
    lines += ["", "# Spares and nets closed again"]
    for spare in spares:
        lines.append(f"[$block findInst {tcl_name(spare)}] setDoNotTouch 1")
    lines.append("foreach net $closed { $net setDoNotTouch 1 }")
    lines += ["", "set eco_spares {" + " ".join(tcl_name(s) for s in spares) + "}",
              "set eco_touched {" + " ".join(tcl_name(n) for n in touched) + "}", ""]
    open(path, "w").write("\n".join(lines))
    return touched


def write_report(path, mapper, touched, verdict, source):
    rows = [["Gate", "Type", "Spare", "Cluster", "Distance (um)", "Loads"]]
    for name, kind, spare, cluster, far, *loads in mapper.rows:
        rows.append([name, kind, spare, cluster, f"{far:.1f}", str(loads[0] if loads else 0)])
    used = defaultdict(int)
    for row in mapper.rows:
        used[row[1]] += 1
    lines = [
        f"Spare mapping of {os.path.basename(source)}: {len(mapper.rows)} spares used, {len(mapper.edits)} pins connected, "
        f"{len(touched)} nets touched, {verdict}.",
        "",
        "The spares taken by the map are given in the following table, with the",
        "Manhattan distance from each spare to the centre of the cells that it joins.",
        "",
    ]
    lines += table(rows)
    lines += ["", "The pins connected are given in the following table.", ""]
    edit_rows = [["Instance", "Pin", "Net before", "Net after"]]
    for instance, pin, old, new in mapper.edits:
        edit_rows.append([instance, pin, old or "(open)", new])
    lines += table(edit_rows)
    lines += ["", "Spares used by type: " + ", ".join(f"{k} {v}" for k, v in sorted(used.items())) + "."]
    lines += [""] + mapper.notes + [""]
    open(path, "w").write("\n".join(lines))


def table(rows):
    widths = [max(len(row[i]) for row in rows) for i in range(len(rows[0]))]
    rule = "  ".join("=" * w for w in widths)
    out = [rule, "  ".join(c.ljust(w) for c, w in zip(rows[0], widths)).rstrip(), rule]
    for row in rows[1:]:
        out.append("  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip())
    out.append(rule)
    return out


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--map", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--pairs", required=True, help="file of used spare flip-flops and their registers")
    parser.add_argument("--cells", required=True, help="file of the used spares")
    parser.add_argument("--hold", action="append", default=[])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--reach", type=float, default=250.0,
                        help="largest distance in um from a spare to the cells that it joins")
    arguments = parser.parse_args()

    library = eco_patch.read_liberty(arguments.liberty)
    eco_patch.prepare_functions(library)
    holds = {}
    for hold in arguments.hold:
        port, value = hold.split("=")
        holds[port] = int(value)

    try:
        entries = read_map(arguments.map)
        netlist = eco_patch.Netlist(arguments.netlist)
        mapper = Mapper(netlist, read_def_places(arguments.def_path), library, arguments.reach)
        mapper.run(entries)
    except (MapError, KeyError, ValueError) as error:
        print(f"FAIL  eco_spares: {error}")
        return 1

    # Register check of the patched netlist
    pairs = {mapper.chosen[e["name"]]: e["pair"] for e in entries if e.get("pair")}
    for spare, register in pairs.items():
        netlist.insts[register] = netlist.insts.pop(spare)
    new = eco_patch.Model(eco_patch.Netlist(arguments.new), library, holds)
    layout = eco_patch.Model(netlist, library, holds)
    check = eco_patch.Patcher(layout, new, library, holds, "none_", arguments.seed + 3000)
    values = layout.evaluate(eco_patch.source_words(layout, check.words))
    left = check.changed_registers(values)
    compared = len(set(layout.sequential) & set(new.sequential))
    unpaired = sorted(set(new.sequential) - set(layout.sequential))
    verdict = f"{compared} registers take the same next state on {eco_patch.WIDTH} words"
    touched = write_tcl(arguments.tcl + ".part", mapper, arguments.map)
    write_report(arguments.report, mapper, touched, verdict if not left else "registers differ", arguments.map)
    if left or unpaired:
        print(f"FAIL  eco_spares: {len(left)} of {compared} registers take another next state: "
              + ", ".join(left[:6]) + (f"; registers without a pair: {', '.join(unpaired[:6])}" if unpaired else ""))
        return 1
    with open(arguments.pairs, "w") as out:
        for spare, register in sorted(pairs.items()):
            out.write(f"{spare} {register}\n")
    with open(arguments.cells, "w") as out:
        for spare in sorted(set(mapper.chosen.values())):
            out.write(spare + "\n")
    os.replace(arguments.tcl + ".part", arguments.tcl)
    print(f"PASS  eco_spares: {len(mapper.rows)} spares, {len(touched)} nets touched, {verdict}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
