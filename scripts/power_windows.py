#!/usr/bin/env python3
# Power of several bench runs and windows, from scratch runs of the sign-off's power check
#
# Each folder is the output of 'signoff run signoff/barite_me.toml --only power --out FOLDER' with
# [power] workload, and for a window from_ns and to_ns, set in a scratch copy of the configuration.
# The script reads the check's report.json and the log of the bench run that gave the activity, and
# writes an rst table: the bench run, its window, the macro reads and writes per clk cycle, and the
# total, macro and standard-cell power. It fails on a folder whose check did not pass or whose files
# it cannot read.

import argparse
import json
import os
import re
import sys

SUMMARY = re.compile(r'^summary: test (\S+), .*, (\d+) clk cycles, ([\d.]+) ns$')
ACCESSES = re.compile(r'^\[\s*([\d.]+) ns\] .*: macro reads/writes \(pixel, level 3, level 2, current\) '
                      r'((?:\d+/\d+ ?){4}) as the model expects$')
TOTAL = re.compile(r'^([\d.]+) mW on the run (\S+), mode func, corner TT$')


def fail(message):
    sys.exit('power_windows: FAIL ' + message)


def read_folder(folder):
    try:
        with open(os.path.join(folder, 'report.json')) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail('%s: report.json does not read (%s)' % (folder, error))
    power = report.get('checks', {}).get('power')
    if not power or power.get('status') != 'pass':
        fail('%s: the power check did not pass' % folder)
    figures = {name: figure['value'] for name, figure in power.get('figures', {}).items()}
    for name in ('power_mw', 'macro_power_mw', 'workload_ns'):
        if name not in figures:
            fail('%s: the power check has no figure %s' % (folder, name))
    runs = [TOTAL.match(item['text']) for item in power['items'] if item['name'] == 'total']
    if len(runs) != 1 or not runs[0]:
        fail('%s: no total item names the run' % folder)

    # The bench run's own log: its length and the macro accesses that it counts
    log = os.path.join(folder, 'activity', 'run.log')
    try:
        with open(log) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail('%s does not read (%s)' % (log, error))
    summaries = [SUMMARY.match(line) for line in lines if line.startswith('summary: ')]
    if len(summaries) != 1 or not summaries[0]:
        fail('%s: no single summary line' % log)
    test, cycles, length_ns = summaries[0].group(1), int(summaries[0].group(2)), float(summaries[0].group(3))
    if runs[0].group(2) != 'test=' + test:
        fail('%s: the check names %s and the log test %s' % (folder, runs[0].group(2), test))
    accesses = []
    for line in lines:
        if 'macro reads/writes' in line:
            match = ACCESSES.match(line)
            if not match:
                fail('%s: unparsed line: %s' % (log, line))
            accesses.append((float(match.group(1)), sum(int(value) for pair in match.group(2).split()
                                                         for value in pair.split('/'))))
    return {'test': test, 'cycles': cycles, 'length_ns': length_ns, 'accesses': accesses,
            'window_ns': figures['workload_ns'], 'total': figures['power_mw'],
            'macros': figures['macro_power_mw'], 'cells': figures['power_mw'] - figures['macro_power_mw']}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('rows', nargs='+', metavar='FOLDER[:FROM:TO]',
                        help='a scratch power run; FROM and TO (ns) for a window, as set in its [power]')
    parser.add_argument('--period-ns', type=float, default=0.8889, help='clk period of the bench runs')
    parser.add_argument('--rst', help='write the table here as well as to standard output')
    args = parser.parse_args()

    lines = []
    for row in args.rows:
        folder, _, window = row.partition(':')
        run = read_folder(folder)
        if window:
            start, end = (float(value) for value in window.split(':'))
            # The check's workload_ns is the length of the window that it read
            if abs((end - start) - run['window_ns']) > 1.0:
                fail('%s: the window %s is %.1f ns long, the check read %.1f ns'
                     % (folder, window, end - start, run['window_ns']))
            counted = [count for time, count in run['accesses'] if start < time <= end]
            # Accesses are counted per case, so a window gets a rate only where one case fills it
            rate = '%.2f' % (sum(counted) / ((end - start) / args.period_ns)) if len(counted) == 1 and \
                len(run['accesses']) > 1 else ''
        else:
            start, end = 0.0, run['length_ns']
            if abs(end - run['window_ns']) > 1.0:
                fail('%s: the run is %.1f ns long, the check read %.1f ns' % (folder, end, run['window_ns']))
            rate = '%.2f' % (sum(count for _, count in run['accesses']) / run['cycles'])
        lines.append('%-15s  %-18s  %8s  %6.2f  %6.2f  %5.2f' % (
            '``%s``' % run['test'], '{:,.0f} to {:,.0f}'.format(start, end), rate, run['total'],
            run['macros'], run['cells']))
    rule = '%s  %s  %s  %s  %s  %s' % ('=' * 15, '=' * 18, '=' * 8, '=' * 6, '=' * 6, '=' * 5)
    table = [rule,
             '%-15s  %-18s  %-8s  %-6s  %-6s  %-5s' % ('bench run', 'window (ns)', 'accesses', 'total', 'macros', 'cells'),
             ('%-15s  %-18s  %-8s  %-6s  %-6s  %-5s' % ('', '', 'a cycle', 'mW', 'mW', 'mW')).rstrip(),
             rule] + lines + [rule]
    text = '.. Generated by scripts/power_windows.py from scratch runs of the power check; do not edit.\n\n' + \
        '\n'.join(table) + '\n'
    print(text, end='')
    if args.rst:
        with open(args.rst, 'w') as handle:
            handle.write(text)


if __name__ == '__main__':
    main()
