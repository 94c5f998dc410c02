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
    parser.add_argument('--out', required=True)
    parser.add_argument('--scale', type=float, default=3.0, help='pixels per micron')
    args = parser.parse_args()

    sizes = cell_sizes(args.lef_dir)
    placed = components(args.def_path)
    spares = [c for c in placed if c[0].startswith('spare_')]
    if not spares:
        raise SystemExit('spare picture: the layout holds no spare cell')
    x0 = min(c[2] for c in placed)
    y0 = min(c[3] for c in placed)
    x1 = max(c[2] + sizes.get(c[1], (0, 0))[0] for c in placed)
    y1 = max(c[3] + sizes.get(c[1], (0, 0))[1] for c in placed)
    width = int((x1 - x0) * args.scale) + 1
    height = int((y1 - y0) * args.scale) + 1
    image = np.full((height, width, 3), 255, dtype=np.uint8)

    def box(left_um, bottom_um, right_um, top_um):
        left = max(int((left_um - x0) * args.scale), 0)
        right = min(int((right_um - x0) * args.scale), width - 1)
        top = max(int((y1 - top_um) * args.scale), 0)
        bottom = min(int((y1 - bottom_um) * args.scale), height - 1)
        return left, right, top, bottom

    def paint(cell, colour, outline):
        w, h = sizes.get(cell[1], (0, 0))
        left, right, top, bottom = box(cell[2], cell[3], cell[2] + w, cell[3] + h)
        if left >= right or top >= bottom:
            return
        image[top:bottom, left:right] = colour
        if outline:
            image[top, left:right] = COLOURS['edge']
            image[bottom - 1, left:right] = COLOURS['edge']
            image[top:bottom, left] = COLOURS['edge']
            image[top:bottom, right - 1] = COLOURS['edge']

    for cell in placed:
        if cell[1] not in sizes or cell[0].startswith('spare_'):
            continue
        if re.match(r'(FILLER|DECAP|TAPCELL)', cell[1]):
            paint(cell, COLOURS['fill'], False)
        elif cell[1].startswith('fake'):
            paint(cell, COLOURS['macro'], True)
        else:
            paint(cell, COLOURS['cell'], False)

    # Each cluster is ringed 2 um outside the box of its cells, red, with its flops orange.
    clusters = {}
    for cell in spares:
        key = '_'.join(cell[0].split('_')[1:3])
        clusters.setdefault(key, []).append(cell)
    for cells in clusters.values():
        left, right, top, bottom = box(min(c[2] for c in cells) - 2.0, min(c[3] for c in cells) - 2.0,
                                       max(c[2] + sizes[c[1]][0] for c in cells) + 2.0,
                                       max(c[3] + sizes[c[1]][1] for c in cells) + 2.0)
        for t in range(2):
            image[top + t, left:right] = COLOURS['new']
            image[bottom - t, left:right] = COLOURS['new']
            image[top:bottom, left + t] = COLOURS['new']
            image[top:bottom, right - t] = COLOURS['new']
        for cell in cells:
            paint(cell, COLOURS['register'] if cell[1].startswith('SDF') else COLOURS['new'], False)
    write_png(args.out, image)
    print(f'spare picture: {len(spares)} spare cells in {len(clusters)} clusters, {width} x {height} pixels')


if __name__ == '__main__':
    main()
