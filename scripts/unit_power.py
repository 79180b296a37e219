#!/usr/bin/env python3
# Cells and power by unit

import argparse
import collections
import csv
import os
import re
import sys
import tomllib

# Units of the plan's size budget
# Checked in order against an instance's or a net's hierarchical name.
UNITS = [
    (r'u_search\.(u_array\.|quadrant_cost|block_cost)', 'column array'),
    (r'u_search\.lane\[', 'argmin trees'),
    (r'u_search\.(u_lv1_window\.|lv1_window|tap)', 'LV1 window and taps'),
    (r'u_search\.(feed|current_buffer)', 'feed and current-block delay lines'),
    (r'u_search\.', 'search control and bit writers'),
    (r'u_subpel\.', 'sub-pel unit'),
    (r'u_front\.u_binarizer\.', 'binarizer'),
    (r'u_front\.u_intra\.', 'intra-cost unit'),
    (r'u_front\.u_pixel_store\.', 'pixel store'),
    (r'u_front\.', 'parser and sequencer'),
    (r'u_result\.', 'result and mode hint'),
    (r'u_bist\.', 'memory BIST'),
    (r'u_(ring_node|ring_cdc|regs|main_reset|ring_reset)\.', 'ring, crossing and registers'),
    (r'u_(pixel_\d_\d|lv3_\d|lv2_\d|current)\.', 'memory wrappers'),
]

# Cells that the flow adds, by the name prefixes of OpenROAD's commands and of the flow's own scripts
ADDED = [
    (r'(clkbuf|clkload|macro_clock_buffer)', 'clock tree'),
    (r'hold', 'hold buffers'),
    (r'(load_slew|wire|rebuffer|split|clone|delaybuf)', 'repair buffers'),
    (r'(scan_en|test_mode|scan_out)_', 'scan and test enable trees'),
    (r'(input|output)\d', 'port buffers'),
]

OUTPUT_PINS = {'Y', 'QN', 'GCLK', 'H', 'L', 'rd_out', 'rdata_out'}
SKIPPED_PINS = {'SI', 'SE', 'CLK', 'clk', 'rclk', 'wclk'}
REGISTER = re.compile(r'(DFF|SDF|DHL|DLL)')
ADDED_NAMES = {group for _, group in ADDED}
MACRO_NAME = re.compile(r'\.u_macro$')
STATEMENT = re.compile(r'^\s*([A-Za-z0-9_]+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$', re.S)
CONNECTION = re.compile(r'\.(\w+)\(\s*([^()]*?)\s*\)')


def plain(name):
    return name[1:] if name.startswith('\\') else name


def unit_of(name):
    for pattern, unit in UNITS:
        if re.match(pattern, name):
            return unit
    return None


def added_group(name):
    if '$' in name or '.' in name:
        return None
    for pattern, group in ADDED:
        if re.match(pattern, name):
            return group
    return None


def read_netlist(path):
    # Split the netlist into instances with their pin connections
    instances = {}
    with open(path) as handle:
        text = handle.read()
    for statement in text.split(';'):
        statement = statement.strip()
        if not statement or statement.split(None, 1)[0] in ('module', 'endmodule', 'wire', 'input', 'output',
                                                             'inout', 'assign'):
            continue
        match = STATEMENT.match(statement)
        if not match:
            continue
        cell, name, body = match.groups()
        pins = {pin: plain(net) for pin, net in CONNECTION.findall(body) if net}
        instances[plain(name)] = (cell, pins)
    return instances


def label_cells(instances):
    # Name each cell's unit, flow group or macro
    # Synthesis keeps hierarchical names on some registers and nets only, and names a unit's output
    # registers after the top module's nets. Such a register takes the unit that drives most of its
    # inputs, and other logic the unit that most of its loads belong to (else its drivers), so that logic
    # counts with the registers that it feeds. Scan and clock pins do not vote, because scan chains and
    # clock gates cross units.
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name
            elif pin not in SKIPPED_PINS:
                loads[net].append(name)

    labels = {}
    open_cells = []
    for name, (cell, pins) in instances.items():
        if MACRO_NAME.search(name):
            labels[name] = name[:-len('.u_macro')]
            continue
        unit = added_group(name) or unit_of(name)
        if unit is None:
            outputs = [net for pin, net in pins.items() if pin in OUTPUT_PINS]
            unit = next((unit_of(net) for net in outputs if unit_of(net)), None)
        if unit:
            labels[name] = unit
        else:
            open_cells.append(name)

    # Look through the buffers that the flow added
    def source(net):
        for _ in range(20):
            name = drivers.get(net)
            if name is None or labels.get(name) not in ADDED_NAMES or 'A' not in instances[name][1]:
                return name
            net = instances[name][1]['A']
        return None

    def sinks(net, depth=0):
        for name in loads[net]:
            if labels.get(name) in ADDED_NAMES and depth < 20:
                outputs = [other for pin, other in instances[name][1].items() if pin in OUTPUT_PINS]
                for output in outputs:
                    yield from sinks(output, depth + 1)
            else:
                yield name

    unit_names = {unit for _, unit in UNITS}
    passes = 0
    changed = True
    while changed and open_cells:
        changed = False
        passes += 1
        for direction in ('loads', 'drivers'):
            moved = True
            while moved:
                moved = False
                waiting = []
                for name in open_cells:
                    cell, pins = instances[name]
                    votes = collections.Counter()
                    for pin, net in pins.items():
                        if direction == 'loads' and pin in OUTPUT_PINS and not REGISTER.match(cell):
                            votes.update(labels[other] for other in sinks(net) if labels.get(other) in unit_names)
                        elif direction == 'drivers' and pin not in OUTPUT_PINS | SKIPPED_PINS:
                            other = source(net)
                            if labels.get(other) in unit_names:
                                votes[labels[other]] += 1
                    if votes:
                        labels[name] = votes.most_common(1)[0][0]
                        moved = changed = True
                    else:
                        waiting.append(name)
                open_cells = waiting
        print(f'unit_power: pass {passes}, {len(open_cells)} cells without a unit', file=sys.stderr)
    for name in open_cells:
        labels[name] = 'top module'
    return labels


def read_power(path):
    power = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter='\t'):
            power[plain(row['instance'])] = (row['cell'], float(row['total_w']))
    return power


def main():
    parser = argparse.ArgumentParser(description='Count cells and sum the sign-off power by unit and macro.')
    parser.add_argument('run', help='output folder of a sign-off run that holds layout/final.v and power/')
    parser.add_argument('--limits', default='signoff/barite_me.limits.toml',
                        help='file whose [power] macro_mw the sign-off added to each macro')
    parser.add_argument('--rst', help='also write the tables as reStructuredText to this file')
    parser.add_argument('--name', default='', help='run name for the generated file')
    args = parser.parse_args()

    netlist = os.path.join(args.run, 'layout', 'final.v')
    instances_tsv = os.path.join(args.run, 'power', 'instances.tsv')
    for path in (netlist, instances_tsv, args.limits):
        if not os.path.exists(path):
            sys.exit(f'unit_power: {path} is missing')

    print(f'unit_power: reading {netlist}', file=sys.stderr)
    instances = read_netlist(netlist)
    print(f'unit_power: {len(instances)} instances', file=sys.stderr)
    labels = label_cells(instances)
    print(f'unit_power: reading {instances_tsv}', file=sys.stderr)
    power = read_power(instances_tsv)
    with open(args.limits, 'rb') as handle:
        macro_mw = tomllib.load(handle).get('power', {}).get('macro_mw', {})

    # Sum cells and power by label
    # The sign-off adds power.macro_mw to each macro's total, which its instance table leaves out.
    cells = collections.Counter()
    milliwatts = collections.defaultdict(float)
    macros = {}
    missing = 0
    for name, (cell, _) in instances.items():
        label = labels[name]
        if name not in power:
            missing += 1
            continue
        milliwatts[label] += power[name][1] * 1e3
        if MACRO_NAME.search(name):
            macros[label] = cell
            milliwatts[label] += macro_mw.get(cell, 0.0)
        else:
            cells[label] += 1
    if missing:
        print(f'unit_power: {missing} netlist instances have no power', file=sys.stderr)

    unit_names = [unit for _, unit in UNITS] + ['top module']
    group_names = [group for _, group in ADDED]
    total_cells = sum(cells.values())
    total_mw = sum(milliwatts.values())
    rows = []
    for label in unit_names + group_names:
        rows.append((label, cells[label], milliwatts[label]))
    macro_rows = [(label, macros[label], milliwatts[label]) for label in sorted(macros)]

    print(f'{"unit or group":34s} {"cells":>7s} {"mW":>7s}')
    for label, count, value in rows:
        print(f'{label:34s} {count:7d} {value:7.2f}')
    for label, cell, value in macro_rows:
        print(f'{label + " (" + cell + ")":34s} {"":7s} {value:7.2f}')
    print(f'{"all":34s} {total_cells:7d} {total_mw:7.2f}')

    if args.rst:
        write_rst(args, rows, macro_rows, total_cells, total_mw)
        print(f'unit_power: wrote {args.rst}', file=sys.stderr)


def write_rst(args, rows, macro_rows, total_cells, total_mw):
    source = f'run {args.name}' if args.name else args.run
    lines = [f'.. Generated by scripts/unit_power.py from {source}. Do not edit.', '']
    lines += [f'The cells of the final netlist of {source} and their power at the workload, by unit and by',
              'the groups of cells that the flow adds, then the power of each macro. A macro counts its',
              "Liberty power and the specification's estimate, which sign-off adds.", '']

    def table(header, body, footer):
        widths = [max(len(line[column]) for line in [header] + body + [footer]) for column in range(len(header))]
        rule = '  '.join('=' * width for width in widths)
        text = lambda line: '  '.join(cell.ljust(width) if column == 0 else cell.rjust(width)
                                      for column, (cell, width) in enumerate(zip(line, widths))).rstrip()
        return [rule, text(header), rule] + [text(line) for line in body] + [text(footer), rule, '']

    body = [[label, f'{count:,d}', f'{value:.2f}'] for label, count, value in rows]
    lines += table(['unit or group', 'cells', 'mW'], body, ['all cells', f'{total_cells:,d}',
                                                            f'{sum(row[2] for row in rows):.2f}'])
    body = [[f'``{label}`` ({cell})', f'{value:.2f}'] for label, cell, value in macro_rows]
    lines += table(['macro', 'mW'], body, ['all macros', f'{sum(row[2] for row in macro_rows):.2f}'])
    lines += [f'The block draws {total_mw:.2f} mW in all.', '']
    with open(args.rst, 'w') as handle:
        handle.write('\n'.join(lines))

if __name__ == '__main__':
    main()
