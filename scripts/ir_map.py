#!/usr/bin/env python3
# IR-drop map from the sign-off voltages

import argparse
import csv
import os
import re
import struct
import sys
import zlib


def read_voltages(path, layer):
    # Take the node voltages of one layer, in um and volts
    points = []
    with open(path) as handle:
        reader = csv.DictReader(handle)
        names = {name.lower(): name for name in reader.fieldnames or []}
        x_key = next((names[n] for n in names if n in ('x', 'x_um', 'x location')), None)
        y_key = next((names[n] for n in names if n in ('y', 'y_um', 'y location')), None)
        v_key = next((names[n] for n in names if n.startswith('volt') or n in ('v', 'v_v')), None)
        l_key = next((names[n] for n in names if n == 'layer'), None)
        if not (x_key and y_key and v_key):
            sys.exit(f'ir_map: {path} has no x, y and voltage columns ({reader.fieldnames})')
        for row in reader:
            if layer and l_key and row[l_key] != layer:
                continue
            points.append((float(row[x_key]), float(row[y_key]), float(row[v_key])))
    if not points:
        sys.exit(f'ir_map: no voltages read from {path}')
    return points


def read_feeds(run, net):
    # Take the feed boxes of the net from the sign-off's own script, in um
    path = os.path.join(run, 'ir', f'{net}.tcl')
    if not os.path.exists(path):
        return []
    with open(path) as handle:
        match = re.search(r'::so::sources \[list (.*)\]\n', handle.read())
    if not match:
        return []
    return [[int(value) / 1000 for value in box.split('" "')]
            for box in re.findall(r'\[list "\w+" \[list "([^\]]+)"\]\]', match.group(1))]


def colour(fraction):
    # Blue for no drop through green and yellow to red at the worst drop
    stops = [(0.0, (40, 60, 200)), (0.33, (40, 180, 90)), (0.66, (230, 210, 40)), (1.0, (210, 40, 30))]
    for (f0, c0), (f1, c1) in zip(stops, stops[1:]):
        if fraction <= f1:
            t = (fraction - f0) / (f1 - f0) if f1 > f0 else 0.0
            return tuple(int(a + (b - a) * t) for a, b in zip(c0, c1))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    raw = b''.join(b'\x00' + bytes(v for p in row for v in p) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack('>I', len(data)) + body + struct.pack('>I', zlib.crc32(body) & 0xffffffff)

    with open(path, 'wb') as handle:
        handle.write(b'\x89PNG\r\n\x1a\n')
        handle.write(chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b'IDAT', zlib.compress(raw, 9)))
        handle.write(chunk(b'IEND', b''))


def main():
    parser = argparse.ArgumentParser(description='Draw the worst drop per tile of one supply net.')
    parser.add_argument('voltages', help='ir/NET.voltage.csv of a sign-off run, or the run folder with --net')
    parser.add_argument('output')
    parser.add_argument('--net', default='', help='net whose map is drawn from the run folder given')
    parser.add_argument('--supply', type=float, default=0.7)
    parser.add_argument('--layer', default='')
    parser.add_argument('--ground', action='store_true', help='the net is a ground, whose drop is its rise')
    parser.add_argument('--scale', type=float, default=3.0, help='pixels per um')
    parser.add_argument('--tile', type=float, default=2.0, help='tile side in um')
    parser.add_argument('--full-scale', type=float, default=0.0,
                        help='drop in mV drawn red, so that maps of several runs compare (default: the worst drop)')
    args = parser.parse_args()

    # Take a run folder as its ir/NET.voltage.csv
    # A ground net's drop is its rise, and the net's feed points are drawn as black squares.
    feeds = []
    if os.path.isdir(args.voltages):
        if not args.net:
            sys.exit('ir_map: a run folder needs --net')
        run = args.voltages
        args.voltages = os.path.join(run, 'ir', f'{args.net}.voltage.csv')
        args.ground = args.ground or args.net == 'VSS'
        feeds = read_feeds(run, args.net)
    print(f'ir_map: reading {args.voltages}', file=sys.stderr)

    points = read_voltages(args.voltages, args.layer)
    drops = [(x, y, v if args.ground else args.supply - v) for x, y, v in points]
    width_um = max(x for x, _, _ in drops)
    height_um = max(y for _, y, _ in drops)
    worst = max(d for _, _, d in drops) or 1e-12
    scale = args.full_scale / 1000 if args.full_scale > 0 else worst

    # Keep the worst drop of each tile
    # Tiles span several rows, so every tile over standard cells holds nodes. Tiles without any, over
    # macros and the die margin, stay white.
    columns = int(width_um / args.tile) + 1
    rows = int(height_um / args.tile) + 1
    tiles = [[None] * columns for _ in range(rows)]
    for x, y, d in drops:
        column = int(x / args.tile)
        row = rows - 1 - int(y / args.tile)
        if tiles[row][column] is None or d > tiles[row][column]:
            tiles[row][column] = d
    side = max(1, int(round(args.tile * args.scale)))
    width = columns * side
    height = rows * side
    pixels = []
    for tile_row in tiles:
        line = []
        for d in tile_row:
            line.extend([(255, 255, 255) if d is None else colour(min(1.0, max(0.0, d) / scale))] * side)
        pixels.extend([line] * side)
    for x0, y0, x1, y1 in feeds:
        left = int(x0 * side / args.tile)
        right = max(left + 1, int(x1 * side / args.tile))
        top = height - 1 - int(y1 * side / args.tile)
        bottom = max(top + 1, height - 1 - int(y0 * side / args.tile))
        for row in range(max(0, top), min(height, bottom)):
            pixels[row] = pixels[row][:max(0, left)] + [(0, 0, 0)] * (min(width, right) - max(0, left)) + \
                pixels[row][min(width, right):]
    write_png(args.output, width, height, pixels)
    if feeds:
        print(f'ir_map: {len(feeds)} feed points drawn', file=sys.stderr)
    print(f'ir_map: {len(drops)} nodes, worst drop {worst * 1000:.2f} mV '
          f'({100 * worst / args.supply:.2f}% of {args.supply} V), red at {scale * 1000:.1f} mV, '
          f'{width} x {height} pixels, {args.output}')


if __name__ == '__main__':
    main()
