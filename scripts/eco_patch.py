#!/usr/bin/env python3
# =============================================================================
# eco_patch.py : functional patch of a routed netlist from new RTL
# =============================================================================
"""Usage: eco_patch.py --liberty CELLS.lib [--liberty MACRO.lib ..]
                       --old LAYOUT.v --new SYNTH.v --tcl PATCH.tcl
                       --report PATCH.rst [--hold PORT=VALUE ..] [--prefix eco1_]

The layout netlist is patched so that every register takes the next state
that the new synthesis netlist gives it. Registers, memories and ports pair
by name. Nets pair by simulated function (biased random words from every
register and input), and the patch is found at points of substitution: a
net read only inside the cone of changed registers is replaced, at those
reads, by a function that the new netlist holds. Gates left without a load
are removed. The result is simulated again from a fresh seed and compared
register by register; the equivalence checks prove it afterwards.
"""

import argparse
import random
import re
import sys
from collections import defaultdict, deque

WIDTH = 4096
MASK = (1 << WIDTH) - 1

# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            body = group_body(text, match.end() - 1)
            sequential = bool(re.search(r'\b(ff|latch|statetable|ff_bank|latch_bank)\s*\(', body)) \
                or 'clock_gating_integrated_cell' in body
            pins = {}
            for pin in re.finditer(r'\b(pin|bus)\s*\(\s*"?([\w$\[\]:]+)"?\s*\)\s*\{', body):
                pin_body = group_body(body, pin.end() - 1)
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', pin_body)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                pins[pin.group(2)] = (direction.group(1) if direction else 'internal',
                                      function.group(1) if function else None)
            cells[name] = {'sequential': sequential, 'pins': pins}
    return cells


def group_body(text, brace):
    depth = 0
    for index in range(brace, len(text)):
        if text[index] == '{':
            depth += 1
        elif text[index] == '}':
            depth -= 1
            if depth == 0:
                return text[brace + 1:index]
    raise ValueError('unbalanced Liberty group')


def compile_function(function):
    expression = function.replace('!', '~').replace('*', '&').replace('+', '|')
    # A constant one (tie-high cells) stands for every pattern of the word.
    expression = re.sub(r'(?<![\w.])1(?![\w.])', str(MASK), expression)
    names = sorted(set(re.findall(r'[A-Za-z_]\w*', expression)))
    code = compile(expression, function, 'eval')
    return names, code


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

class Netlist:
    def __init__(self, path):
        self.inputs = []
        self.outputs = []
        self.insts = {}            # name -> [cell, {pin: net}]
        text = open(path).read()
        text = re.sub(r'//[^\n]*', '', text)
        module = re.search(r'\bmodule\s+\w+\s*\((.*?)\);(.*)\bendmodule', text, re.S)
        body = module.group(2)
        for statement in body.split(';'):
            statement = statement.strip()
            if not statement:
                continue
            head = statement.split(None, 1)[0]
            if head in ('input', 'output', 'inout'):
                self.declare(head, statement)
            elif head in ('wire', 'reg', 'supply0', 'supply1'):
                continue
            elif head == 'assign':
                raise ValueError('assign in netlist: ' + statement[:80])
            else:
                self.instance(statement)

    def declare(self, head, statement):
        rest = statement[len(head):].strip()
        width = re.match(r'(wire\s+)?\[(\d+):(\d+)\]\s*(.*)', rest, re.S)
        if width:
            high, low = int(width.group(2)), int(width.group(3))
            names = [n.strip() for n in width.group(4).split(',')]
            bits = [f'{n}[{i}]' for n in names for i in range(min(high, low), max(high, low) + 1)]
        else:
            rest = re.sub(r'^wire\s+', '', rest)
            bits = [n.strip() for n in rest.split(',')]
        bits = [unescape(b) for b in bits]
        if head == 'input':
            self.inputs += bits
        elif head == 'output':
            self.outputs += bits

    def instance(self, statement):
        match = re.match(r'(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$', statement, re.S)
        if not match:
            raise ValueError('unparsed statement: ' + statement[:80])
        cell, name, ports = match.group(1), unescape(match.group(2)), match.group(3)
        pins = {}
        for pin, value in connections(ports):
            if value.startswith('{'):
                bits = [unescape(b) for b in split_names(value[1:-1])]
                for index, net in enumerate(reversed(bits)):
                    pins[f'{pin}[{index}]'] = net
            elif value:
                pins[pin] = unescape(value)
        self.insts[name] = [cell, pins]


def connections(text):
    """(pin, connection text) of a named port list."""
    index = 0
    while True:
        start = text.find('.', index)
        if start < 0:
            return
        open_at = text.index('(', start)
        pin = text[start + 1:open_at].strip()
        depth = 0
        position = open_at
        while True:
            char = text[position]
            if char == '\\':
                position = text.index(' ', position)
                continue
            if char == '(':
                depth += 1
            elif char == ')':
                depth -= 1
                if depth == 0:
                    break
            position += 1
        yield pin, text[open_at + 1:position].strip()
        index = position + 1


def split_names(text):
    names = []
    for item in re.findall(r'\\\S+|[^\s,]+', text):
        names.append(item)
    return names


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith('\\') else name


def direction(info, pin):
    entry = info['pins'].get(pin) or info['pins'].get(pin.split('[')[0])
    return entry[0] if entry else None


CONSTANTS = {"1'b0": 0, "1'b1": MASK, "1'h0": 0, "1'h1": MASK}


# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------

class Model:
    """A netlist with its gates in order and its nets' simulated words."""

    def __init__(self, netlist, library, holds):
        self.netlist = netlist
        self.library = library
        self.holds = holds
        self.build()

    def build(self):
        library = self.library
        self.gates = {}            # combinational instance -> (outputs, inputs)
        self.sources = {}          # boundary net -> key
        self.driver = {}           # net -> instance
        self.readers = defaultdict(list)   # net -> [(instance, pin)]
        self.sequential = {}
        for name, (cell, pins) in self.netlist.insts.items():
            info = library.get(cell)
            if info is None and not pins:
                continue
            if info is None:
                raise ValueError(f'no Liberty cell {cell} ({name})')
            outputs = {p: n for p, n in pins.items() if direction(info, p) == 'output'}
            inputs = {p: n for p, n in pins.items() if direction(info, p) == 'input'}
            for net in outputs.values():
                self.driver[net] = name
            for pin, net in inputs.items():
                self.readers[net].append((name, pin))
            if info['sequential'] or any(info['pins'].get(p, (0, None))[1] is None for p in outputs):
                self.sequential[name] = (outputs, inputs)
                for pin, net in outputs.items():
                    self.sources[net] = (name, pin)
            else:
                self.gates[name] = (outputs, inputs)
        for port in self.netlist.inputs:
            self.sources[port] = ('port', port)
        self.order = self.sort()
        self.position = {gate: index for index, gate in enumerate(self.order)}

    def sort(self):
        pending = {}
        ready = deque()
        for name, (outputs, inputs) in self.gates.items():
            count = sum(1 for net in inputs.values() if self.driver.get(net) in self.gates)
            pending[name] = count
            if count == 0:
                ready.append(name)
        order = []
        while ready:
            name = ready.popleft()
            order.append(name)
            for net in self.gates[name][0].values():
                for reader, _ in self.readers.get(net, ()):
                    if reader in pending:
                        pending[reader] -= 1
                        if pending[reader] == 0:
                            ready.append(reader)
        if len(order) != len(self.gates):
            raise ValueError('combinational loop')
        return order

    def evaluate(self, words, override=None, region=None):
        """Words of every net from the boundary words; override maps
        (instance, pin) to a word, region limits the gates evaluated."""
        values = dict(words)
        gates = self.order if region is None else sorted(region, key=self.position.__getitem__)
        library = self.library
        for name in gates:
            outputs, inputs = self.gates[name]
            cell = self.netlist.insts[name][0]
            scope = {}
            for pin, net in inputs.items():
                if override and (name, pin) in override:
                    scope[pin] = override[(name, pin)]
                elif net in CONSTANTS:
                    scope[pin] = CONSTANTS[net]
                else:
                    scope[pin] = values.get(net, 0)
            for pin, net in outputs.items():
                names, code = FUNCTIONS[(cell, pin)]
                for variable in names:
                    scope.setdefault(variable, 0)
                values[net] = eval(code, {}, scope) & MASK
        return values


FUNCTIONS = {}


def prepare_functions(library):
    for cell, info in library.items():
        for pin, (direction, function) in info['pins'].items():
            if direction == 'output' and function is not None:
                FUNCTIONS[(cell, pin)] = compile_function(function)


def boundary_words(keys, holds, seed):
    """Biased random words: each of the WIDTH patterns draws its own
    probability of a one, so wide ANDs and ORs of registers both toggle."""
    generator = random.Random(seed)
    biases = [generator.choice((0.5, 0.5, 0.75, 0.9, 0.97, 0.995, 0.25, 0.1, 0.03, 0.005))
              for _ in range(WIDTH)]
    words = {}
    for key in sorted(keys):
        if key[0] == 'port' and key[1] in holds:
            words[key] = MASK if holds[key[1]] else 0
            continue
        word = 0
        for bit, bias in enumerate(biases):
            if generator.random() < bias:
                word |= 1 << bit
        words[key] = word
    return words


def source_words(model, words):
    return {net: words[key] for net, key in model.sources.items() if key in words}


# ---------------------------------------------------------------------------
# Patch
# ---------------------------------------------------------------------------

def next_state(model, values, flop):
    net = model.sequential[flop][1].get('D')
    if net is None:
        return None
    return CONSTANTS.get(net, values.get(net, 0))


def cones(model, changed):
    """Gates that reach a changed register's D pin, and gates that reach
    anything else that is observed."""
    def backward(starts):
        seen = set()
        stack = list(starts)
        while stack:
            net = stack.pop()
            gate = model.driver.get(net)
            if gate in model.gates and gate not in seen:
                seen.add(gate)
                stack.extend(model.gates[gate][1].values())
        return seen
    changed_nets = [model.sequential[f][1]['D'] for f in changed]
    observed = []
    for name, (outputs, inputs) in model.sequential.items():
        for pin, net in inputs.items():
            if not (name in changed and pin == 'D'):
                observed.append(net)
    observed += model.netlist.outputs
    return backward(changed_nets), backward(observed)


def downstream(model, pins, limit):
    region = set()
    stack = [inst for inst, _ in pins]
    while stack:
        gate = stack.pop()
        if gate in region or gate not in limit:
            continue
        region.add(gate)
        for net in model.gates[gate][0].values():
            stack.extend(reader for reader, _ in model.readers.get(net, ()))
    return region


class Patcher:
    def __init__(self, old, new, library, holds, prefix, seed):
        self.old = old
        self.new = new
        self.library = library
        self.holds = holds
        self.prefix = prefix
        keys = set(old.sources.values()) | set(new.sources.values())
        self.words = boundary_words(keys, holds, seed)
        self.new_values = new.evaluate(source_words(new, self.words))
        self.added = []            # (instance, cell, {pin: net})
        self.rewired = []          # (instance, pin, old net, new net)
        self.count = 0
        self.log = []

    def changed_registers(self, values):
        changed = []
        for flop in sorted(self.old.sequential):
            if flop not in self.new.sequential:
                continue
            old_word = next_state(self.old, values, flop)
            new_word = next_state(self.new, self.new_values, flop)
            if old_word is None or new_word is None:
                continue
            if old_word != new_word:
                changed.append(flop)
        return changed

    def run(self):
        missing = sorted(set(self.new.sequential) - set(self.old.sequential))
        if missing:
            raise ValueError('registers only in the new netlist: ' + ', '.join(missing[:10]))
        rounds = 0
        while True:
            values = self.old.evaluate(source_words(self.old, self.words))
            changed = self.changed_registers(values)
            if rounds == 0:
                self.first_changed = list(changed)
            if not changed:
                return
            rounds += 1
            if rounds > 200:
                raise ValueError('patch does not converge')
            self.step(values, changed)

    def step(self, values, changed):
        old = self.old
        changed_cone, observed_cone = cones(old, changed)
        private = changed_cone - observed_cone
        targets = {f: next_state(self.new, self.new_values, f) for f in changed}

        # Points of substitution: nets read inside the private cone, or by a
        # changed register's D pin.
        points = defaultdict(list)
        for gate in sorted(private):
            for pin, net in old.gates[gate][1].items():
                if net not in CONSTANTS:
                    points[net].append((gate, pin))
        for flop in changed:
            points[old.sequential[flop][1]['D']].append((flop, 'D'))

        reusable = {}
        for net, word in values.items():
            gate = old.driver.get(net)
            if gate in changed_cone:
                continue
            reusable.setdefault(word, net)
        candidates = []
        for net, pins in sorted(points.items()):
            region = downstream(old, [p for p in pins if p[0] in old.gates], private)
            zero = {p: 0 for p in pins}
            one = {p: MASK for p in pins}
            base = {n: w for n, w in values.items() if old.driver.get(n) not in region}
            low = old.evaluate(base, zero, region)
            high = old.evaluate(base, one, region)
            care = 0
            need = 0
            fixed = []
            valid = True
            for flop in changed:
                d_net = old.sequential[flop][1]['D']
                if (flop, 'D') in zero:
                    v0, v1 = 0, MASK
                else:
                    if old.driver.get(d_net) not in region:
                        continue
                    v0, v1 = low[d_net], high[d_net]
                target = targets[flop]
                if (target ^ v0) & (target ^ v1):
                    valid = False
                    break
                flop_care = v0 ^ v1
                flop_need = ~(target ^ v1) & flop_care & MASK
                if (need ^ flop_need) & care & flop_care:
                    valid = False
                    break
                care |= flop_care
                need = (need & ~flop_care) | flop_need
                fixed.append(flop)
            if not valid or not fixed:
                continue
            candidates.append((-len(fixed), net, pins, need, care, fixed))
        candidates.sort(key=lambda c: (c[0], c[1]))
        best = None
        tried = 0
        for count, net, pins, need, care, fixed in candidates:
            if best is not None and count > best[0][0]:
                break
            if tried >= 24 and best is not None:
                break
            tried += 1
            source, cost = self.find(need, care, reusable, values[net] if net in values else 0, net)
            if source is None:
                continue
            score = (count, cost, net)
            if best is None or score < best[0]:
                best = (score, net, pins, source, fixed)
        if best is None:
            raise ValueError('no point of substitution for: ' + ', '.join(changed[:8]))
        _, net, pins, source, fixed = best
        replacement = self.bring(source, reusable)
        for instance, pin in pins:
            self.rewire(instance, pin, net, replacement)
        self.log.append((net, replacement, len(pins), fixed))
        self.old.build()

    def find(self, need, care, reusable, point_word, point_net):
        """Cheapest source of the needed word on the care bits: a layout net
        (no cell), a new-netlist net (the gates of its cone), or the point's
        own net gated by one of these through one more gate."""
        forms = [(None, need, care)]
        # m = n & k, m = n & ~k, m = n | k, m = n | ~k
        ones = care & need
        zeros = care & ~need & MASK
        if not (ones & ~point_word & MASK):
            forms.append(('and', need, ones | (zeros & point_word)))
        if not (zeros & point_word):
            forms.append(('or', need, zeros | (ones & ~point_word & MASK)))
        best = None
        for form, word_need, word_care in forms:
            for invert in (False, True):
                target = word_need ^ (MASK if invert else 0)
                for word, net in reusable.items():
                    if (word ^ target) & word_care == 0:
                        cost = (1 if form else 0) + (1 if invert and not form else 0)
                        if best is None or cost < best[1]:
                            best = ((form, invert, ('old', net), point_net), cost)
                        break
                if best is not None and best[1] == 0:
                    return best
                for net, word in self.new_values.items():
                    if (word ^ target) & word_care == 0:
                        try:
                            cost = len(self.cone(net, reusable))
                        except ValueError:
                            continue
                        cost += (1 if form else 0) + (1 if invert and not form else 0)
                        if best is None or cost < best[1]:
                            best = ((form, invert, ('new', net), point_net), cost)
        return best if best else (None, None)

    def cone(self, net, reusable):
        gates = []
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in CONSTANTS or self.new_values.get(current, 0) in reusable:
                continue
            gate = self.new.driver.get(current)
            if gate is None or gate not in self.new.gates:
                raise ValueError(f'new net {current} has no layout equal')
            if gate in seen:
                continue
            seen.add(gate)
            gates.append(gate)
            stack.extend(self.new.gates[gate][1].values())
        return gates

    def bring(self, source, reusable):
        form, invert, (kind, net), point_net = source
        inner = net if kind == 'old' else self.copy(net, reusable)
        if form is None and not invert:
            return inner
        if form is None:
            return self.gate('sg13g2_inv_1', {'A': inner}, 'Y')
        cells = {('and', False): ('sg13g2_and2_1', 'A', 'B', 'X'),
                 ('and', True): ('sg13g2_nor2b_1', 'B_N', 'A', 'Y'),
                 ('or', False): ('sg13g2_or2_1', 'A', 'B', 'X'),
                 ('or', True): ('sg13g2_nand2b_1', 'A_N', 'B', 'Y')}
        cell, point_pin, other_pin, output = cells[(form, invert)]
        return self.gate(cell, {point_pin: point_net, other_pin: inner}, output)

    def gate(self, cell, inputs, output):
        name = f'{self.prefix}cell_{self.count}'
        self.count += 1
        net = f'{self.prefix}net_{self.count}_{output}'
        connections = dict(inputs)
        connections[output] = net
        self.added.append((name, cell, connections))
        self.old.netlist.insts[name] = [cell, dict(connections)]
        return net

    def copy(self, net, reusable):
        mapping = {}
        gates = self.cone(net, reusable)
        order = [g for g in self.new.order if g in set(gates)]
        for gate in order:
            cell, pins = self.new.netlist.insts[gate]
            outputs, inputs = self.new.gates[gate]
            name = f'{self.prefix}cell_{self.count}'
            self.count += 1
            connections = {}
            for pin, input_net in inputs.items():
                if input_net in CONSTANTS:
                    connections[pin] = input_net
                elif input_net in mapping:
                    connections[pin] = mapping[input_net]
                else:
                    connections[pin] = reusable[self.new_values[input_net]]
            for pin, output_net in outputs.items():
                mapping[output_net] = f'{self.prefix}net_{self.count}_{pin}'
                connections[pin] = mapping[output_net]
            self.added.append((name, cell, connections))
            self.old.netlist.insts[name] = [cell, dict(connections)]
        return mapping[net]

    def rewire(self, instance, pin, old_net, new_net):
        self.old.netlist.insts[instance][1][pin] = new_net
        self.rewired.append((instance, pin, old_net, new_net))

    def sweep(self, original_readers):
        """Remove gates whose loads the patch took away, until none is left."""
        removed = []
        while True:
            dead = []
            for name, (outputs, inputs) in self.old.gates.items():
                if name.startswith(self.prefix):
                    continue
                nets = list(outputs.values())
                if nets and all(not self.old.readers.get(n) and original_readers.get(n)
                                and n not in self.old.netlist.outputs for n in nets):
                    dead.append(name)
            if not dead:
                return removed
            for name in dead:
                del self.old.netlist.insts[name]
                removed.append(name)
            self.old.build()


# ---------------------------------------------------------------------------
# Output
# ---------------------------------------------------------------------------

def net_proc(net, prefix):
    return 'eco_new_net' if net.startswith(prefix) else 'eco_net'


def tcl_quote(name):
    return '{' + name + '}'


def write_tcl(path, patcher, removed):
    with open(path, 'w') as out:
        out.write('# Generated by scripts/eco_patch.py from the layout netlist and the\n')
        out.write('# synthesis netlist of the new RTL. Do not edit.\n')
        out.write('set eco_block [ord::get_db_block]\n')
        out.write('set eco_db [ord::get_db]\n')
        out.write('proc eco_inst {name} {\n'
                  '    set inst [$::eco_block findInst $name]\n'
                  '    if {$inst eq "NULL"} { set inst [$::eco_block findInst [string map {[ \\\\[ ] \\\\]} $name]] }\n'
                  '    if {$inst eq "NULL"} { error "eco: no instance $name" }\n'
                  '    return $inst\n}\n')
        out.write('proc eco_net {name} {\n'
                  '    set net [$::eco_block findNet $name]\n'
                  '    if {$net eq "NULL"} { set net [$::eco_block findNet [string map {[ \\\\[ ] \\\\]} $name]] }\n'
                  '    if {$net eq "NULL"} { error "eco: no net $name" }\n'
                  '    return $net\n}\n')
        out.write('proc eco_new_net {name} {\n'
                  '    set net [$::eco_block findNet $name]\n'
                  '    if {$net eq "NULL"} { set net [odb::dbNet_create $::eco_block $name] }\n'
                  '    return $net\n}\n')
        out.write('proc eco_cell {name master} {\n'
                  '    set inst [odb::dbInst_create $::eco_block [$::eco_db findMaster $master] $name]\n'
                  '    if {$inst eq "NULL"} { error "eco: cannot create $name" }\n'
                  '    return $inst\n}\n')
        out.write('proc eco_tie {inst pin value} {\n'
                  '    error "eco: constant $value on $pin of [$inst getName] needs a tie cell"\n}\n')
        out.write('set eco_added {}\nset eco_rewired {}\nset eco_removed {}\nset eco_old_nets {}\n\n')
        out.write('# Added cells\n')
        for name, cell, connections in patcher.added:
            out.write(f'set inst [eco_cell {tcl_quote(name)} {cell}]\n')
            out.write(f'lappend eco_added $inst\n')
            for pin, net in sorted(connections.items()):
                if net in CONSTANTS:
                    out.write(f'eco_tie $inst {pin} {net}\n')
                else:
                    out.write(f'[$inst findITerm {pin}] connect [{net_proc(net, patcher.prefix)} {tcl_quote(net)}]\n')
        out.write('\n# Rewired pins\n')
        for instance, pin, old_net, new_net in patcher.rewired:
            if instance.startswith(patcher.prefix):
                continue
            out.write(f'set iterm [[eco_inst {tcl_quote(instance)}] findITerm {pin}]\n')
            out.write('lappend eco_old_nets [[$iterm getNet] getName]\n')
            out.write(f'$iterm disconnect\n')
            out.write(f'$iterm connect [{net_proc(new_net, patcher.prefix)} {tcl_quote(new_net)}]\n')
            out.write(f'lappend eco_rewired [list {tcl_quote(instance)} {pin}]\n')
        out.write('\n# Removed cells\n')
        for name in removed:
            out.write(f'set inst [eco_inst {tcl_quote(name)}]\n')
            out.write('lappend eco_removed [$inst getName]\n')
            out.write('foreach iterm [$inst getITerms] { if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { lappend eco_old_nets [[$iterm getNet] getName] } }\n')
            out.write('odb::dbInst_destroy $inst\n')


def write_report(path, patcher, removed, changed, library, checked):
    counts = defaultdict(int)
    for _, cell, _ in patcher.added:
        counts[cell] += 1
    with open(path, 'w') as out:
        out.write('Patch summary, generated by scripts/eco_patch.py.\n\n')
        out.write(f'changed registers   {len(changed)}\n')
        out.write(f'substitutions       {len(patcher.log)}\n')
        out.write(f'cells added         {len(patcher.added)}\n')
        out.write(f'pins rewired        {len([r for r in patcher.rewired if not r[0].startswith(patcher.prefix)])}\n')
        out.write(f'cells removed       {len(removed)}\n')
        out.write(f'check after patch   {checked}\n\n')
        for cell in sorted(counts):
            out.write(f'added {cell:24s} {counts[cell]}\n')
        for name in removed:
            out.write(f'removed {name}\n')
        for net, replacement, pins, fixed in patcher.log:
            out.write(f'substitution {net} -> {replacement} at {pins} pins, '
                      f'{len(fixed)} registers\n')
        for flop in changed:
            out.write(f'changed {flop}\n')


def check_only(path, new, library, holds, seed, pairs=None):
    netlist = Netlist(path)
    for spare, register in (pairs or {}).items():
        if spare not in netlist.insts:
            print(f'FAIL  eco_patch: no instance {spare} to pair with {register}')
            return 1
        netlist.insts[register] = netlist.insts.pop(spare)
    layout = Model(netlist, library, holds)
    check = Patcher(layout, new, library, holds, 'none_', seed)
    values = layout.evaluate(source_words(layout, check.words))
    left = check.changed_registers(values)
    compared = len(set(layout.sequential) & set(new.sequential))
    if left:
        print(f'FAIL  eco_patch: {len(left)} of {compared} registers take another next state: '
              + ', '.join(left[:6]))
        return 1
    print(f'PASS  eco_patch: {compared} registers take the same next state on {WIDTH} words')
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--old')
    parser.add_argument('--new', required=True)
    parser.add_argument('--tcl')
    parser.add_argument('--report')
    parser.add_argument('--check', help='compare this netlist with --new by simulation only')
    parser.add_argument('--hold', action='append', default=[])
    parser.add_argument('--prefix', default='eco1_')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--pairs', help='file of lines INSTANCE REGISTER: a layout instance that stands '
                        'for a register of --new under another name')
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    prepare_functions(library)
    holds = {}
    for hold in arguments.hold:
        port, value = hold.split('=')
        holds[port] = int(value)
    new = Model(Netlist(arguments.new), library, holds)
    if arguments.check:
        pairs = {}
        if arguments.pairs:
            for line in open(arguments.pairs):
                if line.strip():
                    spare, register = line.split()
                    pairs[spare] = register
        return check_only(arguments.check, new, library, holds, arguments.seed + 2000, pairs)
    old = Model(Netlist(arguments.old), library, holds)
    original_readers = {net: list(readers) for net, readers in old.readers.items()}

    patcher = Patcher(old, new, library, holds, arguments.prefix, arguments.seed)
    patcher.run()
    removed = patcher.sweep(original_readers)

    # Check from a fresh seed
    check = Patcher(old, new, library, holds, arguments.prefix, arguments.seed + 1000)
    values = old.evaluate(source_words(old, check.words))
    left = check.changed_registers(values)
    outputs_differ = [p for p in old.netlist.outputs
                      if values.get(p, 0) != check.new_values.get(p, 0)
                      and p in new.netlist.outputs]
    checked = 'equal' if not left else f'{len(left)} registers differ'
    write_tcl(arguments.tcl, patcher, removed)
    write_report(arguments.report, patcher, removed, patcher.first_changed, library, checked)
    print(open(arguments.report).read().split('\n\n')[0])
    if left:
        print('eco_patch: registers still differ: ' + ', '.join(left[:10]))
        return 1
    if outputs_differ:
        print('eco_patch: note: outputs differ (scan outputs expected): ' + ', '.join(outputs_differ[:10]))
    return 0


if __name__ == '__main__':
    sys.exit(main())
