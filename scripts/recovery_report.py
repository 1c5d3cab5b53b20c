#!/usr/bin/env python3
# =============================================================================
# recovery_report.py : ties, reset trees, clock leaves and repair buffers
# =============================================================================
"""Usage: recovery_report.py --liberty LIB --run TEXT LIST...

Each LIST is the instance list of one stage database (STAGE.tsv), in flow
order as for size_report.py, with the final layout last. Prints one
reStructuredText table of the classes of placed instances that area
recovery works on, counted on the final layout.
"""

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from size_report import COLUMNS, STEPS, ReportError, cell_kinds  # noqa: E402

FANOUT_LIMIT = 8
SINK_PINS = {"CLK", "GATE_N", "A_CLK", "B_CLK"}


def read_pins(path):
    """Instances of one stage: name -> (master, type, [(pin, net)] out, in)."""
    instances = {}
    with open(path) as listing:
        lines = listing.read().split("\n")
    if len(lines) < 2 or not lines[0].startswith("#") or lines[1].split("\t") != COLUMNS:
        raise ReportError(f"{path}: not an instance list")
    for number, line in enumerate(lines[2:], start=3):
        if not line:
            continue
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise ReportError(f"{path}:{number}: {len(fields)} fields, {len(COLUMNS)} expected")
        pins = []
        for column in (7, 8):
            entries = []
            for entry in fields[column].split():
                if "=" not in entry:
                    raise ReportError(f"{path}:{number}: bad pin entry {entry}")
                pin, net = entry.split("=", 1)
                entries.append((pin, net))
            pins.append(entries)
        instances[fields[0]] = (fields[1], fields[2], pins[0], pins[1])
    if not instances:
        raise ReportError(f"{path}: no instances")
    return instances


def prefix(name):
    return re.sub(r"[0-9_]+$", "", name.split(".")[-1]) or name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("lists", nargs="+")
    args = parser.parse_args()

    kinds = cell_kinds([args.liberty])
    stages = []
    for path in args.lists:
        stage = os.path.basename(path).rsplit(".", 1)[0]
        if stage not in STEPS:
            raise ReportError(f"{path}: unknown stage {stage}")
        stages.append((stage, read_pins(path)))
    if stages[-1][0] != "6_final":
        raise ReportError("the last list must be 6_final")
    final = stages[-1][1]

    # Step that added each final instance
    added = {}
    for name in final:
        for stage, instances in stages:
            if name in instances:
                added[name] = STEPS[stage][0]
                break

    # Connectivity
    driver = {}
    loads = collections.defaultdict(list)
    for name, (master, cell_type, outputs, inputs) in final.items():
        for pin, net in outputs:
            driver[net.lstrip("*")] = name
        for pin, net in inputs:
            loads[net.lstrip("*")].append((name, pin))

    def kind(name):
        master, cell_type = final[name][0], final[name][1]
        if cell_type.startswith("BLOCK"):
            return "macro"
        return kinds.get(master, "unknown")

    def output_net(name):
        nets = [net.lstrip("*") for pin, net in final[name][2]]
        return nets[0] if nets else None

    def sinks(net, seen=None):
        """Loads behind buffers, with the buffers passed."""
        found, buffers = [], []
        for name, pin in loads.get(net, []):
            if kind(name) == "buffer" and output_net(name):
                buffers.append(name)
                more, passed = sinks(output_net(name))
                found += more
                buffers += passed
            else:
                found.append((name, pin))
        return found, buffers

    def root(name):
        """Net ahead of a chain of buffers."""
        while True:
            inputs = [net.lstrip("*") for pin, net in final[name][3]]
            if not inputs:
                return None
            net = inputs[0]
            up = driver.get(net)
            if up is None or kind(up) != "buffer":
                return net
            name = up

    rows = []

    # SRAM ties
    tie_fanouts = []
    for name in final:
        if kind(name) != "tie":
            continue
        net = output_net(name)
        pins = loads.get(net, [])
        if pins and all(kind(load) == "macro" for load, _ in pins):
            tie_fanouts.append(len(pins))
    if not tie_fanouts:
        raise ReportError("no tie cell on SRAM pins")
    rows.append(("Ties on SRAM pins", len(tie_fanouts), sum(tie_fanouts),
                 f"{sum(tie_fanouts) / len(tie_fanouts):.1f}", max(tie_fanouts)))

    # Reset trees
    resets = []
    for net, pins in loads.items():
        if driver.get(net) and kind(driver[net]) == "buffer":
            continue
        found, buffers = sinks(net)
        if len(found) > FANOUT_LIMIT and sum(pin == "RESET_B" for _, pin in found) >= 0.9 * len(found):
            nets = [net] + [output_net(buffer) for buffer in buffers]
            widest = max(len(loads[item]) for item in nets)
            resets.append((net, len(found), len(buffers), widest))
    if not resets:
        raise ReportError("no reset net")
    for net, count, buffers, widest in sorted(resets, key=lambda item: -item[1]):
        rows.append((f"Reset tree {net}", buffers, count,
                     f"{count / max(buffers, 1):.1f}", widest))

    # Clock tree leaves
    leaf_sinks = []
    clock_fanouts = []
    for name, (master, cell_type, outputs, inputs) in final.items():
        if kind(name) not in ("buffer", "inverter") or not outputs or not outputs[0][1].startswith("*"):
            continue
        net = outputs[0][1].lstrip("*")
        pins = loads.get(net, [])
        clock_fanouts.append(len(pins))
        count = sum(pin in SINK_PINS for _, pin in pins)
        if count:
            leaf_sinks.append(count)
    if not leaf_sinks:
        raise ReportError("no clock leaf")
    rows.append(("Clock tree leaves", len(leaf_sinks), sum(leaf_sinks),
                 f"{sum(leaf_sinks) / len(leaf_sinks):.1f}", max(clock_fanouts)))

    # Repair buffers on nets within the fanout limit
    within = collections.Counter()
    for name in final:
        if kind(name) != "buffer" or added[name] not in ("placement repair", "global route"):
            continue
        if prefix(name) in ("hold", "reset_tree", "input", "output") or final[name][2][:1] and \
                final[name][2][0][1].startswith("*"):
            continue
        net = root(name)
        if net is None:
            continue
        found, _ = sinks(net)
        if driver.get(net) and kind(driver[net]) == "macro":
            continue
        if len(found) <= FANOUT_LIMIT and not any(kind(load) == "macro" for load, _ in found):
            within[added[name]] += 1
    for step in ("placement repair", "global route"):
        rows.append((f"Buffers on nets of 8 loads or fewer, {step}", within[step], "", "", ""))

    # Buffers of repair after global routing other than hold and antenna
    grt = [name for name in final if added[name] == "global route" and kind(name) == "buffer"
           and prefix(name) != "hold"]
    rows.append(("Buffers from repair on global routes, other than hold", len(grt), "", "", ""))

    header = ("Class", "Cells", "Loads", "Loads per cell", "Widest net")
    widths = [max(len(str(row[index])) for row in rows + [header]) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(f"The classes of {args.run} are counted in the following table.")
    print()
    print(rule)
    print("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        cells = [str(row[0]).ljust(widths[0])]
        cells += [(f"{row[index]:,}" if isinstance(row[index], int) else str(row[index])).rjust(widths[index])
                  for index in range(1, len(header))]
        print("  ".join(cells).rstrip())
    print(rule)


if __name__ == "__main__":
    try:
        main()
    except (ReportError, OSError) as error:
        print(f"recovery_report: FAIL: {error}")
        sys.exit(1)
