#!/usr/bin/env python3
# IR drop by macro and by layer

import argparse
import csv
import os
import re
import sys
from collections import defaultdict

# Strap widths and cuts per via array of the grid (um)
# The trace needs each segment's resistance, which the current file does not give. Wire segments take the
# width of the layer's straps (M4 is the macros' own supply bars) and via segments the cuts of the layer's
# arrays, as doc/grid_table.rst lists them, so these must follow flow/grid.tcl.
STRAP_WIDTH = {'M1': 0.018, 'M2': 0.018, 'M3': 0.018, 'M4': 0.096, 'M5': 0.12, 'M6': 0.288, 'M7': 0.544,
               'M8': 1.6, 'M9': 1.6}
ARRAY_CUTS = {'V1': 1, 'V2': 3, 'V3': 2, 'V4': 2, 'V5': 2, 'V6': 21, 'V7': 147, 'V8': 196}


def read_nodes(path, supply, ground):
    nodes = []
    with open(path) as handle:
        for row in csv.DictReader(handle):
            volts = float(row['Voltage'])
            drop = volts if ground else supply - volts
            nodes.append((row['Instance'], float(row['X location']), float(row['Y location']), drop * 1e3))
    return nodes


def report_nodes(net, nodes, radius, scale, supply):
    macros = [node for node in nodes if node[0].endswith('u_macro')]
    cells = [node for node in nodes if 'u_macro' not in node[0]]
    worst = max(nodes, key=lambda node: node[3])
    worst_cell = max(cells, key=lambda node: node[3])
    print(f'{net}: worst {worst[3]:.2f} mV at {worst[0]} ({worst[1]:.1f}, {worst[2]:.1f})')
    print(f'{net}: scaled to {scale:g} times the power, {worst[3] * scale:.2f} mV '
          f'({100 * worst[3] * scale / 1000 / supply:.2f}% of {supply} V)')
    print(f'{net}: worst cell {worst_cell[3]:.2f} mV at {worst_cell[0]} ({worst_cell[1]:.1f}, {worst_cell[2]:.1f}), '
          f'mean cell {sum(node[3] for node in cells) / len(cells):.2f} mV')

    # Compare each macro's supply node with the cells around it
    # The cells give the grid's drop there (their 90th percentile, since a few cells sit on short rails),
    # and the rest is the drop in the macro's own connection to the grid.
    print(f'{"macro":24s} {"node mV":>8s} {"cells mV":>9s} {"own mV":>7s}')
    for name, x, y, drop in sorted(macros, key=lambda node: -node[3]):
        near = sorted(node[3] for node in cells if abs(node[1] - x) < radius and abs(node[2] - y) < radius)
        around = near[int(0.9 * (len(near) - 1))] if near else float('nan')
        print(f'{name:24s} {drop:8.2f} {around:9.2f} {drop - around:7.2f}')


def report_segments(net, path):
    # Sum the current of each layer and each via level
    count = defaultdict(int)
    peak = defaultdict(float)
    with open(path) as handle:
        reader = csv.reader(handle)
        next(reader)
        for layer0, _, _, layer1, _, _, current in reader:
            key = layer0 if layer0 == layer1 else f'{layer0}-{layer1}'
            value = float(current)
            if value > 0:
                count[key] += 1
            peak[key] = max(peak[key], value)
    print(f'{net}: {"segment":8s} {"carrying":>9s} {"peak mA":>8s}')
    for key in sorted(peak, key=lambda name: (name.split('-')[0], len(name))):
        print(f'{net}: {key:8s} {count[key]:9d} {peak[key] * 1e3:8.3f}')


def read_settings(run, net):
    # Take the layer resistances and feed boxes that sign-off used
    with open(os.path.join(run, 'ir', f'{net}.tcl')) as handle:
        text = handle.read()
    values = re.findall(r'"([^"]+)"', re.search(r'::so::ohms \[list (.*?)\]\n', text).group(1))
    ohms = {layer: float(value) for layer, value in zip(values[::2], values[1::2])}
    sources = re.search(r'::so::sources \[list (.*)\]\n', text).group(1)
    feeds = [(layer, [int(value) / 1000 for value in box.split('" "')])
             for layer, box in re.findall(r'\[list "(\w+)" \[list "([^\]]+)"\]\]', sources)]
    return ohms, feeds


def report_trace(net, run, nodes):
    # Climb from the worst node to a feed point
    # The segment currents carry no sign, so the path follows the largest current at each node, never
    # going down a layer, and backs up where it ends without reaching a feed. Each segment adds its
    # current times a resistance from the layer's sheet resistance and STRAP_WIDTH or ARRAY_CUTS. The sum
    # therefore only approximates the solver's drop, and both are printed.
    ohms, feeds = read_settings(run, net)
    worst = max(nodes, key=lambda node: node[3])
    level = lambda layer: int(layer[1:])
    index = {}
    keys = []
    neighbours = defaultdict(list)

    def node(layer, x, y):
        key = (layer, float(x), float(y))
        if key not in index:
            index[key] = len(keys)
            keys.append(key)
        return index[key]

    with open(os.path.join(run, 'ir', f'{net}.current.csv')) as handle:
        reader = csv.reader(handle)
        next(reader)
        for layer0, x0, y0, layer1, x1, y1, current in reader:
            first = node(layer0, x0, y0)
            second = node(layer1, x1, y1)
            neighbours[first].append((float(current), second))
            neighbours[second].append((float(current), first))

    def is_feed(key):
        layer, x, y = key
        return any(layer == feed_layer and box[0] - 1e-3 <= x <= box[2] + 1e-3 and box[1] - 1e-3 <= y <= box[3] + 1e-3
                   for feed_layer, box in feeds)

    name, x, y, drop = worst
    start = min(range(len(keys)), key=lambda i: (abs(keys[i][1] - x) + abs(keys[i][2] - y), level(keys[i][0])))
    path = [start]
    seen = {start}
    stack = [iter(sorted(neighbours[start], reverse=True))]
    while stack and not is_feed(keys[path[-1]]):
        here = keys[path[-1]]
        for current, other in stack[-1]:
            if other not in seen and level(keys[other][0]) >= level(here[0]):
                seen.add(other)
                path.append(other)
                stack.append(iter(sorted(neighbours[other], reverse=True)))
                break
        else:
            stack.pop()
            path.pop()
    if not path:
        print(f'{net}: no path from {name} to a feed point')
        return

    shares = defaultdict(float)
    for first, second in zip(path, path[1:]):
        (layer0, x0, y0), (layer1, x1, y1) = keys[first], keys[second]
        current = max(value for value, other in neighbours[first] if other == second)
        if layer0 == layer1:
            segment = layer0
            resistance = ohms[layer0] * (abs(x1 - x0) + abs(y1 - y0)) / STRAP_WIDTH[layer0]
        else:
            segment = f'V{min(level(layer0), level(layer1))}'
            resistance = ohms[segment] / ARRAY_CUTS[segment]
        shares[segment] += current * resistance * 1e3
    traced = sum(shares.values())
    end = keys[path[-1]]
    print(f'{net}: path from {name} ({x:.1f}, {y:.1f}) to the feed at ({end[1]:.1f}, {end[2]:.1f}), '
          f'{len(path)} nodes, {traced:.2f} mV traced against {drop:.2f} mV solved')
    print(f'{net}: {"segment":8s} {"mV":>6s} {"share":>6s}')
    for segment in sorted(shares, key=lambda key: (level(key), key[0] == 'M')):
        print(f'{net}: {segment:8s} {shares[segment]:6.2f} {100 * shares[segment] / traced:5.1f}%')

    # Read the solved drop of the cells along the path
    # The cells nearest a path node show the grid's level there, so these levels split the solved drop into
    # the parts above and below each node. Over a macro the nearest cells can be several um away.
    top_layer = max(level(keys[i][0]) for i in path)
    below_top = [i for i in path if level(keys[i][0]) < top_layer]
    marks = [('path reaches M8', next(i for i in path if level(keys[i][0]) >= top_layer - 1)),
             ('path reaches M9', next(i for i in path if level(keys[i][0]) >= top_layer)),
             ('feed', path[-1])]
    print(f'{net}: {"point":16s} {"x":>7s} {"y":>7s} {"cells mV":>9s} {"within um":>10s}')
    print(f'{net}: {"worst node":16s} {x:7.1f} {y:7.1f} {drop:9.2f} {0:10d}')
    cells = [node for node in nodes if 'u_macro' not in node[0]]
    for label, i in marks:
        _, px, py = keys[i]
        for radius in (2, 4, 8, 16, 32):
            near = sorted(node[3] for node in cells if abs(node[1] - px) < radius and abs(node[2] - py) < radius)
            if len(near) >= 5:
                break
        print(f'{net}: {label:16s} {px:7.1f} {py:7.1f} {near[len(near) // 2]:9.2f} {radius:10d}')

def main():
    parser = argparse.ArgumentParser(description='Summarize the static drop of a sign-off run by macro and layer.')
    parser.add_argument('run', help='output folder of a sign-off run that holds ir/')
    parser.add_argument('--supply', type=float, default=0.7)
    parser.add_argument('--radius', type=float, default=25.0, help='um around a macro node for its neighbours')
    parser.add_argument('--segments', action='store_true', help='also read the current of every segment')
    parser.add_argument('--trace', action='store_true', help='also share the worst drop out by layer')
    parser.add_argument('--scale', type=float, default=1.25, help='power factor for the scaled worst drop')
    args = parser.parse_args()

    for net, ground in (('VDD', False), ('VSS', True)):
        voltages = os.path.join(args.run, 'ir', f'{net}.voltage.csv')
        if not os.path.exists(voltages):
            sys.exit(f'ir_report: {voltages} is missing')
        print(f'ir_report: reading {voltages}', file=sys.stderr)
        nodes = read_nodes(voltages, args.supply, ground)
        report_nodes(net, nodes, args.radius, args.scale, args.supply)
        if args.segments:
            print(f'ir_report: reading the {net} segments', file=sys.stderr)
            report_segments(net, os.path.join(args.run, 'ir', f'{net}.current.csv'))
        if args.trace:
            print(f'ir_report: tracing the worst {net} node to its feed', file=sys.stderr)
            report_trace(net, args.run, nodes)
        print()


if __name__ == '__main__':
    main()
