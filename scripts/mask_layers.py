#!/usr/bin/env python3
# =============================================================================
# mask_layers.py : layers whose drawing differs between two DEFs
# =============================================================================
"""Usage: mask_layers.py --tech-lef TECH.lef START.def FINAL.def

Compares the placed cells, the special wiring and the wiring of every net,
and prints the routing and cut layers that any changed net uses in either
layout, with counts. Cells that were added, removed, moved or resized
change the base layers and Metal1 of the cells.
"""

import argparse
import re
import sys
from collections import Counter


def sections(path):
    text = open(path).read()
    found = {}
    for name in ('VIAS', 'COMPONENTS', 'SPECIALNETS', 'NETS'):
        match = re.search(r'^%s \d+ ;(.*?)^END %s' % (name, name), text, re.S | re.M)
        if match is None:
            raise ValueError(f'{path}: no {name} section')
        found[name] = match.group(1)
    return found


def statements(body):
    items = {}
    for statement in body.split(';'):
        statement = statement.strip()
        if statement.startswith('- '):
            name = statement.split()[1]
            items[name] = ' '.join(statement.split())
    return items


def via_layers(tech_lef, defs):
    layers = {}
    for match in re.finditer(r'^Via +(\S+).*?^ *END \1', open(tech_lef).read(), re.S | re.M | re.I):
        layers[match.group(1)] = set(re.findall(r'LAYER (\S+) ;', match.group(0)))
    for body in defs:
        for statement in body.split(';'):
            statement = statement.strip()
            if statement.startswith('- '):
                name = statement.split()[1]
                found = set(re.findall(r'\+ LAYERS (\S+) (\S+) (\S+)', statement))
                names = set()
                for group in found:
                    names.update(group)
                names.update(re.findall(r'\+ RECT (\S+)', statement))
                layers[name] = names
    return layers


def net_layers(statement, vias):
    used = set()
    for token_group in re.findall(r'(?:ROUTED|NEW) (\S+)([^+]*?)(?=(?:\+|NEW|$))', statement):
        used.add(token_group[0])
        for word in token_group[1].split():
            if word in vias:
                used.update(vias[word])
    return used


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--tech-lef', required=True)
    parser.add_argument('start')
    parser.add_argument('final')
    arguments = parser.parse_args()

    start = sections(arguments.start)
    final = sections(arguments.final)
    vias = via_layers(arguments.tech_lef, [start['VIAS'], final['VIAS']])

    cells_start = statements(start['COMPONENTS'])
    cells_final = statements(final['COMPONENTS'])
    changed_cells = [n for n in set(cells_start) | set(cells_final)
                     if cells_start.get(n) != cells_final.get(n)]
    fill = [n for n in changed_cells if n.startswith('FILLER_')]
    print(f'cells changed     {len(changed_cells) - len(fill)}')
    print(f'fill changed      {len(fill)}')
    print(f'special wiring    {"equal" if start["SPECIALNETS"] == final["SPECIALNETS"] else "changed"}')

    nets_start = statements(start['NETS'])
    nets_final = statements(final['NETS'])
    changed = [n for n in set(nets_start) | set(nets_final) if nets_start.get(n) != nets_final.get(n)]
    wired = [n for n in changed
             if 'ROUTED' in nets_start.get(n, '') + nets_final.get(n, '')]
    print(f'nets changed      {len(changed)}')
    counts = Counter()
    for net in wired:
        used = net_layers(nets_start.get(net, ''), vias) | net_layers(nets_final.get(net, ''), vias)
        counts.update(used)
    for layer, count in sorted(counts.items()):
        print(f'layer {layer:12s} {count} nets')
    return 0


if __name__ == '__main__':
    sys.exit(main())
