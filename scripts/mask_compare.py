#!/usr/bin/env python3
# =============================================================================
# mask_compare.py : mask layers that differ between two GDS files
# =============================================================================
"""Usage: $PYTHON_EXE mask_compare.py BEFORE.gds AFTER.gds [--top weardec]
                      [--lyp sg13g2.lyp] [--threads 4]

Only Metal1 to Metal5 and Via1 to Via4 may differ. Exits 1, with a last line
starting FAIL, on any other change or on a file or layer map it can't read.
"""

import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb

WIRING = ("Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5")
LYP = "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"
TEXT_PROPERTY = "text"
LISTED = 5


class InputError(Exception):
    pass


# =============================================================================
# Layer names
# =============================================================================

def read_lyp(path):
    """(layer, datatype) -> name, such as (10, 0) -> Metal2.drawing."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise InputError(f"can't read layer properties {path}: {error}")
    names = {}
    for properties in root.iter("properties"):
        name = properties.findtext("name")
        source = properties.findtext("source")
        match = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", source or "")
        if name and match:
            names.setdefault((int(match.group(1)), int(match.group(2))), name.strip())
    if not names:
        raise InputError(f"{path}: no layer with a name and a source")
    return names


def wiring_numbers(names, path):
    numbers = {}
    for (layer, datatype), name in names.items():
        base = name.split(".")[0]
        if base in WIRING:
            numbers.setdefault(base, set()).add(layer)
    for base in WIRING:
        if len(numbers.get(base, ())) != 1:
            raise InputError(f"{path}: {base} has GDS layers {sorted(numbers.get(base, ()))}, not exactly one")
    return {base: numbers[base].pop() for base in WIRING}


# =============================================================================
# Layouts
# =============================================================================

def read_gds(path, top_name):
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise InputError(f"can't read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        raise InputError(f"{path}: no cell {top_name}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top_name]:
        raise InputError(f"{path}: top cells {', '.join(tops)}, not {top_name} alone")
    return layout, top


def wiring_cells(layouts, allowed):
    """Cells whose whole tree draws on wiring layers only (vias, routing) in every file."""
    found = set()
    other = set()
    for layout in layouts:
        others = [index for index in layout.layer_indexes() if layout.get_info(index).layer not in allowed]
        for cell in layout.each_cell():
            if all(cell.bbox(index).empty() for index in others):
                found.add(cell.name)
            else:
                other.add(cell.name)
    return found - other


def instances(layout, top):
    names = {cell.cell_index(): cell.name for cell in layout.each_cell()}
    found = collections.Counter()
    for instance in top.each_inst():
        key = (names[instance.cell_index], str(instance.dcplx_trans))
        if instance.is_regular_array():
            key += (str(instance.da), instance.na, str(instance.db), instance.nb)
        found[key] += 1
    return found


# =============================================================================
# Comparison
# =============================================================================

def deep_region(layout, top, info, store):
    index = layout.find_layer(info)
    if index is None:
        return kdb.Region()
    return kdb.Region(top.begin_shapes_rec(index), store)


def deep_texts(layout, top, info, store):
    index = layout.find_layer(info)
    if index is None:
        return kdb.Texts()
    return kdb.Texts(top.begin_shapes_rec(index), store)


def compare_layer(before, after, info, store):
    region_before = deep_region(*before, info, store)
    region_after = deep_region(*after, info, store)
    difference = region_before ^ region_after
    area = difference.area() * before[0].dbu ** 2

    # Texts become small boxes that carry their string, so that a renamed
    # label differs as much as a moved one.
    texts_before = deep_texts(*before, info, store)
    texts_after = deep_texts(*after, info, store)
    text_changes = 0
    if texts_before.count() or texts_after.count():
        marks_before = texts_before.polygons(1, TEXT_PROPERTY)
        marks_after = texts_after.polygons(1, TEXT_PROPERTY)
        same = kdb.PropertyConstraint.SamePropertiesConstraint
        text_changes = (marks_before.not_(marks_after, same).count()
                        + marks_after.not_(marks_before, same).count())

    return {"shapes": (region_before.count(), region_after.count()),
            "texts": (texts_before.count(), texts_after.count()),
            "area": area, "text_changes": text_changes,
            "changed": not difference.is_empty() or text_changes > 0}


def pair(removed, added, group):
    waiting = collections.defaultdict(list)
    for key in sorted(added, reverse=True):
        waiting[group(key)].append(key)
    pairs = []
    for key in sorted(removed):
        queue = waiting.get(group(key), [])
        while removed[key] and queue:
            other = queue[-1]
            count = min(removed[key], added[other])
            pairs.append((key, other, count))
            removed[key] -= count
            added[other] -= count
            if not added[other]:
                queue.pop()
    return pairs


def compare_instances(before, after, wiring):
    removed = collections.Counter({key: count for key, count in (before - after).items() if key[0] not in wiring})
    added = collections.Counter({key: count for key, count in (after - before).items() if key[0] not in wiring})
    wiring_changes = sum(count for key, count in ((before - after) + (after - before)).items() if key[0] in wiring)

    # Another cell in the same place is a swap, the same cell in another
    # place a move
    swaps = pair(removed, added, lambda key: key[1:])
    moves = pair(removed, added, lambda key: key[0])
    return {"added": +added, "removed": +removed, "swaps": swaps, "moves": moves,
            "wiring_changes": wiring_changes}


# =============================================================================
# Report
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


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--top", default="weardec")
    parser.add_argument("--lyp", default=os.path.join(os.environ.get("PDK_ROOT", ""), LYP))
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    started = time.time()
    try:
        names = read_lyp(arguments.lyp)
        wiring = wiring_numbers(names, arguments.lyp)
        allowed = set(wiring.values())
        before = read_gds(arguments.before, arguments.top)
        after = read_gds(arguments.after, arguments.top)
        if before[0].dbu != after[0].dbu:
            raise InputError(f"database units differ ({before[0].dbu} and {after[0].dbu} um)")

        # Layers of both files
        infos = {}
        for layout, top in (before, after):
            for index in layout.layer_indexes():
                info = layout.get_info(index)
                infos[(info.layer, info.datatype)] = kdb.LayerInfo(info.layer, info.datatype)

        store = kdb.DeepShapeStore()
        store.threads = arguments.threads
        rows = []
        forbidden = []
        changed = []
        for number in sorted(infos):
            result = compare_layer(before, after, infos[number], store)
            name = names.get(number, "unnamed")
            may_change = number[0] in allowed
            if result["changed"]:
                (changed if may_change else forbidden).append(f"{name} {number[0]}/{number[1]}")
            rows.append([name, f"{number[0]}/{number[1]}", result["shapes"][0], result["shapes"][1],
                         result["texts"][0], result["texts"][1], f"{result['area']:.3f}", result["text_changes"],
                         "changed" if result["changed"] else "same", "yes" if may_change else "no"])
            print(f"  {name:24s} {number[0]}/{number[1]:<4d} {time.time() - started:6.1f} s", file=sys.stderr)

        # Instances of the top cell
        wiring_names = wiring_cells((before[0], after[0]), allowed)
        placed_before = instances(*before)
        placed = compare_instances(placed_before, instances(*after), wiring_names)
    except InputError as error:
        print(f"FAIL  mask_compare: {error}")
        return 1
    except Exception as error:
        print(f"FAIL  mask_compare: stopped on {type(error).__name__}: {error}")
        return 1

    print(f"Mask layers of {arguments.before} (before) and {arguments.after} (after), top cell {arguments.top}, "
          f"layer names from {arguments.lyp}.")
    print()
    print(table(["layer", "gds", "shapes before", "shapes after", "texts before", "texts after",
                 "xor (um2)", "texts changed", "verdict", "may change"], rows))
    print()

    added = sum(placed["added"].values())
    removed = sum(placed["removed"].values())
    moved = sum(count for *_, count in placed["moves"])
    swapped = sum(count for *_, count in placed["swaps"])
    instance_faults = added + removed + moved + swapped
    total = sum(count for key, count in placed_before.items() if key[0] not in wiring_names)
    examples = []
    for key, other, count in placed["moves"] + placed["swaps"]:
        examples.append(f"{key[0]} {key[1]} to {other[0]} {other[1]}")
    examples += [f"removed {key[0]} {key[1]}" for key in placed["removed"]]
    examples += [f"added {key[0]} {key[1]}" for key in placed["added"]]
    for line in examples[:LISTED]:
        print(f"  {line}")
    verdict = "FAIL" if instance_faults else "PASS"
    print(f"{verdict}  instances of {arguments.top}: {total} cell instances before, {added} added, "
          f"{removed} removed, {moved} moved, {swapped} swapped ({placed['wiring_changes']} via and wiring "
          f"cell instances changed, which may change)")

    print(f"compared in {time.time() - started:.1f} s with {arguments.threads} threads")
    if forbidden or instance_faults:
        reasons = []
        if forbidden:
            reasons.append(f"{len(forbidden)} layers differ that must not: {', '.join(forbidden)}")
        if instance_faults:
            reasons.append(f"{instance_faults} cell instances added, removed, moved or swapped")
        print(f"FAIL  mask_compare: {'; '.join(reasons)}")
        return 1
    print(f"PASS  mask_compare: {len(rows)} layers, changed only on wiring layers "
          f"({', '.join(changed) if changed else 'none'}), cell instances alike")
    return 0


if __name__ == "__main__":
    sys.exit(main())
