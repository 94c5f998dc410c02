#!/usr/bin/env python3
import collections
import os
import re
import sys

INSTANCE = re.compile(r'^\s+(\S+)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(')
MODULE = re.compile(r'^module\s+(\S+?)\s*\(')
FLOP = re.compile(r'^(DFF|SDF)')

BANK = re.compile(r'^g_bank\[(\d+)\]\.u_bank(\.|$)')


def unit_list(banks):
    return [
        ('sdp_fb x 4', r'g_fb\[\d+\]\.u_fb'),
        ('sdp_sched', r'u_sched'),
        ('sdp_ingress', r'u_ingress'),
        ('sdp_linemgr', r'u_linemgr'),
        ('sdp_rdissue', r'u_rdissue'),
        (f'sdp_bank x {banks}', r'g_bank\[\d+\]\.u_bank'),
        ('sdp_xbar', r'u_xbar'),
        ('sdp_cfg', r'u_cfg'),
        ('sdp_reset', r'u_rst'),
    ]


# Cells of a unit that no sub-unit claims go to the last row of its list.
SUB_UNITS = {
    'sdp_fb x 4': [('lane queue', r'u_queue'), ('ring and prefetch', r'u_ring'), ('serializer and skid', r'u_tx'),
                   ('rest, with frame buffers', r'')],
    'sdp_sched': [('lane control x 4', r'g_lane\[\d+\]'), ('pop', r'u_pop'), ('initiator chooser', r'u_choose'),
                  ('rotating picker', r'u_pick'), ('per-tag tables, dispatch', r'')],
}


def read_modules(path):
    modules = {}
    name = None
    with open(path) as stream:
        for line in stream:
            match = MODULE.match(line)
            if match:
                name = match.group(1)
                modules[name] = []
                continue
            if line.startswith('endmodule'):
                name = None
                continue
            match = INSTANCE.match(line)
            if name and match and match.group(1) not in ('module', 'input', 'output', 'inout', 'wire', 'assign'):
                modules[name].append((match.group(1), match.group(2).lstrip('\\')))
    return modules


def leaf_cells(modules, top):
    cells = []
    stack = [('', top)]
    while stack:
        prefix, module = stack.pop()
        for kind, name in modules[module]:
            path = prefix + name
            if kind in modules:
                stack.append((path + '.', kind))
            else:
                cells.append((path, kind))
    return cells


def unit_of(path, units):
    for label, pattern in units:
        match = re.match(pattern + r'(\.|$)', path) if pattern else re.match('', path)
        if match:
            return label, path[match.end():]
    return None, path


def main():
    if len(sys.argv) != 3:
        sys.exit('usage: unit_cells.py HIERARCHICAL_NETLIST FLAT_NETLIST')
    hierarchical, flat = sys.argv[1:3]

    # CELLS BY UNIT
    modules = read_modules(hierarchical)
    top = [name for name in modules if name not in {kind for cells in modules.values() for kind, _ in cells}][0]
    cells = leaf_cells(modules, top)

    # BANKS BY QUERY
    indices = {int(match.group(1)) for match in (BANK.match(path) for path, _ in cells) if match}
    if not indices or sorted(indices) != list(range(len(indices))):
        sys.exit(f'unit_cells.py: bank wrappers numbered {sorted(indices)}')
    wanted = os.environ.get('SDP_NUM_BANKS')
    if wanted is not None and wanted != str(len(indices)):
        sys.exit(f'unit_cells.py: the netlist has {len(indices)} banks, SDP_NUM_BANKS is {wanted}')
    units = unit_list(len(indices))

    count = collections.Counter()
    flops = collections.Counter()
    for path, kind in cells:
        unit, rest = unit_of(path, units)
        unit = unit or 'top level'
        keys = [unit]
        if unit in SUB_UNITS:
            sub, _ = unit_of(rest, SUB_UNITS[unit])
            keys.append(unit + ' / ' + sub)
        for key in keys:
            count[key] += 1
            if FLOP.match(kind):
                flops[key] += 1
    total = sum(count[label] for label, _ in units) + count['top level']
    total_flops = sum(flops[label] for label, _ in units) + flops['top level']
    print(f'{"unit":40} {"cells":>7} {"share":>6} {"flops":>7} {"share":>6}')
    for label in [label for label, _ in units] + ['top level']:
        rows = [label] + [label + ' / ' + sub for sub, _ in SUB_UNITS.get(label, [])]
        for key in rows:
            print(f'{key:40} {count[key]:7,d} {100 * count[key] / total:5.1f}% '
                  f'{flops[key]:7,d} {100 * flops[key] / total_flops:5.1f}%')
    print(f'{"total":40} {total:7,d} {"":6} {total_flops:7,d}')
    print()

    # FLOP GROUPS OF THE FLAT NETLIST
    # Indices are folded, so g_tag[5].tag_deficit[3] counts under g_tag[].tag_deficit.
    groups = collections.Counter()
    unit_flops = collections.Counter()
    for kind, name in read_modules(flat)[top]:
        if not FLOP.match(kind):
            continue
        name = name.split('$')[0]
        unit, _ = unit_of(name, units)
        unit_flops[unit or 'top level'] += 1
        group = re.sub(r'\[\d+\]', '[]', name)
        groups[re.sub(r'\[\]$', '', group)] += 1
    print(f'{"flop group":48} {"flops":>7}')
    for group, number in groups.most_common():
        if number >= 64:
            print(f'{group:48} {number:7,d}')
    print(f'{"groups under 64 flops":48} {sum(n for n in groups.values() if n < 64):7,d}')
    print(f'{"total":48} {sum(groups.values()):7,d}')
    print()
    print(f'{"unit":32} {"flops (flat)":>12}')
    for label in [label for label, _ in units] + ['top level']:
        print(f'{label:32} {unit_flops[label]:12,d}')


if __name__ == '__main__':
    main()
