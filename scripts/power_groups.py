#!/usr/bin/env python3
# =============================================================================
# power_groups.py : power of SRAMs, clock network and ACS array
# =============================================================================
"""Usage: power_groups.py --instances TSV --groups TSV (--report JSON | --power-report TXT)
                       [--run TEXT] [--srams N] [--acs-units N] [--tolerance PCT]

Adds the per-instance power of TSV (instance, cell, internal_w, switching_w,
leakage_w, total_w) into the groups that scripts/power_groups.tcl lists,
prints them as a reStructuredText table, and exits 1 when an input is
missing or malformed, a group is empty, or the sums disagree with the
analysis that made the instance power (a sign-off report.json, or the text
of report_power).
"""

import argparse
import csv
import json
import re
import sys

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
PARTS = ("internal", "switching", "leakage", "total")
GROUPS = (("sram", "SRAM macros"), ("clock", "Clock network"), ("acs", "ACS array"), ("rest", "Rest"))


def fail(message):
    print(f"power_groups: FAIL: {message}")
    sys.exit(1)


def table(rows, header):
    widths = [max(len(str(row[k])) for row in [header] + rows) for k in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(v).ljust(w) for v, w in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


# =============================================================================
# Inputs
# =============================================================================

def read_instances(path):
    try:
        handle = open(path, newline="")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    reader = csv.reader(handle, delimiter="\t")
    header = next(reader, None)
    if header is None:
        fail(f"{path} is empty")
    missing = [column for column in COLUMNS if column not in header]
    if missing:
        fail(f"{path}: no column {', '.join(missing)} in the header {header}")
    index = {column: header.index(column) for column in COLUMNS}
    power = {}
    cells = {}
    for number, row in enumerate(reader, start=2):
        if len(row) != len(header):
            fail(f"{path}:{number}: {len(row)} fields, the header has {len(header)}")
        name = row[index["instance"]]
        if name in power:
            fail(f"{path}:{number}: instance {name} listed twice")
        try:
            values = {part: float(row[index[f"{part}_w"]]) for part in PARTS}
        except ValueError:
            fail(f"{path}:{number}: a power value does not parse: {row}")
        parts = values["internal"] + values["switching"] + values["leakage"]
        if abs(parts - values["total"]) > 1e-6 * max(abs(values["total"]), 1e-9):
            fail(f"{path}:{number}: {name} parts add to {parts:.6g} W, its total is {values['total']:.6g} W")
        power[name] = values
        cells[name] = row[index["cell"]]
    if not power:
        fail(f"{path} lists no instance")
    return power, cells


def read_groups(path, power):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines or lines[0].split("\t") != ["instance", "group"]:
        fail(f"{path}: header is not 'instance<TAB>group'")
    group_of = {}
    known = {key for key, _ in GROUPS if key != "rest"}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 2 or fields[1] not in known:
            fail(f"{path}:{number}: line does not parse: {line!r}")
        name, group = fields
        if name in group_of:
            fail(f"{path}:{number}: {name} is in both {group_of[name]} and {group}")
        if name not in power:
            fail(f"{path}:{number}: {group} instance {name} has no power in the instance table")
        group_of[name] = group
    return group_of


def reference_from_report(path):
    """Total, clock and macro power (mW) of a sign-off report.json."""
    try:
        figures = json.load(open(path))["figures"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"cannot read the figures of {path}: {error}")
    reference = {}
    for key, figure in (("total", "power_mw"), ("clock", "clock_power_mw"), ("sram", "macro_power_mw"),
                        ("leakage", "leakage_power_mw")):
        value = figures.get(figure)
        if not isinstance(value, (int, float)):
            fail(f"{path}: no figure {figure}")
        reference[key] = float(value)
    return reference


def reference_from_power_report(path):
    """Total, clock and macro power (mW) of report_power's group table."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    number = r"([-+]?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?)"
    rows = {}
    for name in ("Clock", "Macro", "Total"):
        match = re.search(rf"^{name}\s+{number}\s+{number}\s+{number}\s+{number}\s", text, re.M)
        if not match:
            fail(f"{path}: no {name} row in the report_power table")
        rows[name] = [float(value) * 1000 for value in match.groups()]
    return {"total": rows["Total"][3], "clock": rows["Clock"][3], "sram": rows["Macro"][3],
            "leakage": rows["Total"][2]}


# =============================================================================
# Groups
# =============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True)
    parser.add_argument("--groups", required=True)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--report")
    source.add_argument("--power-report")
    parser.add_argument("--run", default="")
    parser.add_argument("--srams", type=int, default=10)
    parser.add_argument("--acs-units", type=int, default=32)
    parser.add_argument("--tolerance", type=float, default=0.5, help="percent")
    args = parser.parse_args()

    power, cells = read_instances(args.instances)
    group_of = read_groups(args.groups, power)
    if args.report:
        reference = reference_from_report(args.report)
        source_name = args.report
    else:
        reference = reference_from_power_report(args.power_report)
        source_name = args.power_report

    sums = {key: dict.fromkeys(PARTS, 0.0) for key, _ in GROUPS}
    counts = dict.fromkeys(sums, 0)
    for name, values in power.items():
        group = group_of.get(name, "rest")
        counts[group] += 1
        for part in PARTS:
            sums[group][part] += values[part] * 1000
    total = {part: sum(sums[key][part] for key in sums) for part in PARTS}

    # Group contents
    problems = []
    for key, label in GROUPS:
        if counts[key] == 0:
            problems.append(f"group {label} is empty")
    if counts["sram"] != args.srams:
        problems.append(f"{counts['sram']} SRAM macros, expected {args.srams}")
    units = {int(unit) for name, group in group_of.items() if group == "acs"
             for unit in re.findall(r"\.g_(?:unit|state)\[(\d+)\]\.", name)}
    if units != set(range(args.acs_units)):
        problems.append(f"the ACS array holds units {len(units)} of {args.acs_units}"
                        f" (missing {sorted(set(range(args.acs_units)) - units)[:8]})")

    # Sums against the analysis
    for key, label in (("total", "total"), ("clock", "clock network"), ("sram", "SRAM macros")):
        value = total["total"] if key == "total" else sums[key]["total"]
        if abs(value - reference[key]) > args.tolerance / 100 * abs(reference[key]):
            problems.append(f"{label} adds to {value:.4f} mW, {source_name} gives {reference[key]:.4f} mW"
                            f" (more than {args.tolerance}% apart)")

    rows = []
    for key, label in GROUPS:
        group = sums[key]
        share = 100 * group["total"] / total["total"] if total["total"] else 0.0
        rows.append((label, f"{counts[key]:,}", f"{group['internal']:.3f}", f"{group['switching']:.3f}",
                     f"{1000 * group['leakage']:.2f}", f"{group['total']:.3f}", f"{share:.1f}"))
    rows.append(("Total", f"{len(power):,}", f"{total['internal']:.3f}", f"{total['switching']:.3f}",
                 f"{1000 * total['leakage']:.2f}", f"{total['total']:.3f}", "100.0"))
    if args.run:
        print(args.run)
        print()
    print(table(rows, ("Group", "Instances", "Internal (mW)", "Switching (mW)", "Leakage (uW)",
                       "Total (mW)", "Share (%)")))
    print()
    print(f"Total leakage {1000 * total['leakage']:.2f} uW. Reference {source_name}: total"
          f" {reference['total']:.3f} mW, clock {reference['clock']:.3f} mW, macros {reference['sram']:.3f} mW.")

    if problems:
        for problem in problems:
            print(f"power_groups: FAIL: {problem}")
        sys.exit(1)
    print(f"power_groups: PASS, groups add to {total['total']:.3f} mW")


if __name__ == "__main__":
    main()
