#!/usr/bin/env python3
# DRC windows drawn by sign-off runs
#
# The sign-off's drc check runs the deck on a draw of the die's 10 um
# windows and does not name them. The die splits into 28 x 18 windows. A
# window's stream keeps, whole, every shape that touches the window grown by
# 0.6 um, and one tap cell, so a window is placed where that grown outline
# touches all of its shapes but a few.

import argparse
import glob
import json
import multiprocessing
import os
import sys

import klayout.db as db

COLUMNS = 28
ROWS = 18
MARGIN_UM = 0.6


class Unplaced(Exception):
    """A window stream that cannot be placed on the grid"""


def window_cell(path, width, height):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()

    # Shapes longer than a window (straps, rails, the outline) are left out
    limit_x, limit_y = int(width / layout.dbu), int(height / layout.dbu)
    regions = []
    for index in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(index))
        region.merged_semantics = False
        regions.append(region.with_bbox_width(0, limit_x, False).with_bbox_height(0, limit_y, False))
    centres = sorted((polygon.bbox().center().x, polygon.bbox().center().y)
                     for region in regions for polygon in region.each())
    if not centres:
        raise Unplaced(f'{path}: no shape shorter than a window')

    # First guess: the window that holds the median shape centre
    median_x = centres[len(centres) // 2][0] * layout.dbu
    median_y = sorted(y for _, y in centres)[len(centres) // 2] * layout.dbu
    guess_column = min(COLUMNS - 1, int(median_x / width))
    guess_row = min(ROWS - 1, int(median_y / height))

    # The stream holds every shape that touches the window grown by the sign-off's margin of 0.6 um,
    # and the shapes of one tap cell. Among the guess and its eight neighbours take the window whose
    # grown outline the fewest shapes miss, and fail unless the next misses over twice as many and ten
    # more.
    missed = []
    for column in range(max(0, guess_column - 1), min(COLUMNS, guess_column + 2)):
        for row in range(max(0, guess_row - 1), min(ROWS, guess_row + 2)):
            zone = db.DBox(column * width, row * height, (column + 1) * width, (row + 1) * height)
            zone = db.Region(zone.enlarged(MARGIN_UM + 0.01).to_itype(layout.dbu))
            missed.append((sum(region.not_interacting(zone).count() for region in regions), (column, row)))
    missed.sort()
    if 2 * missed[0][0] + 10 > missed[1][0]:
        raise Unplaced(f'{path}: windows {missed[0][1]} and {missed[1][1]} miss '
                       f'{missed[0][0]} and {missed[1][0]} shapes')
    return missed[0][1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('runs', nargs='+', help='sign-off run folders')
    parser.add_argument('--die', nargs=2, type=float, default=[273.888, 172.8], metavar=('X', 'Y'))
    parser.add_argument('--cells', help='table of scripts/window_cells.tcl')
    parser.add_argument('--jobs', type=int, default=1, help='windows placed side by side')
    args = parser.parse_args()
    width = args.die[0] / COLUMNS
    height = args.die[1] / ROWS

    # Take only runs whose drc check passed
    drawn = set()
    for folder in args.runs:
        try:
            with open(os.path.join(folder, 'report.json')) as handle:
                report = json.load(handle)
        except (OSError, ValueError) as error:
            sys.exit(f'drc_windows: FAIL {folder}: report.json does not read ({error})')
        status = report['checks'].get('drc', {}).get('status', 'missing')
        if status != 'pass':
            sys.exit(f'drc_windows: FAIL {folder}: drc is {status}')
        paths = glob.glob(os.path.join(folder, 'drc', 'window*.gds'))
        try:
            with multiprocessing.Pool(args.jobs) as pool:
                cells = set(pool.starmap(window_cell, [(path, width, height) for path in paths]))
        except Unplaced as error:
            sys.exit(f'drc_windows: FAIL {error}')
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
