#!/usr/bin/env python3
# =============================================================================
# frozen_start.py : die, pins and top-layer wiring of a DEF
# =============================================================================
"""Usage: frozen_start.py --layout NAME [--tech-lef TECH.lef] IN.def OUT.def"""

import argparse
import hashlib
import os
import re
import sys

KEPT_LAYERS = {'TopMetal1', 'TopMetal2', 'TopVia1', 'TopVia2'}
HEADER = ('VERSION', 'NAMESCASESENSITIVE', 'DIVIDERCHAR', 'BUSBITCHARS', 'DESIGN',
          'TECHNOLOGY', 'UNITS', 'DIEAREA', 'ROW')
WIRING = ('ROUTED', 'FIXED', 'COVER', 'SHIELD')
ELEMENT_OPTIONS = ('SHAPE', 'STYLE', 'MASK')
SECTIONS = ('PROPERTYDEFINITIONS', 'VIAS', 'STYLES', 'NONDEFAULTRULES', 'REGIONS',
            'COMPONENTS', 'PINS', 'PINPROPERTIES', 'BLOCKAGES', 'SLOTS', 'FILLS',
            'SPECIALNETS', 'NETS', 'SCANCHAINS', 'GROUPS')
SCANNED = ('NETS', 'FILLS')
ORIENTATIONS = ('N', 'S', 'E', 'W', 'FN', 'FS', 'FE', 'FW')


class DefError(Exception):
    pass


# -----------------------------------------------------------------------------
# Reading
# -----------------------------------------------------------------------------

def split_layout(text):
    header = []
    sections = {}
    lines = text.split('\n')
    index = 0
    pending = []
    while index < len(lines):
        line = lines[index]
        stripped = line.strip()
        index += 1
        if not stripped or stripped.startswith('#'):
            continue
        if stripped == 'END DESIGN':
            return header, sections

        name = stripped.split()[0]
        if name in SECTIONS and not pending:
            body = [line]
            while index < len(lines) and lines[index].strip() != 'END ' + name:
                body.append(lines[index])
                index += 1
            if index == len(lines):
                raise DefError(f'section {name} has no END')
            body.append(lines[index])
            index += 1
            sections[name] = body
            continue

        pending.append(line)
        if stripped.endswith(';'):
            keyword = pending[0].split()[0]
            if keyword in HEADER:
                header.extend(pending)
            pending = []
    raise DefError('no END DESIGN')


def statements(body):
    text = '\n'.join(body[1:-1])
    return [part.strip() for part in text.split(';') if part.strip()]


def via_layers(vias_section, tech_lef):
    layers = {}
    if tech_lef:
        text = open(tech_lef).read()
        for match in re.finditer(r'^ *VIA +(\S+).*?^ *END +\1\b', text, re.S | re.M | re.I):
            layers[match.group(1)] = set(re.findall(r'LAYER +(\S+) *;', match.group(0)))
    definitions = {}
    for statement in statements(vias_section) if vias_section else []:
        name = statement.split()[1]
        found = set()
        for group in re.findall(r'\+ LAYERS (\S+) (\S+) (\S+)', statement):
            found.update(group)
        found.update(re.findall(r'\+ (?:RECT|POLYGON) (\S+)', statement))
        layers[name] = found
        definitions[name] = statement
    return layers, definitions


# -----------------------------------------------------------------------------
# Special wiring
# -----------------------------------------------------------------------------

def touches(via, layers):
    if via not in layers:
        raise DefError(f'via {via} is defined neither in VIAS nor in the technology LEF')
    return bool(layers[via] & KEPT_LAYERS)


def parse_element(tokens, start):
    index = start
    while index < len(tokens):
        token = tokens[index]
        if token == 'NEW':
            break
        if token == '+' and tokens[index + 1] not in ELEMENT_OPTIONS:
            break
        index += 1
    return tokens[start:index], index


def element_vias(element):
    points = 0
    vias = []
    index = 2
    while index < len(element):
        token = element[index]
        if token == '+' or token == 'MASK':
            index += 2 if token == 'MASK' else 3
        elif token == '(':
            points += 1
            index = element.index(')', index) + 1
        elif token == 'DO':
            index += 7
        elif token in ORIENTATIONS:
            index += 1
        else:
            vias.append(token)
            index += 1
    return points, vias


def element_kept(element, layers, net):
    if element[0] in KEPT_LAYERS:
        return True
    points, vias = element_vias(element)
    kept = [touches(via, layers) for via in vias]
    if not any(kept):
        return False

    # A path that goes on after a via changes layer there, so keep to the
    # single vias that the grid commands write, and stop on anything else.
    if points != 1 or len(vias) != 1:
        raise DefError(f'net {net}: a path on {element[0]} climbs to the top layers, '
                       f'and only single vias are handled: {" ".join(element)}')
    return True


def reduce_special_net(statement, layers, used_vias):
    tokens = statement.replace('(', ' ( ').replace(')', ' ) ').split()
    if tokens[0] != '-':
        raise DefError(f'unexpected statement in SPECIALNETS: {statement[:80]}')
    net = tokens[1]
    head = tokens[:2]
    wiring = []
    index = 2
    while index < len(tokens):
        token = tokens[index]
        if token != '+':
            head.append(token)
            index += 1
            continue

        keyword = tokens[index + 1]
        if keyword in ('RECT', 'POLYGON', 'VIA'):
            raise DefError(f'net {net}: + {keyword} shapes are not handled')
        if keyword not in WIRING:
            head.extend(tokens[index:index + 2])
            index += 2
            continue

        kind = [keyword]
        index += 2
        if keyword == 'SHIELD':
            kind.append(tokens[index])
            index += 1
        elements = []
        while True:
            element, index = parse_element(tokens, index)
            if element_kept(element, layers, net):
                elements.append(element)
                for via in element_vias(element)[1]:
                    if via in used_vias:
                        used_vias[via] = True
            if index < len(tokens) and tokens[index] == 'NEW':
                index += 1
                continue
            break
        if elements:
            wiring.append((kind, elements))

    lines = ['    ' + ' '.join(head)]
    for kind, elements in wiring:
        for number, element in enumerate(elements):
            prefix = '+ ' + ' '.join(kind) if number == 0 else 'NEW'
            lines.append(f'      {prefix} {" ".join(element)}')
    lines[-1] += ' ;'
    return lines


# -----------------------------------------------------------------------------
# Dropped sections
# -----------------------------------------------------------------------------

def check_dropped(name, body, layers):
    top_vias = {via for via, found in layers.items() if found & KEPT_LAYERS}
    for line in body[1:-1]:
        words = set(line.replace('(', ' ').replace(')', ' ').split())
        if words & KEPT_LAYERS or words & top_vias:
            raise DefError(f'{name} has wiring on the top layers, which the start would '
                           f'leave out: {line.strip()[:100]}')


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--layout', required=True)
    parser.add_argument('--tech-lef')
    parser.add_argument('source')
    parser.add_argument('output')
    arguments = parser.parse_args()

    data = open(arguments.source, 'rb').read()
    digest = hashlib.sha256(data).hexdigest()
    header, sections = split_layout(data.decode())
    for name in ('PINS', 'SPECIALNETS'):
        if name not in sections:
            raise DefError(f'{arguments.source}: no {name} section')

    layers, definitions = via_layers(sections.get('VIAS'), arguments.tech_lef)
    for name in SCANNED:
        if name in sections:
            check_dropped(name, sections[name], layers)

    used_vias = {name: False for name in definitions}
    for line in sections['PINS']:
        for via in re.findall(r'\+ VIA (\S+)', line):
            if via in used_vias:
                used_vias[via] = True
    nets = statements(sections['SPECIALNETS'])
    special = []
    for statement in nets:
        special.extend(reduce_special_net(statement, layers, used_vias))
    kept_vias = [name for name in definitions if used_vias[name]]

    # The frozen check reads the start as a netlist too and fails on one
    # without cells, so the fixed macros stay in. The rows give the core.
    macros = [statement for statement in statements(sections.get('COMPONENTS', []))
              if re.search(r'\+ FIXED\b', statement)]
    if not macros:
        raise DefError(f'{arguments.source}: no fixed component')
    if not any(line.startswith('ROW ') for line in header):
        raise DefError(f'{arguments.source}: no ROW, so the core is unknown')

    # Reduced layout
    script = 'scripts/' + os.path.basename(__file__)
    output = [f'# Generated by {script} from layout {arguments.layout} '
              f'({os.path.basename(arguments.source)}, sha256 {digest}), do not edit']
    output.extend(header)
    if kept_vias:
        output.append(f'VIAS {len(kept_vias)} ;')
        for name in kept_vias:
            output.append('    ' + ' '.join(definitions[name].split()) + ' ;')
        output.append('END VIAS')
    output.append(f'COMPONENTS {len(macros)} ;')
    for statement in macros:
        output.append('    ' + ' '.join(statement.split()) + ' ;')
    output.append('END COMPONENTS')
    output.extend(sections['PINS'])
    output.append(f'SPECIALNETS {len(nets)} ;')
    output.extend(special)
    output.append('END SPECIALNETS')
    output.append('END DESIGN')
    with open(arguments.output, 'w', newline='\n') as handle:
        handle.write('\n'.join(output) + '\n')


if __name__ == '__main__':
    try:
        main()
    except DefError as error:
        sys.exit(f'frozen_start.py: {error}')
