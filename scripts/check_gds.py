#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_gds.py  Read-back check of the hand-off GDS
# ----------------------------------------------------------------------------

import re
import sys

import klayout.db as db


def fail(message):
    print(f'CHECK-FAIL: {message}', file=sys.stderr)
    sys.exit(1)


def main():
    if len(sys.argv) != 5:
        fail('usage: check_gds.py GDS DEF TOP REPORT')
    gds_file, def_file, top, report_file = sys.argv[1:]

    # Die of the layout, in microns
    try:
        with open(def_file) as stream:
            header = stream.read(20000)
    except OSError as error:
        fail(str(error))
    units = re.search(r'UNITS DISTANCE MICRONS (\d+)', header)
    die = re.search(r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', header)
    if not units or not die:
        fail(f'{def_file} has no units or outline in its header')
    scale = int(units.group(1))
    x0, y0, x1, y1 = (int(value) / scale for value in die.groups())

    layout = db.Layout()
    try:
        layout.read(gds_file)
    except RuntimeError as error:
        fail(f'reading {gds_file}: {error}')
    tops = sorted(cell.name for cell in layout.top_cells())
    if tops != [top]:
        fail(f'{gds_file} has the top cells {tops}, not {top} alone')
    cell = layout.top_cell()
    box = cell.dbbox()
    if max(abs(box.left - x0), abs(box.bottom - y0), abs(box.right - x1), abs(box.top - y1)) > 0.001:
        fail(f'{top} spans {box}, the layout ({x0},{y0};{x1},{y1})')
    children = cell.child_instances()
    if children == 0:
        fail(f'{top} places no cell')

    line = (f'views: {gds_file} has the top cell {top} alone, {box.width():.3f} x {box.height():.3f} um '
            f'as the layout, with {children} placed cells')
    print(line)
    with open(report_file, 'w') as stream:
        stream.write(line + '\n')


if __name__ == '__main__':
    main()
