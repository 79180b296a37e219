#!/usr/bin/env python3
# Liberty models against sign-off timing

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from liberty_models import parse_cells, read_text  # noqa: E402

CORNERS = [('slow', 'SS'), ('typical', 'TT'), ('fast', 'FF')]
GROUPS = ['pix_', 'res_', 'ring_in_', 'ring_out_', 'scan_']
CHECKS = ['input setup', 'input hold', 'output setup', 'output hold']


def fail(message):
    sys.exit('views_compare: FAIL ' + message)


def numbers(text):
    return [float(value) for value in re.findall(r'[-+0-9.eE]+', text)]


def interpolate(axis, values, load):
    # Interpolate linearly, and extend the end segments beyond the table
    if len(axis) == 1:
        return values[0]
    index = 1
    while index < len(axis) - 1 and axis[index] < load:
        index += 1
    low, high = axis[index - 1], axis[index]
    return values[index - 1] + (values[index] - values[index - 1]) * (load - low) / (high - low)


def walk(group, kind):
    for child in group.children:
        if child.kind == kind:
            yield child
        yield from walk(child, kind)


def read_model(path):
    # Return the input checks and the clock-to-output tables of every pin, in ps
    cells = [cell for cell in parse_cells(read_text(path)) if cell.name == 'barite_me']
    if len(cells) != 1:
        fail('%s holds no cell barite_me' % path)
    checks = {}
    outputs = {}
    for pin in walk(cells[0], 'pin'):
        for timing in pin.child_groups('timing'):
            kind = timing.attributes.get('timing_type', '')
            clock = timing.attributes.get('related_pin', '')
            if kind in ('setup_rising', 'hold_rising'):
                values = [max(numbers(table.attributes['values'])) for table in timing.children
                          if table.kind in ('rise_constraint', 'fall_constraint')]
                if values:
                    checks[(pin.name, clock, kind.split('_')[0])] = max(values)
            elif kind == 'rising_edge':
                tables = []
                for table in timing.children:
                    if table.kind in ('cell_rise', 'cell_fall'):
                        tables.append((numbers(table.attributes['index_1']), numbers(table.attributes['values'])))
                outputs[(pin.name, clock)] = tables
    return checks, outputs


def read_constraints(path):
    # Return clocks (period, uncertainty), port delays and loads as the timer wrote them, in ps
    clocks = {}
    delays = {}
    loads = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r'create_clock -name (\S+) -period ([0-9.]+) \[get_ports \{(\S+)\}\]', line)
            if match:
                clocks[match.group(1)] = {'period': float(match.group(2)), 'port': match.group(3)}
                continue
            match = re.match(r'set_clock_uncertainty -(setup|hold) ([0-9.]+) (\S+)', line)
            if match:
                clocks.setdefault(match.group(3), {})[match.group(1)] = float(match.group(2))
                continue
            match = re.match(r'set_(input|output)_delay (-?[0-9.]+) -clock \[get_clocks \{(\S+)\}\] -(min|max)'
                             r'.*?(?:-reference_pin \[get_pins \{(\S+)\}\] )?\[get_ports \{(\S+)\}\]', line)
            if match:
                direction, value, clock, side, reference, port = match.groups()
                entry = delays.setdefault(port, {'direction': direction, 'clock': clock, 'reference': reference})
                entry[side] = float(value)
                continue
            match = re.match(r'set_load -pin_load ([0-9.]+) \[get_ports \{(\S+)\}\]', line)
            if match:
                loads[match.group(2)] = float(match.group(1))
    if not clocks or not delays:
        fail('%s holds no clocks or no port delays' % path)
    return clocks, delays, loads


def read_ports(path):
    # Return the clock arrivals at the port loads and at the reference pins, and the slack of every port, in ps
    sources = {}
    references = {}
    slacks = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip('\n').split('\t')
            if fields[0] == 'source':
                sources[fields[1]] = (float(fields[2]), float(fields[3]))
            elif fields[0] == 'reference':
                references[fields[2]] = (float(fields[3]), float(fields[4]))
            elif fields[0] == 'port':
                slacks[(fields[1], 'setup')] = float(fields[3])
                slacks[(fields[1], 'hold')] = float(fields[4])
    return sources, references, slacks


def read_signoff(path):
    # Return the sign-off's slack of every port by check, in ps, and its timed instances
    slacks = {}
    instances = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip('\n').split('\t')
            if fields[0] == 'slack':
                side, role, is_port, value, endpoint, startpoint = fields[1:7]
                value = float(value) * 1000
                if is_port == '1' and role.startswith('output'):
                    key = (endpoint, 'output setup' if side == 'max' else 'output hold')
                elif role in ('setup', 'hold'):
                    key = (startpoint, 'input ' + role)
                else:
                    continue
                slacks[key] = min(value, slacks.get(key, value))
            elif fields[0] == 'cell':
                for instance in fields[3:]:
                    instances[instance] = fields[1]
    return slacks, instances


def check_netlist(netlist, instances):
    # Hold the sign-off's instances to the views' netlist, so that both come from one database
    masters = {}
    with open(netlist) as handle:
        for line in handle:
            match = re.match(r'\s*(\w+)\s+(\\\S+|\S+)\s*\(\.', line)
            if match:
                masters[match.group(2).lstrip('\\')] = match.group(1)
    differing = [name for name, master in instances.items() if masters.get(name) != master]
    if not instances:
        fail('the sign-off timing lists no cells')
    if differing:
        fail('%d of %d sign-off instances differ from the views netlist (first %s), so the sign-off timed another'
             ' database' % (len(differing), len(instances), differing[0]))
    print('views_compare: the sign-off timed the views netlist (%d instances)' % len(instances), flush=True)


def model_slacks(port, delay, clocks, loads, sources, references, model):
    # Time the model's arcs against the port budgets, with the clock at the block's pin as the timer had it
    checks, outputs = model
    clock = clocks[delay['clock']]
    source_early, source_late = sources[delay['clock']]
    reference_early, reference_late = 0.0, 0.0
    if delay['reference']:
        if delay['reference'] not in references:
            fail('%s: reference pin %s has no recorded arrival' % (port, delay['reference']))
        reference_early, reference_late = references[delay['reference']]
    found = {}
    if delay['direction'] == 'input':
        setup = checks.get((port, clock['port'], 'setup'))
        hold = checks.get((port, clock['port'], 'hold'))
        if setup is not None:
            found['input setup'] = (setup, clock['period'] + source_early - clock['setup']
                                    - reference_late - delay['max'] - setup)
        if hold is not None:
            found['input hold'] = (hold, reference_early + delay['min'] - source_late - hold - clock['hold'])
    else:
        tables = outputs.get((port, clock['port']))
        if tables:
            late = max(interpolate(axis, values, loads.get(port, 0.0)) for axis, values in tables)
            found['output setup'] = (late, clock['period'] + reference_early - delay['max'] - clock['setup']
                                     - source_late - late)
            found['output hold'] = (late, source_early + late - reference_late + delay['min'] - clock['hold'])
    return found


def compare(mode, corner, model, check_dir, signoff):
    clocks, delays, loads = read_constraints(os.path.join(check_dir, 'constraints_%s_%s.sdc' % (mode, corner)))
    sources, references, timed = read_ports(os.path.join(check_dir, 'ports_%s_%s.tsv' % (mode, corner)))
    rows = {}
    agreement = {'outputs': [], 'inputs above': [], 'inputs': 0}
    for port, delay in sorted(delays.items()):
        group = next((prefix for prefix in GROUPS if port.startswith(prefix)), None)
        if group is None or 'min' not in delay or 'max' not in delay:
            continue
        found = model_slacks(port, delay, clocks, loads, sources, references, model)
        for check in CHECKS:
            if check.split()[0] != delay['direction']:
                continue
            slack = timed.get((port, check.split()[1]))
            if slack is not None and abs(slack) > 1e20:
                slack = None
            row = rows.setdefault((group, check), {'ports': 0, 'model': [], 'timed': [], 'differences': []})
            row['ports'] += 1
            if check in found:
                row['model'].append(found[check])
            if slack is not None:
                row['timed'].append(slack)
            if check in found and slack is not None:
                row['differences'].append((found[check][1] - slack, port))

            # Hold the session's slack to the sign-off's own
            # Sign-off lists each endpoint's worst path only, so an input's own worst path can lie below it.
            if slack is None or (port, check) not in signoff:
                continue
            if delay['direction'] == 'output':
                agreement['outputs'].append(abs(slack - signoff[(port, check)]))
            else:
                agreement['inputs'] += 1
                if slack > signoff[(port, check)] + 0.5:
                    agreement['inputs above'].append(port)
    return rows, agreement


def main():
    parser = argparse.ArgumentParser(description='Compare the port timing of the Liberty models with sign-off.')
    parser.add_argument('views', help='folder of the hand-off views')
    parser.add_argument('checks', help='folder of the read-back sessions, with ports_MODE_CORNER.tsv')
    parser.add_argument('timing', help="the sign-off's timing folder, with MODE/CORNER/sta.tsv")
    parser.add_argument('--out', help='table to write (default CHECKS/compare.txt)')
    args = parser.parse_args()
    out = args.out or os.path.join(args.checks, 'compare.txt')

    # Check the inputs
    needed = [os.path.join(args.views, 'lib', 'barite_me_%s.lib' % corner) for corner, _ in CORNERS]
    needed.append(os.path.join(args.views, 'verilog', 'barite_me_pg.v'))
    for mode in ('func', 'shift'):
        for corner, signoff_corner in CORNERS:
            needed.append(os.path.join(args.timing, mode, signoff_corner, 'sta.tsv'))
            needed.append(os.path.join(args.checks, 'ports_%s_%s.tsv' % (mode, corner)))
            needed.append(os.path.join(args.checks, 'constraints_%s_%s.sdc' % (mode, corner)))
    for path in needed:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail('%s is missing or empty' % path)
    _, instances = read_signoff(os.path.join(args.timing, 'func', 'SS', 'sta.tsv'))
    check_netlist(os.path.join(args.views, 'verilog', 'barite_me_pg.v'), instances)

    # Check the corners of the models against each other
    models = {corner: read_model(os.path.join(args.views, 'lib', 'barite_me_%s.lib' % corner)) for corner, _ in CORNERS}
    unordered = []
    for key, tables in models['slow'][1].items():
        delays = [max(values[0] for _, values in models[corner][1].get(key, [([], [0.0])])) for corner, _ in CORNERS]
        if not delays[0] > delays[1] > delays[2]:
            unordered.append(key[0])
    if unordered:
        fail('clock-to-output of %d outputs does not fall from slow to typical to fast, first %s'
             % (len(unordered), unordered[0]))
    print('views_compare: clock-to-output falls from slow to typical to fast on all %d outputs'
          % len(models['slow'][1]), flush=True)

    # Compare each corner in both modes
    lines = ['%-8s %-6s %-9s %-13s %9s %10s %12s %12s %12s  %s' % (
        'corner', 'mode', 'group', 'check', 'ports', 'model ps', 'model slack', 'timed slack', 'difference',
        'port of the difference')]
    notes = []
    largest = {}
    incomplete = []
    for corner, signoff_corner in CORNERS:
        print('views_compare: %s model against sign-off %s' % (corner, signoff_corner), flush=True)
        for mode in ('func', 'shift'):
            signoff, _ = read_signoff(os.path.join(args.timing, mode, signoff_corner, 'sta.tsv'))
            rows, agreement = compare(mode, corner, models[corner], args.checks, signoff)
            if not agreement['outputs']:
                fail('%s %s: no output port to hold the read-back timing to the sign-off' % (mode, corner))
            worst = max(agreement['outputs'])
            notes.append('%s %s: %d output checks read back within %.2f ps of sign-off %s, %d of %d input checks'
                         ' above their sign-off path' % (corner, mode, len(agreement['outputs']), worst,
                                                          signoff_corner, len(agreement['inputs above']),
                                                          agreement['inputs']))
            if worst > 0.5 or agreement['inputs above']:
                fail('the read-back timing of %s %s departs from sign-off %s' % (mode, corner, signoff_corner))
            for group in GROUPS:
                for check in CHECKS:
                    if (group, check) not in rows or (mode == 'shift' and group != 'scan_'):
                        continue
                    row = rows[(group, check)]
                    if not row['model'] or not row['differences']:
                        incomplete.append('%s %s %s %s' % (corner, mode, group, check))
                        continue
                    worst_model = min(row['model'], key=lambda item: item[1])
                    arcs = [item[0] for item in row['model']]
                    arc = min(arcs) if check == 'output hold' else max(arcs)
                    difference, port = max(row['differences'], key=lambda item: abs(item[0]))
                    seen = '%d/%d' % (len(row['differences']), row['ports'])
                    lines.append('%-8s %-6s %-9s %-13s %9s %10.1f %12.1f %12.1f %12.1f  %s' % (
                        corner, mode, group, check, seen, arc, worst_model[1], min(row['timed']), difference, port))
                    if corner not in largest or abs(difference) > abs(largest[corner][0]):
                        largest[corner] = (difference, mode, check, port)
    lines.append('')
    lines.extend(notes)
    for corner, _ in CORNERS:
        if corner in largest:
            difference, mode, check, port = largest[corner]
            lines.append('largest difference at %s: %+.1f ps, %s %s of %s' % (corner, difference, mode, check, port))
    for item in incomplete:
        lines.append('not compared: %s (no model arc or no timed path)' % item)
    text = '\n'.join(lines) + '\n'
    with open(out, 'w') as handle:
        handle.write(text)
    print(text, end='')
    print('views_compare: table written to %s' % out)
    if incomplete:
        fail('%d port groups could not be compared' % len(incomplete))


if __name__ == '__main__':
    main()
