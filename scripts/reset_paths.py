#!/usr/bin/env python3
# =============================================================================
# reset_paths.py : clk registers cleared by the core reset or free
# =============================================================================
"""Usage: reset_paths.py NETLIST.v [--endpoints FILE]

Checks the netlist facts behind the two-cycle paths from the core reset's
clear arcs (constraints/weardec.sdc): the core reset comes from a two-flop
synchronizer on the core clock, and every register on the core clock has its
reset pin on the core reset tree or tied high. With --endpoints, the pins
that the constraints' queries found (scripts/reset_endpoints.tcl) must be
exactly the reset and data pins of the clk registers, as an enumerated list
would give them. Ends with one PASS or FAIL line.
"""

import re
import sys
from collections import Counter

OUTPUTS = {"X", "Y", "Q", "L_LO", "L_HI", "GCLK"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
CORE_MUX = "u_clk_mux.u_cell"
CORE_RESET = "u_rst_sync.u_bypass"


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    with open(path) as source:
        text = source.read()
    cells = {}
    drivers = {}
    loads = {}
    for master, name, body in INSTANCE.findall(text):
        if not (master.startswith("sg13g2_") or master.startswith("RM_")):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        cells[plain(name)] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUTS and net:
                drivers[net] = (plain(name), pin)
            elif net:
                loads.setdefault(net, []).append((plain(name), pin))
    if not cells:
        sys.exit(f"reset_paths: FAIL no cells read from {path}")
    return cells, drivers, loads


def source_of(net, cells, drivers, through):
    """Cell that drives NET past the cells that THROUGH accepts."""
    for _ in range(128):
        if net in ("1'b1", "1'h1"):
            return "constant 1"
        if net in ("1'b0", "1'h0"):
            return "constant 0"
        if net not in drivers:
            return f"port {net}"
        name, _ = drivers[net]
        master, pins = cells[name]
        step = through(master, pins)
        if step is None:
            return name
        net = pins[step]
    return "too deep"


def clock_step(master, pins):
    if re.match(r"sg13g2_(buf|inv)_", master):
        return "A"
    if master.startswith("sg13g2_slgcp") or master.startswith("sg13g2_lgcp"):
        return "CLK"
    return None


def reset_step(master, pins):
    return "A" if re.match(r"sg13g2_buf_", master) else None


def read_endpoints(path):
    found = {"through": set(), "to": set()}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if len(words) != 2 or words[0] not in found:
                sys.exit(f"reset_paths: FAIL {path}:{number} unparsed line")
            found[words[0]].add(words[1].replace("\\", ""))
    return found


def compare_endpoints(found, cells, domains, failures):
    """Exception pins against the enumerated pins of the clk registers."""
    expected = {"through": set(), "to": set()}
    for name, (master, pins) in cells.items():
        if domains.get(name) != "clk" or master.startswith("RM_"):
            continue
        for pin in pins:
            if pin == "RESET_B":
                expected["through"].add(f"{name}/{pin}")
            elif pin in ("D", "SCD", "SCE"):
                expected["to"].add(f"{name}/{pin}")
    for side in ("through", "to"):
        extra = sorted(found[side] - expected[side])
        missing = sorted(expected[side] - found[side])
        print(f"Exception -{side}: {len(found[side])} pins by query, {len(expected[side])} enumerated")
        if extra:
            failures.append(f"-{side} has {len(extra)} pins that the enumeration leaves out, such as {extra[0]}")
        if missing:
            failures.append(f"-{side} misses {len(missing)} enumerated pins, such as {missing[0]}")


def main():
    arguments = sys.argv[1:]
    endpoints = None
    if len(arguments) == 3 and arguments[1] == "--endpoints":
        endpoints = arguments[2]
    elif len(arguments) != 1:
        sys.exit("reset_paths: FAIL usage: reset_paths.py NETLIST.v [--endpoints FILE]")
    cells, drivers, loads = read_netlist(arguments[0])
    failures = []

    # Synchronizer
    stage1 = cells.get("u_rst_sync.stage1$_DFF_P_")
    stage2 = cells.get("u_rst_sync.stage2$_DFF_P_")
    bypass = cells.get(CORE_RESET)
    if not (stage1 and stage2 and bypass):
        failures.append("core reset synchronizer not found")
    else:
        if stage2[1].get("D") != stage1[1].get("Q"):
            failures.append("u_rst_sync.stage2 does not sample stage1")
        if bypass[1].get("A0") != stage2[1].get("Q"):
            failures.append("u_rst_sync.u_bypass does not select stage2")
        for label, (_, pins) in (("stage1", stage1), ("stage2", stage2)):
            if source_of(pins.get("CLK"), cells, drivers, clock_step) != CORE_MUX:
                failures.append(f"u_rst_sync.{label} is not on the core clock")
        for label, (_, pins) in (("stage1", stage1), ("stage2", stage2)):
            reset = source_of(pins.get("RESET_B"), cells, drivers, reset_step)
            if reset != "constant 1" and not cells.get(reset, ("",))[0].startswith("sg13g2_tiehi"):
                failures.append(f"u_rst_sync.{label} has a reset ({reset})")

    # Registers by clock and reset
    table = Counter()
    strays = []
    domains = {}
    for name, (master, pins) in sorted(cells.items()):
        if "df" not in master:
            continue
        clock = source_of(pins.get("CLK"), cells, drivers, clock_step)
        domain = "clk" if clock == CORE_MUX else clock.split(".")[0] if not clock.startswith("port") else clock
        reset = source_of(pins.get("RESET_B"), cells, drivers, reset_step)
        if reset == CORE_RESET:
            kind = "core reset"
        elif reset == "constant 1" or cells.get(reset, ("",))[0].startswith("sg13g2_tiehi"):
            kind = "no reset"
        else:
            kind = f"reset from {reset}"
        table[(domain, kind)] += 1
        domains[name] = domain
        if domain == "clk" and kind not in ("core reset", "no reset"):
            strays.append(f"{name} ({kind})")

    # Loads of the core reset tree
    pending = [net for net, (name, _) in drivers.items() if name == CORE_RESET]
    if not pending:
        failures.append("core reset drives nothing")
    seen = set()
    uses = Counter()
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for load, pin in loads.get(current, ()):
            master, pins = cells[load]
            if re.match(r"sg13g2_buf_", master):
                pending.append(pins["X"])
            else:
                uses["reset pins" if pin == "RESET_B" else "logic inputs"] += 1

    if endpoints:
        compare_endpoints(read_endpoints(endpoints), cells, domains, failures)

    print("Core reset loads: " + ", ".join(f"{count} {kind}" for kind, count in sorted(uses.items())))
    print("Registers by clock and reset:")
    for (domain, kind), count in sorted(table.items()):
        print(f"  {domain:24s} {kind:40s} {count:6d}")
    if strays:
        failures.append(f"{len(strays)} clk registers with another reset, such as {', '.join(strays[:3])}")
    if failures:
        for failure in failures:
            print(f"FAIL  {failure}")
        print(f"reset_paths: FAIL {len(failures)} faults")
        sys.exit(1)
    core = sum(count for (domain, kind), count in table.items() if domain == "clk" and kind == "core reset")
    free = sum(count for (domain, kind), count in table.items() if domain == "clk" and kind == "no reset")
    checked = ", exception pins as enumerated" if endpoints else ""
    print(f"reset_paths: PASS {core} clk registers on the core reset, {free} without reset, none on another{checked}")


if __name__ == "__main__":
    main()
