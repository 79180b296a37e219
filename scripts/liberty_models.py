#!/usr/bin/env python3
# Standard-cell models from Liberty

import argparse
import glob
import gzip
import os
import re
import sys

# A simple attribute may end at the line instead of a semicolon
TOKEN = re.compile(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*(\{|;)|(\w+)\s*:\s*("[^"]*"|[^;\n]*?)[ \t]*(?:;|\n|(?=\}))|(\}))')


class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.children = []

    def child_groups(self, kind):
        return [child for child in self.children if child.kind == kind]


def read_text(path):
    opener = gzip.open if path.endswith('.gz') else open
    with opener(path, 'rt') as handle:
        text = handle.read()
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    return text.replace('\\\n', ' ')


def parse_cells(text):
    # Build the group tree and return its cells
    stack = []
    cells = []
    position = 0
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip() == '':
                break
            raise ValueError('cannot parse Liberty near: ' + text[position:position + 80])
        position = match.end()
        if match.group(1):
            if match.group(3) == ';':
                if stack:
                    stack[-1].attributes[match.group(1)] = match.group(2).strip()
                continue
            group = Group(match.group(1), match.group(2).strip().strip('"'))
            if stack:
                stack[-1].children.append(group)
            stack.append(group)
            if group.kind == 'cell':
                cells.append(group)
        elif match.group(4):
            if stack:
                stack[-1].attributes[match.group(4)] = match.group(5).strip().strip('"')
        else:
            stack.pop()
    return cells


def to_verilog(expression):
    # Liberty gives ^ a higher precedence than AND, so every operation is parenthesized
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'()*&|+^]|\S", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == '!':
            value = '(~' + primary() + ')'
        elif token == '(':
            value = disjunction()
            if take() != ')':
                raise ValueError('unbalanced parentheses in ' + expression)
        elif token in ('0', '1'):
            value = "1'b" + token
        elif re.match(r'[A-Za-z_]', token):
            value = token
        else:
            raise ValueError('unexpected %r in %s' % (token, expression))
        while peek() == "'":
            take()
            value = '(~' + value + ')'
        return value

    def exclusive():
        value = primary()
        while peek() == '^':
            take()
            value = '(' + value + ' ^ ' + primary() + ')'
        return value

    def conjunction():
        value = exclusive()
        while peek() is not None and peek() not in ('+', '|', ')'):
            if peek() in ('*', '&'):
                take()
            value = '(' + value + ' & ' + exclusive() + ')'
        return value

    def disjunction():
        value = conjunction()
        while peek() in ('+', '|'):
            take()
            value = '(' + value + ' | ' + conjunction() + ')'
        return value

    result = disjunction()
    if peek() is not None:
        raise ValueError('trailing %r in %s' % (peek(), expression))
    return result


def preset_value(code, variable):
    return {'L': "1'b0", 'H': "1'b1", 'X': "1'bx"}.get(code, variable)


def event(expression):
    # Use the pin itself as the event where the expression is a pin or its inverse
    match = re.fullmatch(r'\s*(!?)\s*([A-Za-z_]\w*)\s*', expression)
    if match:
        return ('negedge ' if match.group(1) else 'posedge ') + match.group(2), to_verilog(expression)
    return None, to_verilog(expression)


def state_lines(group, data, operator, used, enable=None):
    # Set both state variables, so that clear and preset together give the documented values
    first, second = [name.strip() for name in group.name.split(',')]
    clear = group.attributes.get('clear')
    preset = group.attributes.get('preset')
    branches = []
    if clear and preset:
        branches.append(('%s && %s' % (to_verilog(clear), to_verilog(preset)),
                         preset_value(group.attributes.get('clear_preset_var1', 'X'), first),
                         preset_value(group.attributes.get('clear_preset_var2', 'X'), second)))
    if clear:
        branches.append((to_verilog(clear), "1'b0", "1'b1"))
    if preset:
        branches.append((to_verilog(preset), "1'b1", "1'b0"))
    branches.append((enable, data, '(~%s)' % data))

    def assignments(indent, first_value, second_value):
        lines = ['%s%s %s %s;' % (indent, first, operator, first_value)]
        if second in used:
            lines.append('%s%s %s %s;' % (indent, second, operator, second_value))
        return lines

    if len(branches) == 1 and enable is None:
        return assignments('    ', data, '(~%s)' % data)
    lines = []
    for index, (condition, first_value, second_value) in enumerate(branches):
        if condition is None:
            opener = 'begin' if index == 0 else 'end else begin'
        else:
            opener = ('if (%s) begin' if index == 0 else 'end else if (%s) begin') % condition
        lines.append('    ' + opener)
        lines.extend(assignments('      ', first_value, second_value))
    lines.append('    end')
    return lines


def cell_module(cell):
    pins = [pin for pin in cell.child_groups('pin') if pin.attributes.get('direction') in ('input', 'output', 'inout')]
    if cell.child_groups('bus') or cell.child_groups('bundle'):
        return None, 'bus pins'
    if cell.child_groups('statetable'):
        return None, 'state table'

    ports = []
    for pin in pins:
        direction = pin.attributes['direction']
        ports.append('  %s %s' % (direction, pin.name))
    body = []

    # Sequential state
    functions = ' '.join(pin.attributes.get('function', '') for pin in pins)
    used = set(re.findall(r'[A-Za-z_]\w*', functions))
    for group in cell.child_groups('ff') + cell.child_groups('latch'):
        first, second = [name.strip() for name in group.name.split(',')]
        used.add(first)
        body.append('  reg %s;' % first)
        if second in used:
            body.append('  reg %s;' % second)
        if group.kind == 'ff':
            events = []
            for attribute in ('clocked_on', 'clear', 'preset'):
                if not group.attributes.get(attribute):
                    continue
                edge, value = event(group.attributes[attribute])
                if edge is None:
                    body.append('  wire %s_%s = %s;' % (attribute, first, value))
                    edge = 'posedge %s_%s' % (attribute, first)
                events.append(edge)
            body.append('  always @(%s) begin' % ' or '.join(events))
            body.extend(state_lines(group, to_verilog(group.attributes['next_state']), '<=', used))
            body.append('  end')
        else:
            body.append('  /* verilator lint_off LATCH */')
            body.append('  always @* begin')
            body.extend(state_lines(group, to_verilog(group.attributes['data_in']), '=', used,
                                    to_verilog(group.attributes['enable'])))
            body.append('  end')
            body.append('  /* verilator lint_on LATCH */')

    # Outputs
    for pin in pins:
        function = pin.attributes.get('function')
        if pin.attributes['direction'] == 'output' and function:
            value = to_verilog(function)
            enable = pin.attributes.get('three_state')
            if enable:
                value = "%s ? 1'bz : %s" % (to_verilog(enable), value)
            body.append('  assign %s = %s;' % (pin.name, value))

    text = 'module %s (\n%s\n);\n' % (cell.name, ',\n'.join(ports))
    if body:
        text += '\n' + '\n'.join(body) + '\n'
    text += '\nendmodule\n'
    return text, None


def main():
    parser = argparse.ArgumentParser(description='Write functional Verilog models of the ASAP7 cells from their Liberty.')
    parser.add_argument('output', help='Verilog file to write')
    parser.add_argument('--lib-dir', default=os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'),
                                                          'platforms/asap7/lib/NLDM'))
    parser.add_argument('--corner', default='SS')
    parser.add_argument('--netlist', help='netlist whose physical-only cells (no pins, no Liberty) get empty modules')
    parser.add_argument('--skip', action='append', default=['ICGx1_ASAP7_75t_R', 'ICGx2_ASAP7_75t_R', 'ICGx4_ASAP7_75t_R'],
                        help='cell left to a model of its own (repeatable)')
    args = parser.parse_args()

    # Find the libraries of the three threshold flavours
    files = []
    for flavour in ('RVT', 'LVT', 'SLVT'):
        for pattern in ('*_%s_%s_nldm_*.lib' % (flavour, args.corner), '*_%s_%s_nldm_*.lib.gz' % (flavour, args.corner)):
            files.extend(path for path in glob.glob(os.path.join(args.lib_dir, pattern)) if 'FAKE' not in path)
    files = sorted(set(files))
    if not files:
        sys.exit('liberty_models: no Liberty files found in ' + args.lib_dir)

    # Write one module per cell
    written = {}
    skipped = {}
    for path in files:
        print('liberty_models: reading %s' % os.path.basename(path), flush=True)
        for cell in parse_cells(read_text(path)):
            if cell.name in written or cell.name in skipped:
                continue
            if cell.name in args.skip:
                skipped[cell.name] = 'own model'
                continue
            text, reason = cell_module(cell)
            if text is None:
                skipped[cell.name] = reason
            else:
                written[cell.name] = text

    # Give physical-only cells, such as tap cells, an empty module
    empty = []
    if args.netlist:
        with open(args.netlist) as handle:
            names = set(re.findall(r'^\s*(\w+)\s+\S+\s*\(\s*\)\s*;', handle.read(), re.M))
        for name in sorted(names - set(written) - set(skipped)):
            written[name] = 'module %s ();\nendmodule\n' % name
            empty.append(name)

    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, 'w') as handle:
        handle.write('// ASAP7 functional cell models\n`timescale 1ns/1ps\n\n')
        for name in sorted(written):
            handle.write(written[name] + '\n')
    print('liberty_models: %d cells written to %s, %d skipped' % (len(written), args.output, len(skipped)))
    for name in empty:
        print('liberty_models: empty module for physical-only cell %s' % name)
    for name in sorted(skipped):
        print('liberty_models: skipped %s (%s)' % (name, skipped[name]))


if __name__ == '__main__':
    main()
