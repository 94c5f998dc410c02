#!/usr/bin/env python3
"""Maps a netlist patch onto the spare cells of a routed DEF and binds every gate to a free spare.

    spare_patch.py --patch PATCH.tcl --def ROUTED.def --lef-dir DIR --lib LIB.. --mapper 'CMD'
                   --work DIR --tcl EDITS.tcl --binding BINDING.csv --report REPORT.json

The patch (eco/netlist_patch.py) holds copies of the changed RTL's gates. Their logic is written out as
one module and mapped again by synthesis with only the kinds of cell that a spare cluster holds. Each
mapped gate gets a planned point, the mean of the cells it connects to, and then the nearest free
spare of its kind. A long new net gets a spare buffer near the middle of its span, and an old driver
far from its new loads a spare buffer beside it, so that neither the old path nor the new gate drives
the long wire alone.
"""
import argparse
import csv
import json
import math
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'flow'))
from netlist_patch import read_liberty, Netlist  # noqa: E402
import spares as spare_cells  # noqa: E402

KIND_OF = {cell + '_ASAP7_75t_L': kind for kind, cell in spare_cells.KIND_CELLS.items()
           if kind not in ('flop', 'tie')}
OLD_REACH_UM = 40.0         # an old driver farther than this from a new load gets a buffer beside it
NEW_REACH_UM = 60.0         # a new net longer than this gets a buffer in its middle
TIE = 'tie'


class PatchError(Exception):
    pass


# PATCH
def read_patch(path):
    cells, nets, connections = {}, [], []
    for line in open(path):
        line = line.strip()
        if not line or line.startswith('#'):
            continue
        words = tcl_words(line)
        if words[0] == 'eco_net':
            nets.append(words[1])
        elif words[0] == 'eco_cell':
            cells[words[1]] = words[2]
        elif words[0] == 'eco_connect':
            reference = tuple(tcl_words(words[3]))
            connections.append((words[1], words[2], reference))
        else:
            raise PatchError(f'unknown patch command: {line}')
    return cells, nets, connections


def tcl_words(text):
    words, depth, current = [], 0, ''
    for char in text:
        if char == '{':
            if depth:
                current += char
            depth += 1
        elif char == '}':
            depth -= 1
            if depth:
                current += char
            else:
                words.append(current)
                current = ''
        elif char.isspace() and not depth:
            if current:
                words.append(current)
                current = ''
        else:
            current += char
    if current:
        words.append(current)
    return words


def verilog_function(text):
    text = text.replace('!', '~').replace('*', '&').replace('+', '|')
    if re.search(r'[A-Za-z0-9_)]\s+[A-Za-z(~]', text):
        raise PatchError(f'Liberty function with an implicit AND: {text}')
    return text


def write_module(path, cells, connections, library):
    """The patch's gates as one module: inputs are the old nets it reads, outputs the nets it rewires."""
    inputs, outputs, body = {}, {}, []
    gate_pins = {}
    for instance, pin, reference in connections:
        if instance in cells:
            gate_pins.setdefault(instance, {})[pin] = reference
    wire = {}
    for reference in [r for _, _, r in connections]:
        if reference[0] == 'net':
            wire[reference] = 'n_' + reference[1]
        elif reference not in inputs:
            inputs[reference] = f'in{len(inputs)}'
            wire[reference] = inputs[reference]
    for instance, pin, reference in connections:
        if instance not in cells:
            outputs[(instance, pin)] = (f'out{len(outputs)}', wire[reference])
    for instance, master in cells.items():
        cell = library[master]
        pins = gate_pins[instance]
        for output, function in cell.outputs.items():
            if output not in pins:
                continue
            expression = verilog_function(function)
            for name in sorted(cell.inputs, key=len, reverse=True):
                if name not in pins:
                    raise PatchError(f'{instance} ({master}) has no connection on {name}')
                expression = re.sub(rf'\b{name}\b', wire[pins[name]], expression)
            body.append(f'  assign {wire[pins[output]]} = {expression};')
    declared = sorted({w for w in wire.values() if w.startswith('n_')})
    with open(path, 'w') as out:
        ports = list(inputs.values()) + [name for name, _ in outputs.values()]
        out.write(f'module eco_patch ({", ".join(ports)});\n')
        for name in inputs.values():
            out.write(f'  input {name};\n')
        for name, _ in outputs.values():
            out.write(f'  output {name};\n')
        for name in declared:
            out.write(f'  wire {name};\n')
        out.write('\n'.join(body) + '\n')
        for name, source in outputs.values():
            out.write(f'  assign {name} = {source};\n')
        out.write('endmodule\n')
    return inputs, outputs


# MAPPED NETLIST
def read_mapped(path, library, inputs, outputs):
    """Gates {name: (master, {pin: net})} and the nets of the module's ports, with assigns resolved."""
    netlist = Netlist(path, library)
    gates = {}
    for instance, master in netlist.cells.items():
        if master not in KIND_OF:
            raise PatchError(f'the mapped patch uses {master}, which no spare is')
        gates[instance] = (master, {pin: netlist.source(bits[0]) for pin, bits in netlist.pins[instance].items()})
    port_net = {name: netlist.source(name) for name in list(inputs.values()) + [o for o, _ in outputs.values()]}
    return gates, port_net


# PLACES
def positions(def_path, lef_dir):
    sizes = spare_cells.read_sizes(lef_dir)
    components, units, pin_nets = spare_cells.read_def(def_path, True)
    spares = spare_cells.spares_of(components)
    free = spare_cells.free_spares(components, spares, pin_nets)
    centre = {name: spare_cells.centre(component, sizes, units) for name, component in components.items()}
    ports = {}
    with open(def_path) as stream:
        text = stream.read().split('\nPINS ', 1)[1].split('\nEND PINS', 1)[0]
    for entry in text.split(';'):
        match = re.search(r'- (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)', entry, re.S)
        if match:
            ports[match.group(1).replace('\\', '')] = (int(match.group(2)) / units, int(match.group(3)) / units)
    return components, spares, free, centre, ports


def read_nets(def_path):
    """The pins of every net of the DEF, and the net of every pin."""
    nets, net_of = {}, {}
    section, entry = False, []
    with open(def_path) as stream:
        for line in stream:
            words = line.split()
            if not section:
                section = words[:1] == ['NETS']
                continue
            if words[:2] == ['END', 'NETS']:
                break
            entry.extend(words)
            if not words or words[-1] != ';':
                continue
            name = entry[1]
            pins = [(i.replace('\\', ''), p) for i, p in re.findall(r'\( (\S+) (\S+) \)', ' '.join(entry))]
            nets[name] = pins
            for pin in pins:
                net_of[pin] = name
            entry = []
    if not nets:
        raise PatchError(f'{def_path} has no NETS')
    return nets, net_of


PASS = re.compile(r'^(BUF|HB)')
OUTPUT_PINS = ('Y', 'QN', 'Q', 'CON', 'SN')


def copies(reference, nets, net_of, components):
    """An old net and every net that buffers repeat it on, each as the pin that drives it."""
    # Up through the buffers that drive it, to the net that logic drives.
    while reference[0] == 'pin' and reference[1] in components and PASS.match(components[reference[1]][0]):
        source = net_of.get((reference[1], 'A'))
        drivers = [(i, p) for i, p in nets.get(source, []) if (i != 'PIN' and p in OUTPUT_PINS)]
        if len(drivers) != 1:
            break
        reference = ('pin',) + drivers[0]
    found, queue = [], [reference]
    while queue:
        driver = queue.pop()
        net = net_of.get(('PIN', driver[1]) if driver[0] == 'port' else (driver[1], driver[2]))
        if net is None:
            raise PatchError(f'{driver[1]}/{driver[2]} is on no net of the DEF')
        found.append((driver, [i for i, _ in nets[net] if i != 'PIN'], any(i == 'PIN' for i, _ in nets[net])))
        for instance, pin in nets[net]:
            if instance in components and PASS.match(components[instance][0]) and pin == 'A':
                queue.append(('pin', instance, 'Y'))
    return found


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--patch', required=True)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--lef-dir', required=True)
    parser.add_argument('--lib', action='append', required=True)
    parser.add_argument('--mapper', required=True, help='command that maps SPARE_MAP_IN to SPARE_MAP_OUT')
    parser.add_argument('--work', required=True)
    parser.add_argument('--max-delay-ps', type=float, default=250.0,
                        help='delay asked of the mapped logic from its inputs to its outputs')
    parser.add_argument('--slack', help='setup slack of the patch\'s input pins on the start layout: INSTANCE PIN PS')
    parser.add_argument('--tight-ps', type=float, default=100.0,
                        help='an input pin with less slack pulls the gates that read it next to it')
    parser.add_argument('--prefix', default='eco')
    parser.add_argument('--tcl', required=True)
    parser.add_argument('--binding', required=True)
    parser.add_argument('--source', default='the routed DEF')
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    library = read_liberty(args.lib)
    cells, _, connections = read_patch(args.patch)
    if any(library[m].state for m in cells.values()):
        raise PatchError('the patch adds a register; this stage binds gates only')
    os.makedirs(args.work, exist_ok=True)
    module = os.path.join(args.work, 'patch.v')
    mapped = os.path.join(args.work, 'mapped.v')
    inputs, outputs = write_module(module, cells, connections, library)
    constraints = os.path.join(args.work, 'patch.sdc')
    with open(constraints, 'w') as out:
        out.write(f'set_max_delay {args.max_delay_ps} -from [all_inputs] -to [all_outputs]\n')
    environment = dict(os.environ, SPARE_MAP_IN=module, SPARE_MAP_OUT=mapped, SPARE_MAP_SDC=constraints,
                       SPARE_MAP_LIBS=' '.join(l for l in args.lib if '_LVT_' in l),
                       SPARE_MAP_BARRED=' '.join(sorted(c for c in library if c.endswith('_L') and c not in KIND_OF)))
    with open(os.path.join(args.work, 'map.log'), 'w') as log:
        status = subprocess.call(args.mapper, shell=True, env=environment, stdout=log, stderr=subprocess.STDOUT)
    if status or not os.path.exists(mapped):
        raise PatchError(f'mapping failed (status {status}), see {args.work}/map.log')
    gates, port_net = read_mapped(mapped, library, inputs, outputs)

    # Nets of the mapped module: its inputs are old references, the rest are new.
    reference_of = {port_net[name]: reference for reference, name in inputs.items()}
    components, spares, free, centre, ports = positions(args.def_file, args.lef_dir)

    def reference_point(reference):
        if reference[0] == 'port':
            if reference[1] not in ports:
                raise PatchError(f'port {reference[1]} is not placed in the DEF')
            return ports[reference[1]]
        if reference[0] == 'pin':
            if reference[1] not in centre:
                raise PatchError(f'{reference[1]} is not in the DEF')
            return centre[reference[1]]
        raise PatchError(f'no place for {reference}')

    loads, drivers = {}, {}
    for name, (master, pins) in gates.items():
        cell = library[master]
        for pin, net in pins.items():
            if pin in cell.outputs:
                drivers[net] = name
            else:
                loads.setdefault(net, []).append((name, pin))
    end_loads = {}
    for (instance, pin), (port, _) in outputs.items():
        net = port_net[port]
        if net in reference_of or net.startswith("1'b"):
            raise PatchError(f'{instance}/{pin} is rewired to an old net or a constant')
        end_loads.setdefault(net, []).append((instance, pin))
    for net in set(loads) | set(end_loads):
        if net not in drivers and net not in reference_of and not net.startswith("1'b"):
            raise PatchError(f'mapped net {net} has no driver')

    # Planned points: the mean of the fixed cells and other gates on each gate's nets. A tight input
    # counts four times, so that the gate reading it comes next to its driver and the old path gains
    # little wire.
    slack = {}
    if args.slack:
        for line in open(args.slack):
            instance, pin, value = line.split()[:3]
            slack[('pin', instance, pin)] = float(value)
        missing = [r for r in reference_of.values() if r[0] == 'pin' and r not in slack]
        if missing:
            raise PatchError(f'no slack for {missing[0]}')
    tight = {net for net, reference in reference_of.items() if slack.get(reference, 1e9) < args.tight_ps}
    plan = {}
    for _ in range(20):
        for name, (master, pins) in gates.items():
            points = []
            for pin, net in pins.items():
                if net in reference_of:
                    points.extend([reference_point(reference_of[net])] * (4 if net in tight else 1))
                for instance, _ in end_loads.get(net, []):
                    points.append(centre[instance])
                for other in [drivers.get(net)] + [g for g, _ in loads.get(net, [])]:
                    if other and other != name and other in plan:
                        points.append(plan[other])
            if points:
                plan[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    if set(plan) != set(gates):
        raise PatchError('a mapped gate connects to no placed cell')

    # Binding, gates with the most fixed neighbours first.
    taken = {}
    available = {name for name in free if spares[name][2] in KIND_OF.values()}

    def nearest(kind, point):
        choice = min((distance(centre[s], point), s) for s in available if spares[s][2] == kind) \
            if any(spares[s][2] == kind for s in available) else None
        if choice is None:
            raise PatchError(f'no free spare {kind} left')
        available.discard(choice[1])
        return choice[1]

    def fixed_count(name):
        return sum(1 for net in gates[name][1].values() if net in reference_of or net in end_loads)

    for name in sorted(gates, key=lambda g: (-fixed_count(g), g)):
        taken[name] = nearest(KIND_OF[gates[name][0]], plan[name])

    # Connections of the bound gates, as (spare, pin, net reference).
    edits = []
    new_nets = []

    def new_net(label):
        name = f'{args.prefix}_{label}'
        new_nets.append(name)
        return ('net', name)

    net_reference = {}
    for net, driver in drivers.items():
        net_reference[net] = new_net(f'net{len(net_reference)}')
    buffers = []
    for net, reference in reference_of.items():
        net_reference[net] = reference
    point_of = {name: centre[spare] for name, spare in taken.items()}

    # Old nets whose cells all lie far from a new load reach it through a spare buffer, put beside the
    # net's cell nearest to the loads.
    # An old net that buffers repeat is taken from the copy nearest to its new loads.
    def_nets, net_of = read_nets(args.def_file)
    for net, reference in list(reference_of.items()):
        if not loads.get(net):
            continue
        if net in tight:
            continue
        sinks = [point_of[g] for g, _ in loads[net]]
        found = copies(reference, def_nets, net_of, components)
        # A port's net keeps its load for the port's own timing, so it is taken only if nothing else is.
        best = min(found, key=lambda c: (c[2],
                                         sum(min((distance(centre[i], q) for i in c[1] if i in centre),
                                                 default=1e9) for q in sinks)))
        reference_of[net] = best[0]
        net_reference[net] = best[0]
    for net, reference in reference_of.items():
        if reference[0] == 'port':
            points = [ports[reference[1]]] + [centre[i] for i in copies(reference, def_nets, net_of, components)[0][1]
                                              if i in centre]
        else:
            points = [centre[i] for i in copies(reference, def_nets, net_of, components)[0][1] if i in centre]
        far = [(g, p) for g, p in loads.get(net, [])
               if min(distance(point_of[g], q) for q in points) > OLD_REACH_UM]
        if far:
            middle = (sum(point_of[g][0] for g, _ in far) / len(far), sum(point_of[g][1] for g, _ in far) / len(far))
            spare = nearest('buf', min(points, key=lambda q: distance(q, middle)))
            out = new_net(f'buf{len(buffers)}')
            buffers.append((spare, reference, out, 'on an old net far from its new loads'))
            for g, p in far:
                loads[net].remove((g, p))
                loads.setdefault(('buffered', net), []).append((g, p))
            net_reference[('buffered', net)] = out
            point_of[spare] = centre[spare]

    # New nets longer than the reach get a spare buffer in the middle of their span.
    for net, driver in list(drivers.items()):
        sinks = [point_of[g] for g, _ in loads.get(net, [])] + [centre[i] for i, _ in end_loads.get(net, [])]
        start = point_of[driver]
        if not sinks or max(distance(start, s) for s in sinks) <= NEW_REACH_UM:
            continue
        far_end = (sum(s[0] for s in sinks) / len(sinks), sum(s[1] for s in sinks) / len(sinks))
        middle = ((start[0] + far_end[0]) / 2, (start[1] + far_end[1]) / 2)
        spare = nearest('buf', middle)
        out = new_net(f'buf{len(buffers)}')
        buffers.append((spare, net_reference[net], out, 'in the middle of a long net'))
        net_reference[('buffered', net)] = out
        loads[('buffered', net)] = loads.pop(net, [])
        end_loads[('buffered', net)] = end_loads.pop(net, [])

    for name, spare in taken.items():
        master, pins = gates[name]
        cell = library[master]
        for pin, net in pins.items():
            if pin in cell.outputs:
                edits.append((spare, pin, net_reference[net]))
    for key, items in loads.items():
        for g, pin in items:
            net = key
            if isinstance(key, tuple) and key[0] == 'buffered':
                reference = net_reference[key]
            elif net.startswith("1'b0"):
                reference = (TIE,)
            elif net.startswith("1'b"):
                raise PatchError(f'{g}/{pin} needs a constant 1, which the clusters lack')
            else:
                reference = net_reference[net]
            edits.append((taken[g], pin, reference))
    for spare, reference, out, _ in buffers:
        edits.append((spare, 'A', reference))
        edits.append((spare, 'Y', out))
    for key, items in end_loads.items():
        for instance, pin in items:
            edits.append((instance, pin, net_reference[key]))

    # What each gate serves: the changed ends it reaches and the registers or ports it reads.
    def short(name):
        match = re.match(r'u_sched\.g_lane\[(\d)\]\.u_lane\.state', name)
        if match:
            return f'lane {match.group(1)} state'
        return re.sub(r'\$.*', '', name.split('.')[-1])

    def reach(name, seen):
        ends = set()
        for pin, net in gates[name][1].items():
            if pin not in library[gates[name][0]].outputs:
                continue
            ends |= {short(i) + ('' if p == 'D' else '/' + p) for i, p in end_loads.get(net, [])}
            for other, _ in loads.get(net, []) + loads.get(('buffered', net), []):
                if other not in seen:
                    seen.add(other)
                    ends |= reach(other, seen)
            ends |= {short(i) for i, _ in end_loads.get(('buffered', net), [])}
        return ends

    def reads(name, seen):
        found = set()
        for pin, net in gates[name][1].items():
            if pin in library[gates[name][0]].outputs:
                continue
            if net in reference_of:
                found.add(short(reference_of[net][1]))
            elif net in drivers and drivers[net] not in seen:
                seen.add(drivers[net])
                found |= reads(drivers[net], seen)
        return found

    def listed(items):
        items = sorted(items)
        return ', '.join(items[:4]) + (f' and {len(items) - 4} more' if len(items) > 4 else '')

    serves = {name: f'reads {listed(reads(name, {name}))}; feeds {listed(reach(name, {name}))}' for name in gates}

    # OUTPUTS
    used = list(taken.values()) + [b[0] for b in buffers]
    with open(args.tcl, 'w') as out:
        out.write('# Generated by eco/spare_patch.py: the patch bound to free spare cells.\n')
        for name in new_nets:
            out.write(f'eco_net {{{name}}}\n')
        for spare in used:
            out.write(f'eco_take {{{spare}}}\n')
        for instance, pin, reference in edits:
            if reference == (TIE,):
                continue
            out.write(f'eco_connect {{{instance}}} {pin} {{{" ".join("{" + w + "}" for w in reference)}}}\n')
    rows = []
    for name, spare in sorted(taken.items(), key=lambda item: item[1]):
        rows.append([spare, spares[spare][2], components[spare][0], f'{centre[spare][0]:.2f}', f'{centre[spare][1]:.2f}',
                     serves[name], f'{plan[name][0]:.2f}', f'{plan[name][1]:.2f}',
                     f'{distance(centre[spare], plan[name]):.1f}'])
    for spare, reference, out, why in buffers:
        rows.append([spare, 'buf', components[spare][0], f'{centre[spare][0]:.2f}', f'{centre[spare][1]:.2f}',
                     f'buffer {why} ({"/".join(reference[1:])})', '', '', ''])
    with open(args.binding, 'w', newline='') as out:
        out.write(f'# Generated by eco/spare_patch.py from {args.source}.\n')
        writer = csv.writer(out, lineterminator='\n')
        writer.writerow(['spare', 'kind', 'cell', 'x_um', 'y_um', 'serves', 'plan_x_um', 'plan_y_um', 'from_plan_um'])
        writer.writerows(rows)
    kinds = {}
    for spare in used:
        kinds[spares[spare][2]] = kinds.get(spares[spare][2], 0) + 1
    report = {'patch_cells': len(cells), 'mapped_gates': len(gates), 'buffers': len(buffers),
              'tight_inputs': sorted('/'.join(reference_of[n][1:]) for n in tight),
              'spares_taken': len(used), 'kinds': kinds, 'new_nets': len(new_nets),
              'farthest_from_plan_um': max((distance(centre[taken[g]], plan[g]) for g in gates), default=0.0)}
    with open(args.report, 'w') as out:
        json.dump(report, out, indent=1)
    print(f'spare patch: {len(cells)} patch cells mapped to {len(gates)} spare gates and {len(buffers)} buffers, '
          f'{len(used)} spares taken, farthest {report["farthest_from_plan_um"]:.1f} um from its planned point')
    return 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except (PatchError, spare_cells.DefError, ValueError, KeyError) as error:
        print(f'spare patch: {error}')
        sys.exit(1)
