#!/usr/bin/env python3
# Memory BIST on the netlist, clean and with a fault

import argparse
import json
import os
import re
import subprocess
import sys
import time

from netlist_build import build_current

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MACROS = ['pixel[0][0]', 'pixel[0][1]', 'pixel[0][2]', 'pixel[1][0]', 'pixel[1][1]', 'pixel[1][2]',
          'lv3[0]', 'lv3[1]', 'lv2[0]', 'lv2[1]', 'current']


def say(message):
    print('bist_netlist: ' + message, flush=True)


def fail(message):
    say(message)
    say('FAIL')
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description='Run the memory BIST over the register ring on the netlist.')
    parser.add_argument('netlist', nargs='?', default=os.environ.get('CHECK_NETLIST', 'build/flow/final/barite_me.v'))
    parser.add_argument('--build', default=os.environ.get('CHECK_BUILD', 'build/checks') + '/bist_netlist')
    parser.add_argument('--fault', default='all',
                        help='macro number (BIST_FAIL bit) of the injected fault, or all for one run per macro')
    parser.add_argument('--fault-value', type=int, choices=(0, 1),
                        help='value of the stuck bit (default: the macro number modulo 2)')
    parser.add_argument('--fault-expect', type=lambda text: int(text, 0),
                        help='BIST_FAIL that every fault run must give (default: the fault macro alone)')
    parser.add_argument('--bench', default=os.environ.get('CHECK_TB', 'tb'),
                        help='folder of the bench, the patched copy for an ECO netlist')
    parser.add_argument('--rtl', action='store_true', help='run on the RTL instead of a netlist')
    parser.add_argument('--jobs', type=int, default=3)
    args = parser.parse_args()
    os.chdir(ROOT)
    started = time.time()
    build = os.path.abspath(args.build)
    os.makedirs(build, exist_ok=True)
    if args.fault == 'all':
        faults = list(range(len(MACROS)))
    elif args.fault.isdigit() and int(args.fault) < len(MACROS):
        faults = [int(args.fault)]
    else:
        fail('--fault must be all or a macro number from 0 to %d' % (len(MACROS) - 1))

    # Collect the design and the models
    macros = sorted(os.path.join('rtl/macros', name) for name in os.listdir('rtl/macros') if name.endswith('.v'))
    defines = []
    if args.rtl:
        with open('design.json') as handle:
            design = json.load(handle)['files']
        defines = ['+define+BIST_RTL']
        say('design: RTL of design.json')
    else:
        netlist = os.path.abspath(args.netlist)
        if not os.path.isfile(netlist):
            fail('netlist %s not found' % netlist)
        cells = os.path.join(build, 'asap7_cells.v')
        subprocess.run([sys.executable, 'scripts/liberty_models.py', cells, '--netlist', netlist],
                       check=True, stdout=subprocess.DEVNULL)
        design = [cells, netlist]
        say('design: netlist %s, cell models from the Liberty' % netlist)
    sources = [os.path.join(args.bench, 'bist_netlist_tb.sv')] + design + macros + ['tb/models/icg_cells.v']

    # Build
    log_build = os.path.join(build, 'build.log')
    say('building with Verilator in %s' % build)
    command = ['verilator', '--binary', '--timing', '-j', str(args.jobs), '-Wno-fatal', '-Wno-lint', '-Wno-style',
               '--x-initial', 'unique', '--x-assign', 'unique', '--timescale', '1ns/1ps',
               '--top-module', 'bist_netlist_tb', '-Mdir', os.path.join(build, 'obj')] + defines + sources
    if build_current(build, command, sources):
        say('build is current, reusing it')
    else:
        with open(log_build, 'w') as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
        if result.returncode != 0:
            subprocess.run(['tail', '-n', '20', log_build])
            fail('build failed, see %s' % log_build)
        build_current(build, command, sources, record=True)
        say('build done after %.0f s' % (time.time() - started))

    # Run clean, then with a fault in each macro asked for
    runs = [('clean', [], 0, None)]
    for macro in faults:
        value = args.fault_value if args.fault_value is not None else macro % 2
        expected = args.fault_expect if args.fault_expect is not None else 1 << macro
        runs.append(('fault%d' % macro, ['+fault=%d' % macro, '+fault_value=%d' % value], expected,
                     '%s with its top read data bit stuck at %d' % (MACROS[macro], value)))
    failures = []
    for name, plusargs, expected, fault in runs:
        log_run = os.path.join(build, name + '.log')
        say('run %s: %s, expecting BIST_FAIL %03x' % (name, fault or 'no fault', expected))
        run_started = time.time()
        with open(log_run, 'w') as handle:
            process = subprocess.Popen([os.path.join(build, 'obj', 'Vbist_netlist_tb'), '+verilator+seed+1',
                                        '+verilator+rand+reset+2', '+expect=%d' % expected] + plusargs,
                                       stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            for line in process.stdout:
                handle.write(line)
                if line.startswith(('bist_netlist_tb', 'BIST NETLIST')) and (fault is None or 'macro' not in line):
                    print(line.rstrip(), flush=True)
            process.wait()
        with open(log_run) as handle:
            text = handle.read()

        # Check the fail map that the ring returned
        found = re.findall(r'BIST_FAIL ([0-9a-fA-F]{8}), expected', text)
        verdict = re.findall(r'^BIST NETLIST (PASS|FAIL)$', text, re.M)
        if not found:
            failures.append('%s run: no BIST_FAIL read' % name)
        elif int(found[-1], 16) != expected:
            failed = [MACROS[index] for index in range(len(MACROS)) if int(found[-1], 16) >> index & 1]
            failures.append('%s run: BIST_FAIL %s (%s), expected %03x' % (
                name, found[-1], ', '.join(failed) or 'no macro failed', expected))
        if process.returncode != 0 or verdict != ['PASS']:
            failures.append('%s run: testbench did not pass, see %s' % (name, log_run))
        say('run %s took %.0f s' % (name, time.time() - run_started))

    say('total %.0f s' % (time.time() - started))
    if failures:
        for problem in failures:
            say(problem)
        say('FAIL')
        sys.exit(1)
    say('PASS')


if __name__ == '__main__':
    main()
