#!/usr/bin/env python3
"""Picture of a metal-only change: the taken spares and the rerouted nets' wires over the placement.

    eco2_picture.py ECO.def --lef-dir DIR --layers LAYERS.txt --binding BINDING.csv --out PNG
"""
import argparse
import csv
import os
import re
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spare_picture import COLOURS, cell_sizes, components, write_png  # noqa: E402

NEW_WIRE = (220, 30, 30)
OLD_WIRE = (30, 120, 220)
TAKEN = (240, 150, 0)


def wires(def_path, names):
    """Wire segments {net: [(x0, y0, x1, y1)]} in microns, for the named nets."""
    found, unit, inside, entry = {}, 1000, False, []
    with open(def_path) as stream:
        for line in stream:
            match = re.match(r'UNITS DISTANCE MICRONS (\d+)', line)
            if match:
                unit = int(match.group(1))
            if line.startswith('NETS'):
                inside = True
                continue
            if line.startswith('END NETS'):
                break
            if not inside:
                continue
            entry.append(line)
            if not line.rstrip().endswith(';'):
                continue
            text = ' '.join(entry)
            entry = []
            name = text.split()[1]
            if name not in names:
                continue
            segments = []
            for part in re.split(r'\+ ROUTED|\bNEW\b', text)[1:]:
                points, last = [], None
                for x, y in re.findall(r'\( (\S+) (\S+)(?: \S+)? \)', part.split('RECT')[0]):
                    x = last[0] if x == '*' else int(x) / unit
                    y = last[1] if y == '*' else int(y) / unit
                    last = (x, y)
                    points.append(last)
                segments += [(a[0], a[1], b[0], b[1]) for a, b in zip(points, points[1:])]
            found[name] = segments
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('def_path')
    parser.add_argument('--lef-dir', required=True)
    parser.add_argument('--layers', required=True, help='def_layers.py output, with the rerouted nets')
    parser.add_argument('--binding', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--margin', type=float, default=8.0)
    parser.add_argument('--scale', type=float, default=6.0, help='pixels per micron')
    args = parser.parse_args()

    sizes = cell_sizes(args.lef_dir)
    placed = components(args.def_path)
    with open(args.binding) as stream:
        taken = {row['spare'] for row in csv.DictReader(l for l in stream if not l.startswith('#'))}
    rerouted = {line.split()[2] for line in open(args.layers) if line.startswith('rerouted net ')}
    if not taken or not rerouted:
        print('eco2 picture: no taken spare or no rerouted net')
        return 1
    drawn = wires(args.def_path, rerouted)
    marked = [c for c in placed if c[0] in taken]
    if len(marked) != len(taken):
        print('eco2 picture: taken spares missing from the DEF')
        return 1
    xs = [c[2] for c in marked] + [p for segs in drawn.values() for seg in segs for p in (seg[0], seg[2])]
    ys = [c[3] for c in marked] + [p for segs in drawn.values() for seg in segs for p in (seg[1], seg[3])]
    x0, x1 = min(xs) - args.margin, max(xs) + args.margin
    y0, y1 = min(ys) - args.margin, max(ys) + args.margin
    width, height = int((x1 - x0) * args.scale) + 1, int((y1 - y0) * args.scale) + 1
    image = np.full((height, width, 3), 255, dtype=np.uint8)

    def box(left, bottom, right, top, colour):
        a, b = max(int((left - x0) * args.scale), 0), min(int((right - x0) * args.scale), width - 1)
        c, d = max(int((y1 - top) * args.scale), 0), min(int((y1 - bottom) * args.scale), height - 1)
        if a < b and c < d:
            image[c:d, a:b] = colour

    for cell in placed:
        if cell[1] not in sizes:
            continue
        w, h = sizes[cell[1]]
        colour = COLOURS['fill'] if re.match(r'(FILLER|DECAP|TAPCELL)', cell[1]) else \
            COLOURS['macro'] if cell[1].startswith('fake') else COLOURS['cell']
        box(cell[2], cell[3], cell[2] + w, cell[3] + h, colour)
    for net, segments in drawn.items():
        colour = NEW_WIRE if net.startswith('eco2_') else OLD_WIRE
        for ax, ay, bx, by in segments:
            half = 0.6 / args.scale * 2
            box(min(ax, bx) - half, min(ay, by) - half, max(ax, bx) + half, max(ay, by) + half, colour)
    for cell in marked:
        w, h = sizes[cell[1]]
        box(cell[2] - 1.5, cell[3] - 1.5, cell[2] + w + 1.5, cell[3] + h + 1.5, COLOURS['edge'])
        box(cell[2] - 1.0, cell[3] - 1.0, cell[2] + w + 1.0, cell[3] + h + 1.0, TAKEN)
    write_png(args.out, image)
    print(f'eco2 picture: {len(marked)} taken spares and {len(drawn)} rerouted nets in x {x0:.1f} to {x1:.1f} um, '
          f'y {y0:.1f} to {y1:.1f} um, written to {args.out}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
