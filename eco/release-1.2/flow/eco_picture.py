#!/usr/bin/env python3
import argparse
import glob
import re
import struct
import zlib

import numpy as np

COLOURS = {
    'cell': (165, 170, 185),
    'fill': (235, 235, 235),
    'macro': (70, 90, 140),
    'new': (220, 30, 30),
    'register': (240, 150, 0),
    'edge': (60, 60, 60),
}


def cell_sizes(lef_dir):
    sizes = {}
    for path in glob.glob(f'{lef_dir}/*.lef'):
        name = None
        for line in open(path):
            match = re.match(r'MACRO (\S+)', line)
            if match:
                name = match.group(1)
            match = re.match(r'\s+SIZE ([\d.]+) BY ([\d.]+)', line)
            if match and name:
                sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def components(def_path):
    unit = 1000
    found = []
    inside = False
    pattern = re.compile(r'^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)')
    with open(def_path) as f:
        for line in f:
            match = re.match(r'UNITS DISTANCE MICRONS (\d+)', line)
            if match:
                unit = int(match.group(1))
            if line.startswith('COMPONENTS'):
                inside = True
                continue
            if line.startswith('END COMPONENTS'):
                break
            match = pattern.match(line) if inside else None
            if match:
                found.append((match.group(1).replace('\\', ''), match.group(2),
                              int(match.group(3)) / unit, int(match.group(4)) / unit, match.group(5)))
    return found


def write_png(path, image):
    height, width, _ = image.shape
    rows = b''.join(b'\x00' + image[y].tobytes() for y in range(height))

    def chunk(kind, data):
        return struct.pack('>I', len(data)) + kind + data + struct.pack('>I', zlib.crc32(kind + data) & 0xffffffff)

    with open(path, 'wb') as f:
        f.write(b'\x89PNG\r\n\x1a\n')
        f.write(chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)))
        f.write(chunk(b'IDAT', zlib.compress(rows, 9)))
        f.write(chunk(b'IEND', b''))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('def_path')
    parser.add_argument('--lef-dir', required=True)
    parser.add_argument('--start', required=True, help='DEF of the layout before the ECO')
    parser.add_argument('--out', required=True)
    parser.add_argument('--margin', type=float, default=6.0)
    parser.add_argument('--frame', type=float, default=80.0, help='microns from the new cells\' median')
    parser.add_argument('--scale', type=float, default=12.0, help='pixels per micron')
    args = parser.parse_args()

    sizes = cell_sizes(args.lef_dir)
    placed = components(args.def_path)
    before = {c[0] for c in components(args.start)}
    new = {c[0] for c in placed if c[0] not in before and not re.match(r'(FILLER|DECAP)', c[1])}
    marked = [c for c in placed if c[0] in new]
    if not marked:
        raise SystemExit('eco picture: the layout holds no cell that its start lacks')
    # The picture frames the new cells around their median; any far from it is named instead.
    middle_x = sorted(c[2] for c in marked)[len(marked) // 2]
    middle_y = sorted(c[3] for c in marked)[len(marked) // 2]
    far = [c for c in marked if abs(c[2] - middle_x) + abs(c[3] - middle_y) > args.frame]
    marked = [c for c in marked if c not in far]
    for cell in far:
        print(f'eco picture: {cell[0]} ({cell[1]}) at x {cell[2]:.1f}, y {cell[3]:.1f} um lies outside the frame')
    x0 = min(c[2] for c in marked) - args.margin
    y0 = min(c[3] for c in marked) - args.margin
    x1 = max(c[2] + sizes[c[1]][0] for c in marked) + args.margin
    y1 = max(c[3] + sizes[c[1]][1] for c in marked) + args.margin
    width = int((x1 - x0) * args.scale) + 1
    height = int((y1 - y0) * args.scale) + 1
    image = np.full((height, width, 3), 255, dtype=np.uint8)

    def paint(cell, colour, outline):
        w, h = sizes.get(cell[1], (0, 0))
        left = int((cell[2] - x0) * args.scale)
        right = int((cell[2] + w - x0) * args.scale)
        top = int((y1 - cell[3] - h) * args.scale)
        bottom = int((y1 - cell[3]) * args.scale)
        left, right = max(left, 0), min(right, width - 1)
        top, bottom = max(top, 0), min(bottom, height - 1)
        if left >= right or top >= bottom:
            return
        image[top:bottom, left:right] = colour
        if outline:
            image[top, left:right] = COLOURS['edge']
            image[bottom - 1, left:right] = COLOURS['edge']
            image[top:bottom, left] = COLOURS['edge']
            image[top:bottom, right - 1] = COLOURS['edge']

    for cell in placed:
        if cell[0] in new:
            continue
        if cell[1] not in sizes:
            continue
        if re.match(r'(FILLER|DECAP)', cell[1]):
            paint(cell, COLOURS['fill'], False)
        elif cell[1].startswith('fake'):
            paint(cell, COLOURS['macro'], True)
        else:
            paint(cell, COLOURS['cell'], False)

    # Each new cell is drawn in full and ringed 1 um out, since most are a few sites wide.
    for cell in marked:
        colour = COLOURS['register'] if cell[1].startswith('SDF') else COLOURS['new']
        w, h = sizes[cell[1]]
        left = max(int((cell[2] - 1.0 - x0) * args.scale), 0)
        right = min(int((cell[2] + w + 1.0 - x0) * args.scale), width - 1)
        top = max(int((y1 - cell[3] - h - 1.0) * args.scale), 0)
        bottom = min(int((y1 - cell[3] + 1.0) * args.scale), height - 1)
        for t in range(3):
            image[top + t, left:right] = colour
            image[bottom - t, left:right] = colour
            image[top:bottom, left + t] = colour
            image[top:bottom, right - t] = colour
        paint(cell, colour, True)
    write_png(args.out, image)
    print(f'eco picture: {len(marked)} of {len(marked) + len(far)} new cells in x {x0:.1f} to {x1:.1f} um, y {y0:.1f} to {y1:.1f} um')


if __name__ == '__main__':
    main()
