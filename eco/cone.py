#!/usr/bin/env python3
"""Changed cone between two synthesized netlists of rodeo_ktls, written as a patch of the routed database.

usage: cone.py OLD_NETLIST NEW_NETLIST PATCH REPORT LIBERTY...

Both netlists come from the same synthesis script, but ABC restructures a whole module when any of it changes, so
gates and nets are matched by function. Registers keep their names, so every register, macro and port bit is a
shared variable. Random simulation proposes pairs of equal nets and z3 proves each pair. An input of a register,
macro or submodule whose function differs is a changed endpoint. The new gates of its fan-in are added up to nets
that the old netlist has, and old gates that then drive no unchanged endpoint are removed.
"""

import gzip
import random
import re
import subprocess
import sys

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

        # walk the new fan-in of the changed endpoints, cutting at proved old nets
        match = {}
        inverse = {}
        added = []
        stack = [new_ends[key][1] for key in changed]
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
            list(inverse.values())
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
            if bit in old.driver:
                cell_name, pin, index = old.driver[bit]
                if old.module.cells[cell_name][0] not in old_modules and cell_name not in removed:
                    return 'pin {%s%s} %s' % (prefix, database_name(cell_name), pin)
            for cell_name, pin, index in old.loads.get(bit, []):
                if old.module.cells[cell_name][0] not in old_modules and cell_name not in removed:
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
        for key in changed:
            cell_name, bit = old_ends[key]
            patch.append('drive {%s%s} %s %s' % (prefix, database_name(cell_name), key[1],
                                                  source_net(new_ends[key][1])))
            report.append('  changed endpoint %s%s/%s' % (prefix, cell_name, key[1]))
        for cell_name in removed:
            patch.append('remove_cell {%s%s}' % (prefix, database_name(cell_name)))
        for cell_name in added:
            report.append('  added %s %s (%s of the new netlist)'
                          % (names[cell_name], new.module.cells[cell_name][0], cell_name))
        for bit in sorted(inverse):
            report.append('  added %s %s (the inverse of %s%s)' % (inverters[bit], INVERTER, prefix, inverse[bit]))
        for cell_name in removed:
            report.append('  removed %s%s %s' % (prefix, cell_name, old.module.cells[cell_name][0]))
        totals[0] += len(added) + len(inverse)
        totals[1] += len(removed)

    report.append('cells added %d, cells removed %d' % tuple(totals))
    with open(patch_path, 'w') as stream:
        stream.write('\n'.join(patch) + '\n')
    with open(report_path, 'w') as stream:
        stream.write('\n'.join(report) + '\n')
    print('\n'.join(report))


if __name__ == '__main__':
    main()
