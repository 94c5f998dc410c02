#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import hashlib
import json
import re
import sys

import numpy as np

WORDS = 128
SCAN_TWIN = re.compile(r'^DFFHQNx(\d)_ASAP7_75t_\w+$')
PASS_CELLS = re.compile(r'^(BUF|HB|INV|CKINV)\w*_ASAP7_75t_\w+$')


# LIBERTY
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.clocks = set()
        self.state = False


def braces(text, start):
    depth, index = 1, start
    while depth:
        if text[index] == '{':
            depth += 1
        elif text[index] == '}':
            depth -= 1
        index += 1
    return text[start:index]


def read_liberty(paths):
    library = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as f:
            text = f.read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text):
            body = braces(text, match.end())
            cell = Cell(match.group(1))
            cell.state = bool(re.search(r'\n\s*(ff|latch|ff_bank|statetable)\s*\(', body)) \
                or 'clock_gating_integrated_cell' in body
            for pin in re.finditer(r'\n\s*(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', body):
                pin_body = braces(body, pin.end())
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', pin_body)
                if not direction:
                    continue
                if direction.group(1) == 'output':
                    function = re.search(r'\n\s*function\s*:\s*"([^"]*)"', pin_body)
                    cell.outputs[pin.group(2)] = function.group(1) if function else None
                else:
                    cell.inputs.append(pin.group(2))
                    if re.search(r'\n\s*clock\s*:\s*true', pin_body):
                        cell.clocks.add(pin.group(2))
            library[cell.name] = cell
    return library


TOKEN = re.compile(r"\s*([A-Za-z_]\w*|[01]|[!()*+^&|'])")


def compile_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError('unparsed Liberty function: ' + text)
        tokens.append(match.group(1))
        position = match.end()
    tokens.append(None)
    cursor = [0]

    def peek():
        return tokens[cursor[0]]

    def take():
        cursor[0] += 1
        return tokens[cursor[0] - 1]

    def atom():
        token = take()
        if token == '!':
            inner = atom()
            node = lambda v, inner=inner: ~inner(v)
        elif token == '(':
            node = either()
            if take() != ')':
                raise ValueError('unbalanced Liberty function: ' + text)
        elif token in ('0', '1'):
            node = lambda v, bit=int(token): np.full(WORDS, -bit, dtype=np.int64).view(np.uint64)
        elif token and re.match(r'[A-Za-z_]', token):
            node = lambda v, token=token: v[token]
        else:
            raise ValueError('unparsed Liberty function: ' + text)
        while peek() == "'":
            take()
            node = lambda v, inner=node: ~inner(v)
        return node

    def both():
        node = atom()
        while peek() not in (None, ')', '+', '|', '^'):
            if peek() in ('*', '&'):
                take()
            right = atom()
            node = lambda v, a=node, b=right: a(v) & b(v)
        return node

    def differ():
        node = both()
        while peek() == '^':
            take()
            right = both()
            node = lambda v, a=node, b=right: a(v) ^ b(v)
        return node

    def either():
        node = differ()
        while peek() in ('+', '|'):
            take()
            right = differ()
            node = lambda v, a=node, b=right: a(v) | b(v)
        return node

    node = either()
    if peek() is not None:
        raise ValueError('unparsed Liberty function: ' + text)
    return node


# NETLIST
def split_top(text):
    parts, depth, current = [], 0, ''
    for char in text:
        depth += (char == '{') - (char == '}')
        if char == ',' and depth == 0:
            parts.append(current)
            current = ''
        else:
            current += char
    if current.strip():
        parts.append(current)
    return parts


class Netlist:
    def __init__(self, path, library):
        self.library = library
        self.cells = {}
        self.pins = {}
        self.inputs = []
        self.outputs = []
        self.widths = {}
        self.assigns = {}
        self.read(path)
        self.index()

    def bits(self, expression):
        expression = expression.strip()
        if expression.startswith('{'):
            return [bit for part in split_top(expression[1:-1]) for bit in self.bits(part)]
        match = re.match(r"(\d+)'b([01]+)$", expression)
        if match:
            return ["1'b" + char for char in match.group(2)]
        match = re.match(r'(\\\S+|[\w$]+)\s*\[(\d+):(\d+)\]$', expression)
        if match:
            high, low = int(match.group(2)), int(match.group(3))
            step = -1 if high >= low else 1
            return [f'{match.group(1)}[{i}]' for i in range(high, low + step, step)]
        match = re.match(r'(\\\S+|[\w$]+)\s*(\[\d+\])?$', expression)
        if not match:
            raise ValueError('unparsed connection: ' + expression)
        name = match.group(1)
        if match.group(2) is None and name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [f'{name}[{i}]' for i in range(high, low + step, step)]
        return [name + (match.group(2) or '')]

    def read(self, path):
        text = open(path).read()
        text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
        text = re.sub(r'//[^\n]*', '', text)
        body = text[text.index(');') + 2:]
        for statement in body.split(';'):
            statement = statement.strip()
            if not statement or statement == 'endmodule':
                continue
            match = re.match(r'(input|output|wire)\s*(\[(\d+):(\d+)\])?\s*(.+)$', statement, re.S)
            if match:
                for name in (n.strip() for n in match.group(5).split(',')):
                    if match.group(2):
                        self.widths[name] = (int(match.group(3)), int(match.group(4)))
                    if match.group(1) == 'input':
                        self.inputs += self.bits(name)
                    elif match.group(1) == 'output':
                        self.outputs += self.bits(name)
                continue
            match = re.match(r'assign\s+(.+?)\s*=\s*(.+)$', statement, re.S)
            if match:
                for left, right in zip(self.bits(match.group(1)), self.bits(match.group(2))):
                    self.assigns[left] = right
                continue
            match = re.match(r'(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$', statement, re.S)
            if not match:
                raise ValueError('unparsed statement: ' + statement[:120])
            name = match.group(2)[1:] if match.group(2).startswith('\\') else match.group(2)
            self.cells[name] = match.group(1)
            connections = {}
            for pin in re.finditer(r'\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)', match.group(3)):
                if pin.group(2).strip():
                    connections[pin.group(1)] = self.bits(pin.group(2))
            self.pins[name] = connections

    def index(self):
        self.driver = {bit: ('PI', bit) for bit in self.inputs}
        self.loads = {}
        for instance, connections in self.pins.items():
            cell = self.library.get(self.cells[instance])
            if cell is None:
                if connections:
                    raise ValueError(f'no Liberty cell {self.cells[instance]} for {instance}')
                continue
            for pin, bits in connections.items():
                if pin in cell.outputs:
                    for bit in bits:
                        self.driver[self.source(bit)] = (instance, pin)
                elif pin in cell.inputs:
                    for position, bit in enumerate(bits):
                        self.loads.setdefault(self.source(bit), []).append((instance, pin, position))
                else:
                    raise ValueError(f'pin {pin} unknown on {self.cells[instance]}')

    def source(self, bit):
        for _ in range(100):
            if bit not in self.assigns:
                return bit
            bit = self.assigns[bit]
        raise ValueError('assign loop at ' + bit)

    def is_leaf(self, instance, pin):
        cell = self.library[self.cells[instance]]
        return cell.state or cell.outputs[pin] is None


# SIMULATION
# Every net of both netlists is simulated in function mode from the same random values of the inputs,
# registers and macro outputs, which keep their names through the flow. An end whose values differ is
# changed; its new logic is copied gate by gate down to nets whose values an old net already has. The
# formal checks of the result stand behind this: a difference that the values miss fails them.
def random_word(name, probability):
    """Values of a leaf, seeded by its name: the same in both netlists."""
    seed = int.from_bytes(hashlib.sha256(name.encode()).digest()[:8], 'little')
    generator = np.random.default_rng(seed)
    draws = generator.random((WORDS, 64)) < probability[:, None]
    return np.packbits(draws, axis=1, bitorder='little').view(np.uint64).reshape(WORDS)


def probabilities():
    # Wide AND and OR trees need rare and common ones: each word has its own density.
    levels = [0.5, 0.125, 0.875, 1 / 64, 63 / 64, 1 / 512, 511 / 512, 0.3]
    return np.array([levels[i % len(levels)] for i in range(WORDS)])


def walk(netlist, bit, memo, constant, port, leaf, gate):
    """Value of a net from its cone, each net once: constant(net), port(net), leaf(instance, pin) and
    gate(instance, pin, {input pin: value}) give the values, memo keeps them."""
    stack = [netlist.source(bit)]
    while stack:
        net = stack[-1]
        if net in memo:
            stack.pop()
            continue
        driver = netlist.driver.get(net)
        if net.startswith("1'b"):
            memo[net] = constant(net)
        elif driver is None:
            raise ValueError(f'net {net} has no driver')
        elif driver[0] == 'PI':
            memo[net] = port(net)
        elif netlist.is_leaf(*driver):
            memo[net] = leaf(*driver)
        else:
            instance = driver[0]
            cell = netlist.library[netlist.cells[instance]]
            inputs = {p: netlist.source(netlist.pins[instance][p][0]) for p in cell.inputs
                      if p in netlist.pins[instance]}
            missing = [n for n in inputs.values() if n not in memo]
            if missing:
                stack.extend(missing)
                if len(stack) > 10 ** 6:
                    raise ValueError('combinational loop near ' + net)
                continue
            memo[net] = gate(instance, driver[1], {p: memo[n] for p, n in inputs.items()})
        stack.pop()
    return memo[netlist.source(bit)]


class Simulation:
    def __init__(self, netlist, constants):
        self.netlist = netlist
        self.constants = constants
        self.values = {}
        self.density = probabilities()
        self.compiled = {}

    def function(self, cell, pin):
        key = (cell.name, pin)
        if key not in self.compiled:
            self.compiled[key] = compile_function(cell.outputs[pin])
        return self.compiled[key]

    def leaf(self, name):
        return random_word(name, self.density)

    def value(self, bit):
        netlist = self.netlist

        def constant(net):
            return np.full(WORDS, -int(net[-1]), dtype=np.int64).view(np.uint64)

        def port(net):
            if net in self.constants:
                return np.full(WORDS, -self.constants[net], dtype=np.int64).view(np.uint64)
            return self.leaf('port ' + net)

        def gate(instance, pin, inputs):
            return self.function(netlist.library[netlist.cells[instance]], pin)(inputs)

        return walk(netlist, bit, self.values, constant, port,
                    lambda instance, pin: self.leaf(f'{instance}/{pin}'), gate)


def ends(netlist):
    """Inputs of registers, clock gates and macros, without clocks, and the output ports."""
    found = {}
    for instance, cell_name in netlist.cells.items():
        cell = netlist.library.get(cell_name)
        if cell is None or not (cell.state or any(f is None for f in cell.outputs.values())):
            continue
        for pin, bits in netlist.pins[instance].items():
            if pin in cell.inputs and pin not in cell.clocks:
                for position, bit in enumerate(bits):
                    found[(instance, pin, position)] = bit
    for bit in netlist.outputs:
        found[('port', bit, 0)] = bit
    return found


# EXACT MATCHES
# Random values rarely reach a decode such as an 8-bit address compare, and two nets that are almost
# always 0 look alike. A net of a few leaves is therefore matched only to an old net of the same leaves
# and truth table, and a wider one only where its values carry both 0 and 1 often enough.
SMALL_SUPPORT = 16
INFORMATIVE = 64


def leaves_of(netlist, bit, memo, constants, limit=None):
    """The leaves of a net's cone, or None where they exceed the limit."""
    def port(net):
        return frozenset() if net in constants else frozenset(['port ' + net])

    def gate(instance, pin, inputs):
        if any(value is None for value in inputs.values()):
            return None
        union = frozenset().union(*inputs.values())
        return union if limit is None or len(union) <= limit else None

    return walk(netlist, bit, memo, lambda net: frozenset(), port,
                lambda instance, pin: frozenset([f'{instance}/{pin}']), gate)


class Support:
    def __init__(self, netlist, constants):
        self.netlist = netlist
        self.constants = constants
        self.memo = {}

    def leaves(self, bit):
        return leaves_of(self.netlist, bit, self.memo, self.constants, SMALL_SUPPORT)


def full_support(netlist, bit, memo, constants):
    """Every leaf of a net's cone, however many."""
    return leaves_of(netlist, bit, memo, constants)


class Exhaustive(object):
    """Every assignment of a few leaves, in the words of a Simulation."""
    def __init__(self, leaves):
        self.leaves = sorted(leaves)
        count = 1 << len(self.leaves)
        index = np.arange(max(count, 64), dtype=np.uint64) % np.uint64(count)
        self.words = {}
        for position, name in enumerate(self.leaves):
            bits = ((index >> np.uint64(position)) & np.uint64(1)).astype(bool)
            self.words[name] = np.packbits(bits.reshape(-1, 64), axis=1, bitorder='little').view(np.uint64).reshape(-1)


def truth_table(netlist, constants, net, exhaustive):
    simulation = Simulation(netlist, constants)
    simulation.leaf = lambda name: exhaustive.words[name]
    return simulation.value(net)


# PATCH
class Patch:
    def __init__(self, old, new, old_sim, new_sim, prefix):
        self.old, self.new = old, new
        self.old_sim, self.new_sim = old_sim, new_sim
        self.prefix = prefix
        self.cells = []          # (name, master)
        self.nets = []
        self.connections = []    # (instance, pin, net reference)
        self.realized = {}
        self.reused = {}
        self.by_value = {}
        self.constants = old_sim.constants
        self.old_support = Support(old, self.constants)
        self.new_support = Support(new, self.constants)
        self.new_full = {}
        self.from_leaves = False
        self.new_leaves = frozenset()
        for net in old.driver:
            if net.startswith("1'b"):
                continue
            key = old_sim.value(net).tobytes()
            self.by_value.setdefault(key, []).append(net)
        for nets in self.by_value.values():
            nets.sort(key=self.rank)

    def same(self, new_net, old_net):
        # A wide net that reads a leaf which its changed end did not read before differs from every
        # old net, however alike their random values are.
        if self.new_support.leaves(new_net) is None and \
                full_support(self.new, new_net, self.new_full, self.constants) & self.new_leaves:
            return False
        new_leaves = self.new_support.leaves(new_net)
        old_leaves = self.old_support.leaves(old_net)
        if new_leaves is not None or old_leaves is not None:
            if new_leaves != old_leaves:
                return False
            exhaustive = Exhaustive(new_leaves)
            return bool((truth_table(self.new, self.constants, new_net, exhaustive)
                         == truth_table(self.old, self.constants, old_net, exhaustive)).all())
        ones = int(sum(bin(int(word)).count('1') for word in self.new_sim.value(new_net)))
        return min(ones, WORDS * 64 - ones) >= INFORMATIVE

    def match(self, new_net, key):
        for old_net in self.by_value.get(key, []):
            if self.same(new_net, old_net):
                return old_net
            if self.new_support.leaves(new_net) is None:
                return None
        return None

    def rank(self, net):
        # Prefer a net driven by logic or a register over one behind a buffer, then fewer loads.
        driver = self.old.driver[net]
        buffered = driver[0] != 'PI' and PASS_CELLS.match(self.old.cells[driver[0]]) is not None
        return (buffered, len(self.old.loads.get(net, [])), net)

    def reference(self, old_net):
        driver = self.old.driver[old_net]
        if driver[0] == 'PI':
            return ('port', old_net)
        return ('pin', driver[0], driver[1])

    def realize(self, new_net):
        new_net = self.new.source(new_net)
        if new_net in self.realized:
            return self.realized[new_net]
        key = self.new_sim.value(new_net).tobytes()
        driver = self.new.driver.get(new_net)
        fresh_register = driver and driver[0] != 'PI' and driver[0] not in self.old.cells
        matched = None if fresh_register else self.match(new_net, key)
        # A net of a few leaves that its changed end did not read before is built again from those
        # leaves, so that the change loads registers' outputs rather than the gates of old paths, and
        # its mapping can balance it.
        leaves = self.new_support.leaves(new_net)
        if matched is not None and self.from_leaves and driver and driver[0] != 'PI' \
                and not self.new.is_leaf(*driver) and leaves is not None and leaves <= self.new_leaves:
            matched = None
        if matched is not None:
            reference = self.reference(matched)
            self.reused[new_net] = matched
        elif driver is None or driver[0] == 'PI':
            raise ValueError(f'new net {new_net} matches no old net and is not driven by logic')
        else:
            instance, pin = driver
            name = f'{self.prefix}_net{len(self.nets)}'
            self.nets.append(name)
            reference = ('net', name)
            self.realized[new_net] = reference
            self.copy(instance, {pin: name})
        self.realized[new_net] = reference
        return reference

    def copy(self, instance, output_nets):
        master = self.new.cells[instance]
        cell = self.new.library[master]
        if cell.state:
            name = instance
            twin = SCAN_TWIN.match(master)
            if not twin:
                raise ValueError(f'new register {instance} is a {master}, which has no scan twin')
            master = f'SDFHx{twin.group(1)}_ASAP7_75t_L'
        else:
            name = f'{self.prefix}_cell{len(self.cells)}'
        self.cells.append((name, master))
        for pin, net in output_nets.items():
            self.connections.append((name, pin, ('net', net)))
        for pin in cell.inputs:
            if pin not in self.new.pins[instance] or pin in cell.clocks:
                continue
            self.connections.append((name, pin, self.realize(self.new.pins[instance][pin][0])))
        return name


def tcl_word(text):
    return '{' + text + '}'


def tcl_reference(reference):
    return '{' + ' '.join(tcl_word(part) for part in reference) + '}'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--old', required=True, help='netlist of the routed layout')
    parser.add_argument('--new', required=True, help='synthesis of the changed RTL')
    parser.add_argument('--lib', action='append', required=True)
    parser.add_argument('--hold', action='append', default=[], help='PORT=0|1 held in function mode')
    parser.add_argument('--inserted', action='append', default=[],
                        help='output port, * allowed, that the layout adds and the RTL ties off')
    parser.add_argument('--changed', help='file of the ends that a formal comparison found to differ, as '
                        'INSTANCE:PIN; the simulation must find no other')
    parser.add_argument('--keep-old', action='store_true',
                        help='remove no old cell: a metal-only change leaves the gates that lose their loads')
    parser.add_argument('--from-leaves', action='store_true',
                        help='build every changed net of a few leaves again from its leaves')
    parser.add_argument('--prefix', default='eco')
    parser.add_argument('--tcl', required=True)
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    library = read_liberty(args.lib)
    old = Netlist(args.old, library)
    new = Netlist(args.new, library)
    constants = {}
    for item in args.hold:
        port, value = item.split('=')
        constants[port] = int(value)
    old_sim = Simulation(old, constants)
    new_sim = Simulation(new, constants)

    old_ends = ends(old)
    new_ends = ends(new)
    changed = []
    fresh = sorted({end[0] for end in new_ends if end[0] not in old.cells and end[0] != 'port'})
    for end, bit in sorted(new_ends.items()):
        if end[0] in fresh:
            continue
        if end[0] == 'port' and any(fnmatch.fnmatchcase(end[1], p) for p in args.inserted):
            continue
        if end not in old_ends:
            raise ValueError(f'end {end} of the new netlist is missing from the old one')
        if (old_sim.value(old_ends[end]) != new_sim.value(bit)).any():
            changed.append(end)
    if args.changed:
        formal = []
        formal_fresh = []
        with open(args.changed) as f:
            for line in f:
                if line.startswith('new '):
                    formal_fresh.append(line.split(None, 1)[1].strip())
                elif line.strip():
                    instance, pin = line.strip().rsplit(':', 1)
                    formal.append((instance, pin))
        # A register that only changed its name is paired by the formal comparison and keeps its cell.
        unknown = [name for name in formal_fresh if name not in fresh]
        if unknown:
            raise ValueError(f'new registers of the formal comparison missing from the new netlist: {unknown}')
        fresh = formal_fresh
        pin_map = {'data': 'D'}
        formal = [(instance, pin_map.get(pin, pin)) for instance, pin in formal]
        missed = [end for end in changed if end[:2] not in formal]
        # The formal comparison lets an X of the RTL take either value, so random values can find ends
        # where two syntheses chose differently. They keep their old logic.
        if missed:
            print(f'netlist patch: {len(missed)} ends differ on random values only and keep their logic, '
                  f'such as {missed[0][0]}/{missed[0][1]}')
        changed = []
        for instance, pin in formal:
            found = [end for end in new_ends if end[:2] == (instance, pin)]
            if not found:
                raise ValueError(f'formal end {instance}:{pin} is not an end of the new netlist')
            changed.extend(sorted(found))
    if not changed and not fresh:
        raise ValueError('the two netlists have the same function: there is nothing to patch')

    patch = Patch(old, new, old_sim, new_sim, args.prefix)
    patch.from_leaves = args.from_leaves
    old_full = {}
    for end in changed:
        if end[0] == 'port':
            continue
        instance, pin, position = end
        patch.new_leaves |= full_support(new, new.pins[instance][pin][position], patch.new_full, constants) \
            - full_support(old, old.pins[instance][pin][position], old_full, constants)
    for instance in fresh:
        patch.realize(new.pins[instance][next(iter(library[new.cells[instance]].outputs))][0])
    rewired = []
    for instance, pin, position in changed:
        if instance == 'port':
            raise ValueError(f'output port {pin} changes: the patch does not rewire ports')
        bit = new.pins[instance][pin][position]
        reference = patch.realize(bit)
        rewired.append((instance, pin, old.pins[instance][pin][position], reference))

    # Old nets that lost their last load, and the cells that drove only such nets.
    loads = {net: list(items) for net, items in old.loads.items()}
    for instance, pin, old_net, _ in rewired:
        loads[old.source(old_net)] = [l for l in loads[old.source(old_net)] if l[:2] != (instance, pin)]
    outputs = set(old.outputs)
    removed = []
    queue = [] if args.keep_old else [old.source(net) for _, _, net, _ in rewired]
    while queue:
        net = queue.pop()
        if loads.get(net) or net in outputs:
            continue
        driver = old.driver.get(net)
        if driver is None or driver[0] == 'PI' or driver[0] in removed:
            continue
        instance = driver[0]
        cell = library[old.cells[instance]]
        if cell.state:
            continue
        driven = [old.source(b) for p in cell.outputs for b in old.pins[instance].get(p, [])]
        if any(loads.get(n) or n in outputs for n in driven):
            continue
        removed.append(instance)
        for pin in cell.inputs:
            for bit in old.pins[instance].get(pin, []):
                source = old.source(bit)
                loads[source] = [l for l in loads.get(source, []) if l[0] != instance]
                queue.append(source)

    clocks = {}
    for instance in fresh:
        cell = library[new.cells[instance]]
        for pin in cell.clocks:
            net = new.source(new.pins[instance][pin][0])
            driver = new.driver[net]
            while driver[0] != 'PI' and PASS_CELLS.match(new.cells[driver[0]]):
                net = new.source(new.pins[driver[0]][library[new.cells[driver[0]]].inputs[0]][0])
                driver = new.driver[net]
            root = ('port', net) if driver[0] == 'PI' else ('pin', driver[0], driver[1])
            if root[0] == 'pin' and root[1] not in old.cells:
                raise ValueError(f'the clock of {instance} comes from {root[1]}, which the layout lacks')
            clocks[instance] = (pin, root)

    with open(args.tcl, 'w') as out:
        out.write('# Generated by eco/netlist_patch.py: edits that apply the changed RTL to the routed netlist.\n')
        for name in patch.nets:
            out.write(f'eco_net {tcl_word(name)}\n')
        for name, master in patch.cells:
            out.write(f'eco_cell {tcl_word(name)} {master}\n')
        for instance, pin, reference in patch.connections:
            out.write(f'eco_connect {tcl_word(instance)} {pin} {tcl_reference(reference)}\n')
        for instance, pin, _, reference in rewired:
            out.write(f'eco_connect {tcl_word(instance)} {pin} {tcl_reference(reference)}\n')
        for instance, (pin, root) in sorted(clocks.items()):
            out.write(f'eco_clock {tcl_word(instance)} {pin} {tcl_reference(root)}\n')
        for instance in fresh:
            out.write(f'eco_scan {tcl_word(instance)}\n')
        for instance in removed:
            out.write(f'eco_remove {tcl_word(instance)}\n')

    summary = {
        'changed_ends': [f'{i}/{p}' + (f'[{n}]' if n else '') for i, p, n in changed],
        'new_registers': fresh,
        'cells_added': [f'{n} {m}' for n, m in patch.cells],
        'nets_added': len(patch.nets),
        'nets_reused': {k: v for k, v in sorted(patch.reused.items())},
        'cells_removed': [f'{i} {old.cells[i]}' for i in removed],
        'clocks': {i: f'{p} from {" ".join(r)}' for i, (p, r) in clocks.items()},
        'simulated_values': WORDS * 64,
    }
    with open(args.report, 'w') as out:
        json.dump(summary, out, indent=1)
    print(f'netlist patch: {len(changed)} changed ends, {len(fresh)} new registers, '
          f'{len(patch.cells)} cells added, {len(removed)} removed, {len(patch.reused)} nets reused')


if __name__ == '__main__':
    try:
        main()
    except ValueError as error:
        print(f'netlist patch: {error}', file=sys.stderr)
        sys.exit(1)
