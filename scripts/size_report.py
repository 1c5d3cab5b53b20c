#!/usr/bin/env python3
# =============================================================================
# size_report.py : placed instances by class and flow step
# =============================================================================
"""Usage: size_report.py --liberty LIB --run TEXT LIST...

Each LIST is the instance list of one stage database (STAGE.tsv), given in
flow order from synthesis to the final layout. An instance added between two
stages belongs to the step that added it, and a synthesized cell whose master
changed belongs to the last step that changed it. Prints two
reStructuredText tables: the final layout by class, and the flow by step.
"""

import argparse
import os
import re
import sys
import textwrap

# Stage list, step name and repair group
STEPS = {
    "1_synth": ("synthesis", "synthesis"),
    "2_floorplan": ("floorplan", "before the tree"),
    "3_3_place_gp": ("global placement", "before the tree"),
    "3_4_place_resized": ("placement repair", "before the tree"),
    "3_place": ("detailed placement", "before the tree"),
    "4_cts": ("clock tree", "after the tree"),
    "5_1_grt": ("global route", "after routing"),
    "5_route_routed": ("detailed route", "after routing"),
    "5_route": ("ECO", "after routing"),
    "6_final": ("finishing", "after routing"),
}
COLUMNS = ["name", "master", "type", "x0", "y0", "x1", "y1", "outputs", "inputs"]


class ReportError(Exception):
    pass


# =============================================================================
# Inputs
# =============================================================================

def cell_kinds(paths):
    """Kind of each library cell, from its Liberty functions."""
    kinds = {}
    for path in paths:
        with open(path) as liberty:
            text = liberty.read()
        starts = [(match.start(), match.group(1))
                  for match in re.finditer(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text, re.M)]
        if not starts:
            raise ReportError(f"{path}: no cell groups")
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            functions = re.findall(r'\bfunction\s*:\s*"?([^";]*?)"?\s*;', body)
            if "clock_gating_integrated_cell" in body:
                kind = "clock gate"
            elif re.search(r"\b(ff|latch|ff_bank|latch_bank)\s*\(", body):
                kind = "register"
            elif not functions:
                kind = "physical"
            elif functions in (["0"], ["1"]):
                kind = "tie"
            elif len(functions) == 1 and re.fullmatch(r"\w+", functions[0]):
                kind = "buffer"
            elif len(functions) == 1 and re.fullmatch(r"!\s*\(?\s*\w+\s*\)?", functions[0]):
                kind = "inverter"
            else:
                kind = "logic"
            kinds[name] = kind
    return kinds


def read_list(path):
    """Instances of one stage: name -> (master, type, area, output nets)."""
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
        name, master, cell_type = fields[:3]
        try:
            x0, y0, x1, y1 = (float(value) for value in fields[3:7])
        except ValueError:
            raise ReportError(f"{path}:{number}: bad box {fields[3:7]}")
        outputs = [pin.split("=", 1)[1] for pin in fields[7].split()]
        instances[name] = (master, cell_type, (x1 - x0) * (y1 - y0), outputs)
    if not instances:
        raise ReportError(f"{path}: no instances")
    return instances


def uncounted(record, kinds):
    """Macros and fill stand outside the placed-instance count."""
    master, cell_type = record[0], record[1]
    if cell_type.startswith("BLOCK"):
        return "macro"
    if cell_type == "CORE_SPACER" or (cell_type == "CORE" and kinds.get(master) == "physical"):
        return "fill"
    return None


# =============================================================================
# Classes
# =============================================================================

def classify(stages, kinds):
    names = [name for name, _ in stages]
    lists = [instances for _, instances in stages]
    final = lists[-1]

    # Step that added each final instance, and last step that resized it
    added_at = {}
    resized_at = {}
    for name, record in final.items():
        index = len(lists) - 1
        while index > 0 and name in lists[index - 1]:
            index -= 1
        added_at[name] = index
        for later in range(index + 1, len(lists)):
            if lists[later][name][0] != lists[later - 1][name][0]:
                resized_at[name] = later

    classes = {}
    for name, record in final.items():
        master, cell_type, area, outputs = record
        outside = uncounted(record, kinds)
        if outside:
            key = (outside, "")
        elif cell_type == "CORE_ANTENNACELL":
            key = ("antenna", "")
        elif name.startswith("spare_"):
            key = ("spare", "")
        else:
            if master not in kinds:
                raise ReportError(f"{name}: master {master} is in no Liberty file given")
            kind = kinds[master]
            step, group = STEPS[names[added_at[name]]]
            clock_output = any(net.startswith("*") for net in outputs)
            if kind in ("tie", "register", "clock gate"):
                key = (kind, "")
            elif group == "synthesis":
                if kind == "buffer":
                    key = ("synthesis buffer", "")
                elif name in resized_at:
                    key = ("resized", STEPS[names[resized_at[name]]][1])
                else:
                    key = ("logic", "")
            elif kind in ("buffer", "inverter") and clock_output:
                key = ("clock tree", "")
            elif step == "global placement" and kind == "buffer":
                key = ("port buffer", "")
            elif group != "before the tree" and name.startswith("hold"):
                key = ("hold", group)
            elif kind == "logic":
                key = ("rebuilt", group)
            else:
                key = ("repair buffer", group)
        entry = classes.setdefault(key, {"count": 0, "area": 0.0, "steps": set()})
        entry["count"] += 1
        entry["area"] += area
        entry["steps"].add(added_at[name] if key[0] != "resized" else resized_at[name])
    return classes


# Table rows: class key, label, shown even when empty
ROWS = [
    (("logic", ""), "Logic cells", True),
    (("register", ""), "Flip-flops", True),
    (("clock gate", ""), "Clock gates", True),
    (("synthesis buffer", ""), "Buffers from synthesis", False),
    (("tie", ""), "Tie cells", True),
    (("port buffer", ""), "Port buffers", True),
    (("repair buffer", "before the tree"), "Repair before the tree, buffers added", True),
    (("resized", "before the tree"), "Repair before the tree, cells resized", True),
    (("clock tree", ""), "Clock tree buffers and inverters", True),
    (("repair buffer", "after the tree"), "Repair after the tree, buffers added", True),
    (("rebuilt", "after the tree"), "Repair after the tree, logic rebuilt", False),
    (("resized", "after the tree"), "Repair after the tree, cells resized", True),
    (("repair buffer", "after routing"), "Repair after routing, buffers added", True),
    (("rebuilt", "after routing"), "Repair after routing, logic rebuilt", False),
    (("resized", "after routing"), "Repair after routing, cells resized", True),
    (("hold", "after the tree"), "Hold buffers after the tree", True),
    (("hold", "after routing"), "Hold buffers after routing", True),
    (("antenna", ""), "Antenna cells", True),
    (("spare", ""), "Spare cells and their ties", True),
]


# =============================================================================
# Tables
# =============================================================================

def rst_table(header, rows, right):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = []
        for column, value in enumerate(row):
            text = str(value)
            cells.append(text.rjust(widths[column]) if column in right else text.ljust(widths[column]))
        return "  ".join(cells).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def class_table(stages, classes):
    names = [name for name, _ in stages]
    known = {key for key, _, _ in ROWS} | {("macro", ""), ("fill", "")}
    unknown = set(classes) - known
    if unknown:
        raise ReportError(f"instances in no row: {sorted(unknown)}")

    rows = []
    total_count = 0
    total_area = 0.0
    for key, label, always in ROWS:
        entry = classes.get(key, {"count": 0, "area": 0.0, "steps": set()})
        if not entry["count"] and not always:
            continue
        steps = ", ".join(STEPS[names[index]][0] for index in sorted(entry["steps"])) or "-"
        rows.append([label, steps, f"{entry['count']:,}", f"{entry['area']:,.0f}"])
        total_count += entry["count"]
        total_area += entry["area"]
    rows.append(["Placed instances", "", f"{total_count:,}", f"{total_area:,.0f}"])
    for key, label in ((("fill", ""), "Fill cells, not counted"), (("macro", ""), "SRAM macros, not counted")):
        entry = classes.get(key, {"count": 0, "area": 0.0})
        rows.append([label, "", f"{entry['count']:,}", f"{entry['area']:,.0f}"])
    return rst_table(["Class", "Step", "Instances", "Area (um2)"], rows, right={2, 3}), total_count


def step_table(stages, kinds):
    rows = []
    previous = None
    for name, instances in stages:
        counted = {key: record for key, record in instances.items() if not uncounted(record, kinds)}
        if previous is None:
            added = removed = resized = "-"
        else:
            added = f"{len(counted.keys() - previous.keys()):,}"
            removed = f"{len(previous.keys() - counted.keys()):,}"
            resized = f"{sum(1 for key in counted.keys() & previous.keys() if counted[key][0] != previous[key][0]):,}"
        area = sum(record[2] for record in counted.values())
        rows.append([STEPS[name][0], name, added, removed, resized, f"{len(counted):,}", f"{area:,.0f}"])
        previous = counted
    header = ["Step", "Database", "Added", "Removed", "Resized", "Instances", "Area (um2)"]
    return rst_table(header, rows, right={2, 3, 4, 5, 6})


def main():
    parser = argparse.ArgumentParser(description="Placed instances by class and flow step.")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty file of the cells")
    parser.add_argument("--run", required=True, help="layout and commit, as the tables name them")
    parser.add_argument("lists", nargs="+", help="instance lists in flow order, STAGE.tsv")
    arguments = parser.parse_args()

    try:
        stages = []
        for path in arguments.lists:
            stage = os.path.basename(path).removesuffix(".tsv")
            if stage not in STEPS:
                raise ReportError(f"{path}: stage {stage} is not one of {', '.join(STEPS)}")
            stages.append((stage, read_list(path)))
        if stages[0][0] != "1_synth" or len(stages) < 2:
            raise ReportError("the lists must run from 1_synth to a later stage")
        order = list(STEPS)
        if [order.index(stage) for stage, _ in stages] != sorted(order.index(stage) for stage, _ in stages):
            raise ReportError("the lists are not in flow order")

        kinds = cell_kinds(arguments.liberty)
        classes = class_table(stages, classify(stages, kinds))
        steps = step_table(stages, kinds)
    except (OSError, ReportError) as error:
        print(f"size_report.py: {error}", file=sys.stderr)
        return 1

    table, total = classes
    final = stages[-1][1]
    counted = sum(1 for record in final.values() if not uncounted(record, kinds))
    if total != counted:
        print(f"size_report.py: classes hold {total} instances, the layout {counted}", file=sys.stderr)
        return 1

    print(textwrap.fill(f"The placed instances of layout {arguments.run} fall into the classes "
                        "given in the following table. Fill cells and the SRAM macros are not counted.", 78))
    print()
    print(table)
    print()
    print(textwrap.fill(f"The steps of the flow added, removed and resized instances of layout "
                        f"{arguments.run} as given in the following table, without fill cells and macros.", 78))
    print()
    print(steps)
    return 0


if __name__ == "__main__":
    sys.exit(main())
