#!/usr/bin/env python3
"""Compares the wiring of two routed DEFs, net by net, and names the layers whose shapes changed.

    def_layers.py START.def CHANGED.def [--out REPORT.txt]

A net counts as rerouted when its routing differs in any segment or via. Each layer gets the number of
wire segments and vias that are in one DEF and not the other, over regular and special nets alike. The
cells and their places must be the same in both (a metal-only change); the script fails otherwise.
"""
import argparse
import collections
import re
import sys

POINT = re.compile(r'\( (\S+) (\S+)(?: (\S+))? \)')


def read(path):
    components, nets, special = {}, {}, {}
    section, entry = None, []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ('COMPONENTS', 'NETS', 'SPECIALNETS'):
                    section = words[0]
                continue
            if words[:2] == ['END', section]:
                section = None
                continue
            entry.extend(words)
            if words[-1] != ';':
                continue
            if section == 'COMPONENTS':
                components[entry[1]] = ' '.join(entry[2:])
            else:
                (nets if section == 'NETS' else special)[entry[1]] = shapes(entry)
            entry = []
    if not components or not nets:
        raise ValueError(f'{path} has no COMPONENTS or NETS')
    return components, nets, special


def shapes(entry):
    """Wire segments, vias and patches of one net as (layer, text) items."""
    items = collections.Counter()
    text = ' '.join(entry)
    for segment in re.split(r'\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b|\bNEW\b', text)[1:]:
        tokens = segment.split()
        layer, position, last = tokens[0], 1, None
        points = []
        while position < len(tokens):
            token = tokens[position]
            if token == '+' and position + 1 < len(tokens) and tokens[position + 1] in ('SHAPE', 'STYLE', 'MASK'):
                position += 3
                continue
            if token in (';', '+'):
                break
            if re.match(r'^-?\d+$', token):
                position += 1
                continue
            if token == '(':
                close = tokens.index(')', position)
                values = tokens[position + 1:close]
                x = last[0] if values[0] == '*' else values[0]
                y = last[1] if values[1] == '*' else values[1]
                last = (x, y)
                points.append(last)
                position = close + 1
            elif token == 'RECT':
                close = tokens.index(')', position)
                items[(layer, f'rect {last} {" ".join(tokens[position + 2:close])}')] += 1
                position = close + 1
            elif token == 'MASK':
                position += 2
            else:
                # A via draws on its cut layer and on both metal layers that it joins.
                for drawn in via_layers(token, layer):
                    items[(drawn, f'via {token} {last}')] += 1
                position += 1
        for first, second in zip(points, points[1:]):
            items[(layer, f'wire {first} {second}')] += 1
    return items


def via_layers(name, layer):
    match = re.match(r'^VIA(\d)(\d)', name, re.I) or re.match(r'^M(\d)$', layer)
    if not match:
        raise ValueError(f'via {name} on {layer} has no known cut layer')
    bottom = int(match.group(1))
    return [f'M{bottom}', f'V{bottom}', f'M{bottom + 1}']


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('start')
    parser.add_argument('changed')
    parser.add_argument('--out')
    args = parser.parse_args()
    start_cells, start_nets, start_special = read(args.start)
    changed_cells, changed_nets, changed_special = read(args.changed)
    if start_cells != changed_cells:
        differ = sorted(set(start_cells.items()) ^ set(changed_cells.items()))
        print(f'def layers: the cells differ ({len(differ)} entries, such as {differ[0][0]}), not a metal-only change')
        return 1

    layers = collections.Counter()
    rerouted = []
    for kind, start, changed in (('net', start_nets, changed_nets), ('special net', start_special, changed_special)):
        for name in sorted(set(start) | set(changed)):
            before, after = start.get(name, collections.Counter()), changed.get(name, collections.Counter())
            if before == after:
                continue
            rerouted.append((kind, name))
            for key in (before - after) + (after - before):
                layers[key[0]] += ((before - after) + (after - before))[key]
    all_layers = collections.Counter()
    for source in (start_nets, start_special, changed_nets, changed_special):
        for items in source.values():
            for layer, _ in items:
                all_layers[layer] += 1
    lines = [f'def layers: {sum(1 for k, _ in rerouted if k == "net")} nets and '
             f'{sum(1 for k, _ in rerouted if k == "special net")} special nets differ between '
             f'{args.start} and {args.changed}']
    for layer in sorted(all_layers, key=lambda l: (l[0], int(re.sub(r'\D', '', l) or 0))):
        lines.append(f'{layer:8} {"changed" if layers[layer] else "unchanged":9} {layers[layer]} shapes')
    lines += [f'rerouted {kind} {name}' for kind, name in rerouted]
    text = '\n'.join(lines) + '\n'
    if args.out:
        with open(args.out, 'w') as out:
            out.write('# Generated by flow/def_layers.py.\n' + text)
    print('\n'.join(lines[:1 + len(all_layers)]))
    return 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f'def layers: {error}')
        sys.exit(1)
