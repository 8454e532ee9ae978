#!/usr/bin/env python3
"""Changed cone between two synthesized netlists of rodeo_ktls, written as a patch of the routed database.

usage: cone.py OLD_NETLIST NEW_NETLIST PATCH REPORT LIBERTY...

Both netlists come from the same synthesis script, but ABC restructures a whole module when any of it changes, so
gates and nets are matched by function. Registers keep their names, so every register, macro and port bit is a
shared variable. Random simulation proposes pairs of equal nets and z3 proves each pair. An input of a register,
macro or submodule whose function differs is a changed endpoint. Its new function is first built from nets that
the old netlist has (resubstitution): the old function's own net, nets near it, named nets, register outputs and
cofactors of the old function on a register vector of up to four bits, joined by one cell or by a few that Yosys
and ABC map, and proved by z3. Failing that, the new gates of its fan-in are added up to nets that the old netlist
has. Old gates that then drive no unchanged endpoint are removed. The resubstitution keeps the old logic in place
and adds loads only at the few nets that it reads, where a copied fan-in would load the old logic all over.
"""

import gzip
import itertools
import os
import random
import re
import subprocess
import sys
import tempfile

REGISTER_SUFFIX = re.compile(r'\$_[A-Z0-9_]+_$')
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdo][0-9a-fA-FxXzZ_]+|\d+|[{}\[\],:]")
WIDTH = 4096
INVERTER = 'INVx1_ASAP7_75t_R'
MASK = (1 << WIDTH) - 1


# liberty functions

def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!()*+^&|']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == '!':
            return ('not', primary())
        if token == '(':
            node = expression()
            take()
        elif token in ('0', '1'):
            node = ('const', int(token))
        else:
            node = ('pin', token)
        while peek() == "'":
            take()
            node = ('not', node)
        return node

    def product():
        node = primary()
        while peek() in ('*', '&') or (peek() not in (None, ')', '+', '|', '^')):
            if peek() in ('*', '&'):
                take()
            node = ('and', node, primary())
        return node

    def xor():
        node = product()
        while peek() == '^':
            take()
            node = ('xor', node, product())
        return node

    def expression():
        node = xor()
        while peek() in ('+', '|'):
            take()
            node = ('or', node, xor())
        return node

    return expression()


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        cell = None
        pin = None
        for line in opener(path, 'rt'):
            match = re.match(r'\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line)
            if match:
                cell = cells.setdefault(match.group(1), {'inputs': set(), 'outputs': {}, 'state': False})
                pin = None
                continue
            if cell is None:
                continue
            match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            if re.match(r'\s*(ff|latch|statetable|clock_gating_integrated_cell)\b', line):
                cell['state'] = True
                continue
            match = re.match(r'\s*direction\s*:\s*"?(\w+)', line)
            if match and pin:
                if match.group(1) == 'output':
                    cell['outputs'].setdefault(pin, None)
                else:
                    cell['inputs'].add(pin)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and pin and pin in cell['outputs']:
                cell['outputs'][pin] = parse_function(match.group(1))
    for cell in cells.values():
        if any(function is None for function in cell['outputs'].values()):
            cell['state'] = True
    return cells


def simulate(node, values):
    kind = node[0]
    if kind == 'pin':
        return values[node[1]]
    if kind == 'const':
        return MASK if node[1] else 0
    if kind == 'not':
        return MASK ^ simulate(node[1], values)
    left, right = simulate(node[1], values), simulate(node[2], values)
    if kind == 'and':
        return left & right
    if kind == 'or':
        return left | right
    return left ^ right


def smt(node, names):
    kind = node[0]
    if kind == 'pin':
        return names[node[1]]
    if kind == 'const':
        return 'true' if node[1] else 'false'
    if kind == 'not':
        return '(not %s)' % smt(node[1], names)
    return '(%s %s %s)' % (kind, smt(node[1], names), smt(node[2], names))


# netlists

def constant_bits(token):
    width, value = token.split("'")
    base = {'b': 2, 'h': 16, 'd': 10, 'o': 8}[value[0]]
    digits = value[1:].replace('_', '')
    if re.search('[xXzZ]', digits):
        return ['x'] * int(width)
    number = int(digits, base)
    return ["1'%d" % ((number >> bit) & 1) for bit in reversed(range(int(width)))]


class Module:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.ranges = {}
        self.cells = {}
        self.assigns = []
        self.text = []

    def declare(self, kind, text):
        msb, lsb, name = re.match(r'\s*(?:\[(\d+):(\d+)\])?\s*(.*?)\s*;', text).groups()
        name = name.strip().lstrip('\\')
        if msb is not None:
            self.ranges[name] = (int(msb), int(lsb))
        if kind in ('input', 'output'):
            self.direction[name] = kind

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return ['%s[%d]' % (name, index) for index in range(msb, lsb + step, step)]
        return [name]

    def expand(self, text):
        tokens = [token.strip().lstrip('\\') for token in TOKEN.findall(text)]
        bits = []
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if token in ('{', '}', ','):
                position += 1
            elif "'" in token:
                bits.extend(constant_bits(token))
                position += 1
            elif position + 1 < len(tokens) and tokens[position + 1] == '[':
                if tokens[position + 3] == ':':
                    msb, lsb = int(tokens[position + 2]), int(tokens[position + 4])
                    step = -1 if msb >= lsb else 1
                    bits.extend('%s[%d]' % (token, index) for index in range(msb, lsb + step, step))
                    position += 6
                else:
                    bits.append('%s[%s]' % (token, tokens[position + 2]))
                    position += 4
            else:
                bits.extend(self.bits(token))
                position += 1
        return bits


def read_netlist(path):
    modules = {}
    module = None
    statement = ''
    for line in open(path):
        line = re.sub(r'\(\*.*?\*\)|/\*.*?\*/', '', line).strip()
        if not line:
            continue
        if line.startswith('endmodule'):
            module = None
            continue
        statement = statement + ' ' + line if statement else line
        if not statement.endswith(';'):
            continue
        text, statement = statement, ''
        if text.startswith('module '):
            name = text.split()[1].split('(')[0].lstrip('\\')
            module = Module(name)
            modules[name] = module
            continue
        if module is None:
            continue
        module.text.append(text)
        keyword = text.split()[0]
        if keyword in ('input', 'output', 'wire', 'inout'):
            module.declare(keyword, text[len(keyword):])
        elif keyword == 'assign':
            left, right = text[len('assign'):].rstrip(';').split('=', 1)
            module.assigns.append((module.expand(left), module.expand(right)))
        else:
            match = re.match(r'(\\\S+|\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*;$', text)
            if not match:
                raise SystemExit('cone.py: unread statement in %s: %s' % (module.name, text[:120]))
            cell_type, cell_name, body = match.groups()
            pins = {}
            for pin, expression in re.findall(r'\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)', body):
                pins[pin] = module.expand(expression)
            module.cells[cell_name.lstrip('\\')] = (cell_type.lstrip('\\'), pins)
    return modules


class Netlist:
    """One module's gates, with every net's simulated value over shared random leaves."""

    def __init__(self, module, modules, library, tag):
        self.module = module
        self.tag = tag
        self.alias = dict(zip(*[sum(side, []) for side in zip(*module.assigns)])) if module.assigns else {}
        self.driver = {}
        self.loads = {}
        self.state = set()
        for cell_name, (cell_type, pins) in module.cells.items():
            if cell_type in modules:
                outputs = {port for port, kind in modules[cell_type].direction.items() if kind == 'output'}
                self.state.add(cell_name)
            elif cell_type in library:
                outputs = set(library[cell_type]['outputs'])
                if library[cell_type]['state']:
                    self.state.add(cell_name)
            else:
                raise SystemExit('cone.py: no Liberty view of cell %s' % cell_type)
            for pin, bits in pins.items():
                for index, bit in enumerate(bits):
                    if pin in outputs:
                        self.driver[bit] = (cell_name, pin, index)
                    else:
                        self.loads.setdefault(self.resolve(bit), []).append((cell_name, pin, index))
        self.library = library
        self.values = {}

    def resolve(self, bit):
        for _ in range(1000):
            if bit not in self.alias:
                break
            bit = self.alias[bit]
        return bit

    def leaf(self, bit):
        """The shared name of a net that no gate drives, or None for a gate's net."""
        if bit.startswith("1'") or bit == 'x':
            return 'constant ' + bit
        if bit not in self.driver:
            return 'input ' + bit
        cell_name, pin, index = self.driver[bit]
        if cell_name in self.state:
            return 'state %s %s %d' % (REGISTER_SUFFIX.sub('', cell_name), pin, index)
        return None

    def gate_inputs(self, cell_name):
        cell_type, pins = self.module.cells[cell_name]
        return {pin: self.resolve(bits[0]) for pin, bits in pins.items()
                if pin not in self.library[cell_type]['outputs']}

    def value(self, bit):
        bit = self.resolve(bit)
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            name = self.leaf(current)
            if name is not None:
                if name.startswith('constant'):
                    self.values[current] = MASK if name.endswith("'1") else 0
                else:
                    self.values[current] = leaf_value(name)
                stack.pop()
                continue
            cell_name, pin, index = self.driver[current]
            inputs = self.gate_inputs(cell_name)
            pending = [source for source in inputs.values() if source not in self.values]
            if pending:
                stack.extend(pending)
                continue
            function = self.library[self.module.cells[cell_name][0]]['outputs'][pin]
            self.values[current] = simulate(function, {pin_name: self.values[source]
                                                        for pin_name, source in inputs.items()})
            stack.pop()
        return self.values[bit]

    def definitions(self, bits, out):
        """SMT definitions of the fan-in of bits, appended to out, with the leaves that it reads."""
        leaves = set()
        done = set()
        order = []
        for start in bits:
            stack = [(self.resolve(start), False)]
            while stack:
                current, expanded = stack.pop()
                if expanded:
                    order.append(current)
                    continue
                if current in done:
                    continue
                done.add(current)
                name = self.leaf(current)
                if name is not None:
                    leaves.add(name)
                    continue
                stack.append((current, True))
                stack.extend((source, False) for source in self.gate_inputs(self.driver[current][0]).values()
                             if source not in done)
        for current in order:
            cell_name, pin, index = self.driver[current]
            inputs = self.gate_inputs(cell_name)
            function = self.library[self.module.cells[cell_name][0]]['outputs'][pin]
            out.append('(define-fun %s () Bool %s)' % (self.smt_name(current),
                       smt(function, {pin_name: self.smt_name(source) for pin_name, source in inputs.items()})))
        return leaves

    def forced_value(self, bit, forced, cache):
        """The value of a net with some leaves held at constants (a cofactor), its gates evaluated again."""
        bit = self.resolve(bit)
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in cache:
                stack.pop()
                continue
            name = self.leaf(current)
            if name is not None:
                cache[current] = (MASK if forced[name] else 0) if name in forced else self.value(current)
                stack.pop()
                continue
            inputs = self.gate_inputs(self.driver[current][0])
            pending = [source for source in inputs.values() if source not in cache]
            if pending:
                stack.extend(pending)
                continue
            cell_name, pin, index = self.driver[current]
            function = self.library[self.module.cells[cell_name][0]]['outputs'][pin]
            cache[current] = simulate(function, {pin_name: cache[source] for pin_name, source in inputs.items()})
            stack.pop()
        return cache[bit]

    def support(self, bit, cache):
        """The leaves that a net reads."""
        bit = self.resolve(bit)
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in cache:
                stack.pop()
                continue
            name = self.leaf(current)
            if name is not None:
                cache[current] = frozenset([name])
                stack.pop()
                continue
            inputs = self.gate_inputs(self.driver[current][0])
            pending = [source for source in inputs.values() if source not in cache]
            if pending:
                stack.extend(pending)
                continue
            cache[current] = frozenset().union(*[cache[source] for source in inputs.values()])
            stack.pop()
        return cache[bit]

    def smt_name(self, bit):
        name = self.leaf(bit)
        if name is not None:
            if name.startswith('constant'):
                return 'true' if name.endswith("'1") else 'false'
            return '|leaf %s|' % name
        return '|%s %s|' % (self.tag, bit)


LEAF_VALUES = {}


def leaf_value(name):
    """Random values of a leaf: a quarter uniform, a quarter mostly 0, a quarter mostly 1, and a quarter shared
    with every leaf of the same bit index up to a few flips, so that compares of two words are often equal."""
    if name not in LEAF_VALUES:
        generator = random.Random(name)
        quarter = WIDTH // 4
        uniform = generator.getrandbits(quarter)
        sparse = generator.getrandbits(quarter) & generator.getrandbits(quarter) & generator.getrandbits(quarter)
        dense = generator.getrandbits(quarter) | generator.getrandbits(quarter) | generator.getrandbits(quarter)
        index = re.search(r'\[(\d+)\]', name)
        shared = random.Random('bit %s' % (index.group(1) if index else '-')).getrandbits(quarter)
        flips = MASK
        for _ in range(6):
            flips &= generator.getrandbits(quarter)
        LEAF_VALUES[name] = uniform | (sparse << quarter) | (dense << (2 * quarter)) | ((shared ^ flips) << (3 * quarter))
    return LEAF_VALUES[name]


def prove_equal(pairs, old, new, inverted=False):
    """For each (old bit, new bit), whether z3 proves the two nets equal (or each the other's inverse) for every
    value of the leaves."""
    if not pairs:
        return []
    script = ['(set-option :produce-models false)']
    for old_bit, new_bit in pairs:
        body = []
        leaves = old.definitions([old_bit], body) | new.definitions([new_bit], body)
        script.append('(push 1)')
        script.extend('(declare-const |leaf %s| Bool)' % leaf for leaf in sorted(leaves)
                      if not leaf.startswith('constant'))
        script.extend(body)
        new_name = '(not %s)' % new.smt_name(new_bit) if inverted else new.smt_name(new_bit)
        script.append('(assert (not (= %s %s)))' % (old.smt_name(old_bit), new_name))
        script.append('(check-sat)')
        script.append('(pop 1)')
    result = subprocess.run(['z3', '-in', '-T:600'], input='\n'.join(script), capture_output=True, text=True)
    answers = result.stdout.split()
    if len(answers) != len(pairs) or any(answer not in ('sat', 'unsat') for answer in answers):
        raise SystemExit('cone.py: z3 gave %d answers for %d questions: %s %s'
                         % (len(answers), len(pairs), result.stdout[-300:], result.stderr[-300:]))
    return [answer == 'unsat' for answer in answers]


# resubstitution: a changed endpoint's new function as one cell over nets that the old netlist has already, or
# over a cofactor of its old function (the old gates copied with some register bits held constant)

def patch_cells(library):
    """Combinational one-output cells that a patch may place: RVT, none that the platform bars (*xp*, *x1p*)."""
    cells = []
    for name, cell in library.items():
        if cell['state'] or len(cell['outputs']) != 1 or not name.endswith('_ASAP7_75t_R'):
            continue
        if re.search(r'x1p|xp', name) or re.match(r'(SDF|ICG|TIE|HB|BUF|FILL|TAP|DECAP)', name):
            continue
        inputs = sorted(cell['inputs'])
        if not 1 <= len(inputs) <= 5:
            continue
        drive = re.search(r'x(\d+)_', name)
        (output, function), = cell['outputs'].items()
        cells.append((len(inputs), int(drive.group(1)) if drive else 9, name, inputs, output, function))
    cells.sort()
    return cells


def row_patterns(count):
    rows = 1 << count
    return [sum(1 << row for row in range(rows) if (row >> index) & 1) for index in range(count)], (1 << rows) - 1


def match_cell(on, off, count, cells):
    """The first cell whose function over count variables is 1 on the rows in on and 0 on those in off."""
    patterns, rows = row_patterns(count)
    for size, drive, name, inputs, output, function in cells:
        if size != count:
            continue
        for order in itertools.permutations(range(count)):
            table = simulate(function, {pin: patterns[index] for pin, index in zip(inputs, order)}) & rows
            if table & off == 0 and on & ~table == 0:
                return name, dict(zip(inputs, order)), output
    return None


def cover(on, off, count, cells):
    """Cells that give 1 on the rows in on and 0 on those in off: one cell, else one cell with inverters on its
    output or on some inputs, fewest inverters first. Each cell is (type, {pin: ('var', index) or ('cell', index)},
    output); the last one gives the result. None when no such cover exists."""
    def flipped(rows, flips):
        return sum(1 << (row ^ flips) for row in range(1 << count) if (rows >> row) & 1)

    choices = sorted(((bin(flips).count('1') + invert, invert, flips)
                      for flips in range(1 << count) for invert in (0, 1)))
    for cost, invert, flips in choices:
        low, high = (flipped(on, flips), flipped(off, flips))
        found = match_cell(high, low, count, cells) if invert else match_cell(low, high, count, cells)
        if found is None:
            continue
        made = []
        inverted = {}
        for index in range(count):
            if (flips >> index) & 1:
                inverted[index] = len(made)
                made.append((INVERTER, {'A': ('var', index)}, 'Y'))
        name, order, output = found
        made.append((name, {pin: ('cell', inverted[index]) if index in inverted else ('var', index)
                            for pin, index in order.items()}, output))
        if invert:
            made.append((INVERTER, {'A': ('cell', len(made) - 1)}, 'Y'))
        return made
    return None


def prime_cover(on, off, count):
    """A sum of products that is 1 on the rows in on and 0 on those in off: the prime implicants of the rows
    that are not off, chosen greedily to cover on. Each product is {variable: value}."""
    allowed = [row for row in range(1 << count) if not (off >> row) & 1]
    terms = {tuple((row >> index) & 1 for index in range(count)) for row in allowed}
    primes = set()
    while terms:
        merged, used = set(), set()
        for first in terms:
            for index in range(count):
                if first[index] is None:
                    continue
                second = first[:index] + (1 - first[index],) + first[index + 1:]
                if second in terms:
                    merged.add(first[:index] + (None,) + first[index + 1:])
                    used.update((first, second))
        primes |= terms - used
        terms = merged

    def rows(term):
        return {row for row in range(1 << count)
                if all(value is None or (row >> index) & 1 == value for index, value in enumerate(term))}

    needed = {row for row in range(1 << count) if (on >> row) & 1}
    chosen = []
    while needed:
        best = max(sorted(primes, key=str), key=lambda term: (len(rows(term) & needed),
                                                              -sum(value is not None for value in term)))
        chosen.append({index: value for index, value in enumerate(best) if value is not None})
        needed -= rows(best)
    return chosen


def synthesize(on, off, count, liberty):
    """Cells for a function of count variables, from its sum of products mapped by Yosys and ABC onto the RVT
    cells that the platform allows, in the same form as cover() gives."""
    products = prime_cover(on, off, count)
    expression = ' | '.join('(%s)' % ' & '.join(('v%d' if value else '!v%d') % index
                                                  for index, value in sorted(product.items())) or "1'b1"
                            for product in products) or "1'b0"
    with tempfile.TemporaryDirectory() as folder:
        with open(os.path.join(folder, 'function.v'), 'w') as stream:
            stream.write('module eco_function(%s, y);\n  input %s;\n  output y;\n  assign y = %s;\nendmodule\n'
                         % (', '.join('v%d' % index for index in range(count)),
                            ', '.join('v%d' % index for index in range(count)), expression))
        libraries = ' '.join('-liberty %s' % path for path in liberty)
        script = ('read_verilog %s/function.v; synth -top eco_function -flatten; abc %s -dont_use *xp* -dont_use *x1p*; '
                  'opt_clean; write_verilog -noattr %s/mapped.v' % (folder, libraries, folder))
        result = subprocess.run(['yosys', '-q', '-p', script], capture_output=True, text=True)
        if result.returncode:
            raise SystemExit('cone.py: yosys could not map a patch function: %s' % result.stderr[-500:])
        module = read_netlist(os.path.join(folder, 'mapped.v'))['eco_function']
    alias = dict(zip(*[sum(side, []) for side in zip(*module.assigns)])) if module.assigns else {}
    drivers = {}
    for cell_name, (cell_type, pins) in module.cells.items():
        for pin, bits in pins.items():
            if pin == 'Y':
                drivers[bits[0]] = cell_name
    order, done = [], set()

    def visit(cell_name):
        if cell_name in done:
            return
        done.add(cell_name)
        for pin, bits in module.cells[cell_name][1].items():
            source = alias.get(bits[0], bits[0])
            if pin != 'Y' and source in drivers:
                visit(drivers[source])
        order.append(cell_name)

    output = alias.get('y', 'y')
    if output not in drivers:
        return None
    visit(drivers[output])
    index = {cell_name: position for position, cell_name in enumerate(order)}
    made = []
    for cell_name in order:
        cell_type, pins = module.cells[cell_name]
        connections = {}
        for pin, bits in pins.items():
            if pin == 'Y':
                continue
            source = alias.get(bits[0], bits[0])
            if source in drivers:
                connections[pin] = ('cell', index[drivers[source]])
            elif re.match(r'v\d+$', source):
                connections[pin] = ('var', int(source[1:]))
            else:
                return None
        made.append((cell_type, connections, 'Y'))
    return made


def cone_order(netlist, root, keep):
    """The gates of root's fan-in whose nets satisfy keep, inputs first."""
    order, done, stack = [], set(), [(netlist.resolve(root), False)]
    while stack:
        bit, expanded = stack.pop()
        if expanded:
            order.append(bit)
            continue
        if bit in done or netlist.leaf(bit) is not None or not keep(bit):
            continue
        done.add(bit)
        stack.append((bit, True))
        stack.extend((source, False) for source in netlist.gate_inputs(netlist.driver[bit][0]).values())
    return order


def cofactor_cells(old, root, forced, cells, support):
    """Copies of the gates between the held leaves and root, each simplified to one cell, a wire or a constant.
    Returns the cells, as (type, {pin: source}, output), and root's source; sources are ('old', net),
    ('new', index) or ('const', value). None when a simplified gate matches no cell."""
    copies = {}
    made = []

    def source(bit):
        bit = old.resolve(bit)
        name = old.leaf(bit)
        if name in forced:
            return ('const', forced[name])
        return copies.get(bit, ('old', bit))

    for bit in cone_order(old, root, lambda bit: support(bit) & set(forced)):
        cell_name, pin, index = old.driver[bit]
        function = old.library[old.module.cells[cell_name][0]]['outputs'][pin]
        sources = {pin_name: source(net) for pin_name, net in old.gate_inputs(cell_name).items()}
        variables = sorted({value for value in sources.values() if value[0] != 'const'})
        patterns, rows = row_patterns(len(variables))
        table = simulate(function, {pin_name: (rows if value[1] else 0) if value[0] == 'const'
                                    else patterns[variables.index(value)]
                                    for pin_name, value in sources.items()}) & rows
        if table in (0, rows):
            copies[bit] = ('const', int(table == rows))
        elif table in patterns:
            copies[bit] = variables[patterns.index(table)]
        else:
            found = cover(table, rows & ~table, len(variables), cells)
            if found is None:
                return None
            offset = len(made)
            for name, pins, output in found:
                made.append((name, {pin_name: variables[value[1]] if value[0] == 'var' else ('new', offset + value[1])
                                    for pin_name, value in pins.items()}, output))
            copies[bit] = ('new', len(made) - 1)
    return made, source(root)


def resubstitute(key, old, new, old_ends, new_ends, cells, liberty):
    """The changed endpoint's new function built from old nets: the old endpoint's net, the nets two gates before
    it, every named net and register output, and cofactors of the old function on a small register vector.
    A greedy choice of at most five of them must fix the function on every simulated value; one cell then
    joins them, and z3 proves the result equal to the new netlist's endpoint. None when that fails."""
    target = new.value(new_ends[key][1])
    root = old.resolve(old_ends[key][1])
    supports = {}

    def support(bit):
        return old.support(bit, supports)

    pool, seen = [], set()

    def offer(kind, data, value, cost):
        if value in (0, MASK) or value in seen or (MASK ^ value) in seen:
            return
        seen.add(value)
        pool.append((kind, data, value, cost))

    offer('old', root, old.value(root), 0)
    frontier = [root]
    for _ in range(2):
        frontier = [source for bit in frontier if old.leaf(bit) is None
                    for source in old.gate_inputs(old.driver[bit][0]).values()]
        for bit in frontier:
            offer('old', bit, old.value(bit), 0)
    for bit in list(old.driver) + list(old.loads):
        bit = old.resolve(bit)
        if old.leaf(bit) is not None and not old.leaf(bit).startswith('constant') or \
                not re.match(r'_\d+_$', bit):
            offer('old', bit, old.value(bit), 0)
    vectors = {}
    for leaf in support(root):
        if leaf.startswith('state '):
            vectors.setdefault(re.sub(r'\[\d+\]$', '', leaf.split()[1]), []).append(leaf)
    for vector, leaves in sorted(vectors.items()):
        if len(leaves) > 4:
            continue
        leaves.sort()
        for values in itertools.product((0, 1), repeat=len(leaves)):
            forced = dict(zip(leaves, values))
            copied = len(cone_order(old, root, lambda bit: support(bit) & set(forced)))
            offer('cofactor', forced, old.forced_value(root, forced, {}), copied)

    def conflicts(groups):
        return sum(bin(group & target).count('1') * bin(group & ~target & MASK).count('1') for group in groups)

    def split(groups, value):
        return [part for group in groups for part in (group & value, group & ~value & MASK) if part]

    def attempt(pool):
        """The chosen nets and the cells over them, or the pool item that could not be copied, or None."""
        chosen, groups = [], [MASK]
        while conflicts(groups):
            if len(chosen) == 6:
                return None
            best = min(pool, key=lambda item: (conflicts(split(groups, item[2])), item[3]))
            if conflicts(split(groups, best[2])) >= conflicts(groups):
                return None
            chosen.append(best)
            groups = split(groups, best[2])
        for item in list(chosen):
            rest = [other for other in chosen if other is not item]
            trial = [MASK]
            for other in rest:
                trial = split(trial, other[2])
            if not conflicts(trial):
                chosen = rest

        # the joining cell, from the rows of the chosen nets' values that the simulation reached
        on = off = 0
        for row in range(1 << len(chosen)):
            group = MASK
            for index, item in enumerate(chosen):
                group &= item[2] if (row >> index) & 1 else ~item[2] & MASK
            if group & target:
                on |= 1 << row
            if group & ~target & MASK:
                off |= 1 << row
        joiner = cover(on, off, len(chosen), cells) or synthesize(on, off, len(chosen), liberty)
        if joiner is None:
            return None

        made, sources = [], []
        for item in chosen:
            kind, data, value, cost = item
            if kind == 'old':
                sources.append(('old', data))
                continue
            copied = cofactor_cells(old, root, data, cells, support)
            if copied is None or copied[1][0] == 'const':
                return item
            offset = len(made)
            for name, pins, output in copied[0]:
                made.append((name, {pin: ('new', value[1] + offset) if value[0] == 'new' else value
                                    for pin, value in pins.items()}, output))
            top = copied[1]
            sources.append(('new', top[1] + offset) if top[0] == 'new' else top)
        offset = len(made)
        for name, pins, output in joiner:
            made.append((name, {pin: sources[value[1]] if value[0] == 'var' else ('new', offset + value[1])
                                for pin, value in pins.items()}, output))
        return made, chosen

    for _ in range(20):
        result = attempt(pool)
        if result is None:
            return None
        if isinstance(result, tuple) and len(result) == 4:
            pool = [item for item in pool if item is not result]
            continue
        made, chosen = result
        break
    else:
        return None

    # proof: the added cells over the old nets against the new netlist's endpoint
    body = []
    old_bits = sorted({value[1] for cell in made for value in cell[1].values() if value[0] == 'old'})
    leaves = old.definitions(old_bits, body) | new.definitions([new_ends[key][1]], body)
    script = ['(declare-const |leaf %s| Bool)' % leaf for leaf in sorted(leaves) if not leaf.startswith('constant')]
    script.extend(body)

    def term(value):
        if value[0] == 'old':
            return old.smt_name(value[1])
        if value[0] == 'const':
            return 'true' if value[1] else 'false'
        return '|patch %d|' % value[1]

    for index, (name, pins, output) in enumerate(made):
        function = old.library[name]['outputs'][output]
        script.append('(define-fun |patch %d| () Bool %s)' % (index, smt(function, {pin: term(value)
                                                                                     for pin, value in pins.items()})))
    script.append('(assert (not (= |patch %d| %s)))' % (len(made) - 1, new.smt_name(new_ends[key][1])))
    script.append('(check-sat)')
    result = subprocess.run(['z3', '-in', '-T:600'], input='\n'.join(script), capture_output=True, text=True)
    if result.stdout.split() != ['unsat']:
        if result.stdout.split() not in (['sat'],):
            raise SystemExit('cone.py: z3 did not decide the resubstitution of %s: %s %s'
                             % (key, result.stdout[-300:], result.stderr[-300:]))
        return None
    described = ['%s %s' % (kind, data if kind == 'old' else ' '.join('%s=%d' % (leaf.split()[1], value)
                                                                      for leaf, value in sorted(data.items())))
                 for kind, data, value, cost in chosen]
    return made, described


def database_name(name):
    """A cell's name as the database holds it, with its brackets escaped as the Verilog reader leaves them."""
    return name.replace('[', '\\[').replace(']', '\\]')


def endpoints(netlist):
    found = {}
    for cell_name in netlist.state:
        cell_type, pins = netlist.module.cells[cell_name]
        for pin, bits in pins.items():
            for index, bit in enumerate(bits):
                if netlist.driver.get(netlist.resolve(bit), (None,))[0] == cell_name:
                    continue
                found[(REGISTER_SUFFIX.sub('', cell_name), pin, index)] = (cell_name, netlist.resolve(bit))
    for port, kind in netlist.module.direction.items():
        if kind == 'output':
            for bit in netlist.module.bits(port):
                found[('port', port, bit)] = (None, netlist.resolve(bit))
    return found


def main():
    if len(sys.argv) < 6:
        raise SystemExit(__doc__)
    old_path, new_path, patch_path, report_path = sys.argv[1:5]
    library = read_liberty(sys.argv[5:])
    patch_library = patch_cells(library)
    mapping_liberty = [path for path in sys.argv[5:] if re.search(r'_(AO|OA|SIMPLE|INVBUF)_RVT_', path)]
    if len(mapping_liberty) != 4:
        raise SystemExit('cone.py: the Liberty files name %d of the four RVT combinational libraries'
                         % len(mapping_liberty))
    old_modules = read_netlist(old_path)
    new_modules = read_netlist(new_path)
    if set(old_modules) != set(new_modules):
        raise SystemExit('cone.py: the netlists have other modules: %s' % sorted(set(old_modules) ^ set(new_modules)))

    patch = ['# written by eco/cone.py from %s and %s' % (old_path, new_path)]
    report = []
    totals = [0, 0]
    for name in sorted(new_modules):
        if old_modules[name].text == new_modules[name].text:
            continue
        old = Netlist(old_modules[name], old_modules, library, 'old')
        new = Netlist(new_modules[name], new_modules, library, 'new')
        old_ends = endpoints(old)
        new_ends = endpoints(new)
        if set(old_ends) != set(new_ends):
            raise SystemExit('cone.py: %s has other registers or ports: %s'
                             % (name, sorted(set(old_ends) ^ set(new_ends))[:10]))

        # endpoints whose function differs: by simulation, else by proof
        keys = sorted(old_ends)
        changed = [key for key in keys if old.value(old_ends[key][1]) != new.value(new_ends[key][1])]
        alike = [key for key in keys if key not in changed]
        proofs = prove_equal([(old_ends[key][1], new_ends[key][1]) for key in alike], old, new)
        changed += [key for key, equal in zip(alike, proofs) if not equal]
        report.append('module %s: %d endpoints, %d changed (%d proved unchanged by z3)'
                      % (name, len(keys), len(changed), sum(proofs)))
        if not changed:
            continue
        if any(old_ends[key][0] is None for key in changed):
            raise SystemExit('cone.py: a changed output port of %s is not supported' % name)
        instance = name.split('$', 1)[1].split('.', 1)[1].replace('.', '/') if '$' in name else ''
        prefix = instance + '/' if instance else ''

        # old nets by simulated value, driven nets first
        by_value = {}
        for bit in list(old.driver) + list(old.loads):
            by_value.setdefault(old.value(bit), [])
            if bit not in by_value[old.value(bit)]:
                by_value[old.value(bit)].append(bit)

        # each changed endpoint from old nets by resubstitution where that succeeds
        resubstituted = {}
        for key in changed:
            found = resubstitute(key, old, new, old_ends, new_ends, patch_library, mapping_liberty)
            if found is not None:
                resubstituted[key] = found

        # else walk the new fan-in of the changed endpoint, cutting at proved old nets
        match = {}
        inverse = {}
        added = []
        stack = [new_ends[key][1] for key in changed if key not in resubstituted]
        visited = set()
        while stack:
            bit = stack.pop()
            if bit in visited:
                continue
            visited.add(bit)
            leaf = new.leaf(bit)
            if leaf is not None:
                if leaf.startswith('constant'):
                    raise SystemExit('cone.py: the new cone of %s reads a constant, which is not supported' % name)
                match[bit] = old.resolve(bit) if leaf.startswith('input') else None
                if leaf.startswith('state'):
                    match[bit] = next(candidate for candidate in old.driver
                                      if old.leaf(candidate) == leaf)
                continue
            candidates = by_value.get(new.value(bit), [])[:16]
            proved = prove_equal([(candidate, bit) for candidate in candidates], old, new)
            found = [candidate for candidate, equal in zip(candidates, proved) if equal]
            if found:
                match[bit] = found[0]
                continue

            # an old net of the opposite value costs one inverter
            candidates = by_value.get(MASK ^ new.value(bit), [])[:16]
            proved = prove_equal([(candidate, bit) for candidate in candidates], old, new, inverted=True)
            found = [candidate for candidate, equal in zip(candidates, proved) if equal]
            if found:
                inverse[bit] = found[0]
                continue
            cell_name = new.driver[bit][0]
            if cell_name not in added:
                added.append(cell_name)
            stack.extend(new.gate_inputs(cell_name).values())

        # old gates still read by an unchanged endpoint or by an added gate
        live = set()
        stack = [old_ends[key][1] for key in keys if key not in changed] + list(match.values()) + \
            list(inverse.values()) + [value[1] for made, described in resubstituted.values()
                                      for cell in made for value in cell[1].values() if value[0] == 'old']
        while stack:
            bit = stack.pop()
            if bit not in old.driver or old.leaf(bit) is not None:
                continue
            cell_name = old.driver[bit][0]
            if cell_name in live:
                continue
            live.add(cell_name)
            stack.extend(old.gate_inputs(cell_name).values())
        removed = sorted(cell_name for cell_name in old.module.cells
                         if cell_name not in live and cell_name not in old.state)

        def database_net(bit):
            # the flow removes the buffers that synthesis placed, so a buffered net and the net before its
            # buffers are one net of the database: name it by a pin of a gate that is not a buffer
            def buffer(cell_name):
                return old.module.cells[cell_name][0].startswith('BUF')

            while bit in old.driver and old.leaf(bit) is None and buffer(old.driver[bit][0]):
                bit = old.gate_inputs(old.driver[bit][0])['A']
            if bit in old.driver:
                cell_name, pin, index = old.driver[bit]
                if old.module.cells[cell_name][0] not in old_modules and cell_name not in removed:
                    return 'pin {%s%s} %s' % (prefix, database_name(cell_name), pin)
            tree = [bit]
            for current in tree:
                for cell_name, pin, index in old.loads.get(current, []):
                    if old.module.cells[cell_name][0] in old_modules or cell_name in removed:
                        continue
                    if buffer(cell_name):
                        tree.append(old.resolve(old.module.cells[cell_name][1]['Y'][0]))
                        continue
                    return 'pin {%s%s} %s' % (prefix, database_name(cell_name), pin)
            raise SystemExit('cone.py: no kept pin of the old netlist reaches net %s of %s' % (bit, name))

        names = {cell_name: '%seco_%d' % (prefix, number) for number, cell_name in enumerate(added, 1)}
        inverters = {bit: '%seco_%d' % (prefix, number)
                     for number, bit in enumerate(sorted(inverse), len(added) + 1)}

        def source_net(bit):
            if bit in match:
                return database_net(match[bit])
            if bit in inverse:
                return 'new {%s_Y}' % inverters[bit]
            cell_name, pin, index = new.driver[bit]
            return 'new {%s_%s}' % (names[cell_name], pin)

        for cell_name in added:
            patch.append('add_cell {%s} %s' % (names[cell_name], new.module.cells[cell_name][0]))
        for cell_name in added:
            cell_type, pins = new.module.cells[cell_name]
            for pin in sorted(pins):
                bit = new.resolve(pins[pin][0])
                if pin in library[cell_type]['outputs']:
                    patch.append('connect {%s} %s new {%s_%s}' % (names[cell_name], pin, names[cell_name], pin))
                else:
                    patch.append('connect {%s} %s %s' % (names[cell_name], pin, source_net(bit)))
        for bit in sorted(inverse):
            patch.append('add_cell {%s} %s' % (inverters[bit], INVERTER))
            patch.append('connect {%s} A %s' % (inverters[bit], database_net(inverse[bit])))
            patch.append('connect {%s} Y new {%s_Y}' % (inverters[bit], inverters[bit]))
        number = len(added) + len(inverse)
        resubstitution_names = {}
        for key in changed:
            if key not in resubstituted:
                continue
            made, described = resubstituted[key]
            cell_names = []
            for cell_type, pins, output in made:
                number += 1
                cell_names.append('%seco_%d' % (prefix, number))
                patch.append('add_cell {%s} %s' % (cell_names[-1], cell_type))
            for cell_name, (cell_type, pins, output) in zip(cell_names, made):
                for pin, value in sorted(pins.items()):
                    source = database_net(value[1]) if value[0] == 'old' else 'new {%s_Y}' % cell_names[value[1]]
                    patch.append('connect {%s} %s %s' % (cell_name, pin, source))
                patch.append('connect {%s} %s new {%s_Y}' % (cell_name, output, cell_name))
            resubstitution_names[key] = cell_names
        for key in changed:
            cell_name, bit = old_ends[key]
            source = 'new {%s_Y}' % resubstitution_names[key][-1] if key in resubstituted else \
                source_net(new_ends[key][1])
            patch.append('drive {%s%s} %s %s' % (prefix, database_name(cell_name), key[1], source))
            report.append('  changed endpoint %s%s/%s' % (prefix, cell_name, key[1]))
            if key in resubstituted:
                report.append('    resubstituted over %s' % ', '.join(resubstituted[key][1]))
        for cell_name in removed:
            patch.append('remove_cell {%s%s}' % (prefix, database_name(cell_name)))
        for cell_name in added:
            report.append('  added %s %s (%s of the new netlist)'
                          % (names[cell_name], new.module.cells[cell_name][0], cell_name))
        for bit in sorted(inverse):
            report.append('  added %s %s (the inverse of %s%s)' % (inverters[bit], INVERTER, prefix, inverse[bit]))
        for key, cell_names in resubstitution_names.items():
            for cell_name, (cell_type, pins, output) in zip(cell_names, resubstituted[key][0]):
                report.append('  added %s %s (resubstitution of %s%s/%s: %s)' % (
                    cell_name, cell_type, prefix, old_ends[key][0], key[1],
                    ', '.join('%s=%s' % (pin, '%s%s' % (prefix, value[1]) if value[0] == 'old'
                                         else cell_names[value[1]]) for pin, value in sorted(pins.items()))))
        for cell_name in removed:
            report.append('  removed %s%s %s' % (prefix, cell_name, old.module.cells[cell_name][0]))
        totals[0] += len(added) + len(inverse) + sum(len(names) for names in resubstitution_names.values())
        totals[1] += len(removed)

    report.append('cells added %d, cells removed %d' % tuple(totals))
    with open(patch_path, 'w') as stream:
        stream.write('\n'.join(patch) + '\n')
    with open(report_path, 'w') as stream:
        stream.write('\n'.join(report) + '\n')
    print('\n'.join(report))


if __name__ == '__main__':
    main()
