#!/usr/bin/env python3
# Barite-ME GDS view read back

import argparse
import re
import sys

import klayout.db as db

# ASAP7 metal layers of the stream, drawing datatype
METALS = {'M1': 19, 'M2': 20, 'M3': 30, 'M4': 40, 'M5': 50, 'M6': 60, 'M7': 70, 'M8': 80, 'M9': 90}


def fail(message):
    sys.exit('views_gds: FAIL ' + message)


def main():
    parser = argparse.ArgumentParser(description='Read the GDS view back and hold it to the abstract.')
    parser.add_argument('gds')
    parser.add_argument('lef')
    args = parser.parse_args()

    # Read the abstract's size
    with open(args.lef) as handle:
        match = re.search(r'^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;', handle.read(), re.M)
    if not match:
        fail('%s gives no SIZE' % args.lef)
    width, height = float(match.group(1)), float(match.group(2))

    # Read the stream
    print('views_gds: reading %s' % args.gds, flush=True)
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        fail('%s does not read: %s' % (args.gds, error))
    tops = layout.top_cells()
    if [cell.name for cell in tops] != ['barite_me']:
        fail('top cells are %s, not barite_me alone' % [cell.name for cell in tops])
    top = tops[0]
    box = top.dbbox()
    print('views_gds: top cell barite_me, %d cells, bounding box %.3f %.3f %.3f %.3f um'
          % (layout.cells(), box.left, box.bottom, box.right, box.top))

    # Hold the outline to the abstract
    if box.left < -0.0005 or box.bottom < -0.0005 or box.right > width + 0.0005 or box.top > height + 0.0005:
        fail('the layout reaches outside the abstract of %.3f x %.3f um' % (width, height))
    if box.width() < 0.99 * width or box.height() < 0.99 * height:
        fail('the layout fills %.3f x %.3f of the abstract of %.3f x %.3f um' % (box.width(), box.height(), width, height))

    # Check every metal holds shapes
    empty = []
    for name, number in METALS.items():
        index = layout.find_layer(number, 0)
        if index is None or top.dbbox_per_layer(index).empty():
            empty.append(name)
    if empty:
        fail('no shapes on %s' % ', '.join(empty))
    print('views_gds: shapes on %s, outline within the abstract of %.3f x %.3f um' % (' '.join(METALS), width, height))
    print('views_gds: PASS')


if __name__ == '__main__':
    main()
