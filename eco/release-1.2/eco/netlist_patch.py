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
        stack = [netlist.source(bit)]
        while stack:
            net = stack[-1]
            if net in self.values:
                stack.pop()
                continue
            if net.startswith("1'b"):
                self.values[net] = np.full(WORDS, -int(net[-1]), dtype=np.int64).view(np.uint64)
                stack.pop()
                continue
            driver = netlist.driver.get(net)
            if driver is None:
                raise ValueError(f'net {net} has no driver')
            if driver[0] == 'PI':
                if net in self.constants:
                    self.values[net] = np.full(WORDS, -self.constants[net], dtype=np.int64).view(np.uint64)
                else:
                    self.values[net] = self.leaf('port ' + net)
                stack.pop()
                continue
            instance, pin = driver
            if netlist.is_leaf(instance, pin):
                self.values[net] = self.leaf(f'{instance}/{pin}')
                stack.pop()
                continue
            cell = netlist.library[netlist.cells[instance]]
            missing = [netlist.source(netlist.pins[instance][p][0]) for p in cell.inputs
                       if p in netlist.pins[instance]
                       and netlist.source(netlist.pins[instance][p][0]) not in self.values]
            if missing:
                stack.extend(missing)
                if len(stack) > 10 ** 6:
                    raise ValueError('combinational loop near ' + net)
                continue
            inputs = {p: self.values[netlist.source(netlist.pins[instance][p][0])]
                      for p in cell.inputs if p in netlist.pins[instance]}
            self.values[net] = self.function(cell, pin)(inputs)
            stack.pop()
        return self.values[netlist.source(bit)]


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
        for net in old.driver:
            if net.startswith("1'b"):
                continue
            key = old_sim.value(net).tobytes()
            best = self.by_value.get(key)
            if best is None or self.rank(net) < self.rank(best):
                self.by_value[key] = net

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
        if key in self.by_value and not fresh_register:
            reference = self.reference(self.by_value[key])
            self.reused[new_net] = self.by_value[key]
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
    if not changed and not fresh:
        raise ValueError('the two netlists have the same function: there is nothing to patch')

    patch = Patch(old, new, old_sim, new_sim, args.prefix)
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
    queue = [old.source(net) for _, _, net, _ in rewired]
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
