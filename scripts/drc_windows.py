#!/usr/bin/env python3
# DRC windows drawn by sign-off runs
#
# The sign-off's drc check runs the deck on a draw of the die's 10 um
# windows and does not name them. The die splits into 28 x 18 windows, and a
# window's clipped stream keeps whole shapes, so a window is placed where
# most of its layers' extents overlap.

import argparse
import glob
import json
import os
import sys

import klayout.db as db

COLUMNS = 28
ROWS = 18


def window_cell(path, width, height):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    boxes = []
    for index in layout.layer_indexes():
        box = top.dbbox_per_layer(index)
        if not box.empty() and (box.width() <= 3 * width or box.height() <= 3 * height):
            boxes.append(box)
    if not boxes:
        sys.exit(f'drc_windows: FAIL {path}: no layer lies near one window')

    # Take the window that the most layers overlap, then the largest overlap
    best = None
    for column in range(COLUMNS):
        for row in range(ROWS):
            cell = db.DBox(column * width, row * height, (column + 1) * width, (row + 1) * height)
            overlaps = [box & cell for box in boxes]
            overlaps = [box for box in overlaps if not box.empty() and box.width() > 0 and box.height() > 0]
            score = (len(overlaps), sum(box.area() for box in overlaps))
            if best is None or score > best[0]:
                best = (score, (column, row))
    return best[1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('runs', nargs='+', help='sign-off run folders')
    parser.add_argument('--die', nargs=2, type=float, default=[273.888, 172.8], metavar=('X', 'Y'))
    parser.add_argument('--cells', help='table of scripts/window_cells.tcl')
    args = parser.parse_args()
    width = args.die[0] / COLUMNS
    height = args.die[1] / ROWS

    # Take only runs whose drc check passed
    drawn = set()
    for folder in args.runs:
        report = json.load(open(os.path.join(folder, 'report.json')))
        status = report['checks'].get('drc', {}).get('status', 'missing')
        if status != 'pass':
            sys.exit(f'drc_windows: FAIL {folder}: drc is {status}')
        paths = glob.glob(os.path.join(folder, 'drc', 'window*.gds'))
        cells = {window_cell(path, width, height) for path in paths}
        if not paths or len(cells) != len(paths):
            sys.exit(f'drc_windows: FAIL {folder}: {len(paths)} windows fell in {len(cells)} places')
        drawn |= cells
        print(f'{os.path.basename(folder)}: {len(paths)} windows, {len(drawn)} distinct so far', flush=True)

    # Count the cells that the drawn windows hold
    if args.cells:
        totals = [0, 0, 0, 0]
        with open(args.cells) as table:
            if next(table).split() != ['column', 'row', 'placed', 'fill']:
                sys.exit(f'drc_windows: FAIL {args.cells}: unknown header')
            for line in table:
                column, row, placed, fill = (int(field) for field in line.split())
                totals[0] += placed
                totals[1] += fill
                if (column, row) in drawn:
                    totals[2] += placed
                    totals[3] += fill
        print(f'drawn windows hold {totals[2]} of {totals[0]} placed cells '
              f'({100.0 * totals[2] / totals[0]:.1f}%) and {totals[3]} of {totals[1]} fill and tap cells '
              f'({100.0 * totals[3] / totals[1]:.1f}%)')

    # Map the windows, north at the top
    print(f'{len(drawn)} of {COLUMNS * ROWS} windows drawn; # drawn, . not drawn')
    for row in reversed(range(ROWS)):
        print(''.join('#' if (column, row) in drawn else '.' for column in range(COLUMNS)))


if __name__ == '__main__':
    main()
