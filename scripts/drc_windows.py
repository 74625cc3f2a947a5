#!/usr/bin/env python3
"""Which windows of the die sign-off's DRC draws have checked, and which of
the windows that hold cells new since a base layout none has.

The DRC deck runs on windows of a grid over the die, drawn at random by a
seed, and the command does not list them. Each drawn window's GDS
(window*.gds in the run's drc folder) holds the layout clipped to the window
and a margin; this script places it in the grid by the extent of its
clipped layers. Cells count by their origin. It measures coverage only: the
DRC result is sign-off's.

    drc_windows.py --def FINAL.def --base-def BASE.def [--grid 24x15] DRC_FOLDER...

Run with a Python that has the klayout module. It fails where a window
cannot be placed or a folder holds no window.
"""

import argparse
import glob
import os
import re
import sys

import klayout.db as kdb


def read_def(path):
    units, die, cells = None, None, {}
    inside = False
    for line in open(path):
        if line.startswith('UNITS DISTANCE MICRONS'):
            units = int(line.split()[3])
        elif line.startswith('DIEAREA'):
            numbers = [int(n) for n in re.findall(r'-?\d+', line)]
            die = numbers[:4]
        elif line.startswith('COMPONENTS'):
            inside = True
        elif line.startswith('END COMPONENTS'):
            break
        elif inside:
            match = re.match(r'\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', line)
            if match:
                cells[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
    if units is None or die is None or not cells:
        sys.exit(f'drc_windows: no units, die or components in {path}')
    return units, die, cells


def window_cell(path, pitch_x, pitch_y, columns, rows):
    """The grid window that most of the clipped shapes fall in, each layer's
    shapes placed by the centre of their extent. Layers that run over the
    window (supply straps, macro pins) are left out."""
    layout = kdb.Layout()
    layout.read(path)
    top = layout.top_cell()
    votes = {}
    limit = 1.4 * max(pitch_x, pitch_y)
    for index in layout.layer_indexes():
        region = kdb.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        box = region.bbox().to_dtype(layout.dbu)
        if box.width() > limit or box.height() > limit:
            continue
        key = (int(box.center().x // pitch_x), int(box.center().y // pitch_y))
        votes[key] = votes.get(key, 0) + region.count()
    if not votes:
        return None, 'no clipped layer'
    key = max(votes, key=votes.get)
    share = votes[key] / sum(votes.values())
    if not (0 <= key[0] < columns and 0 <= key[1] < rows) or share < 0.6:
        return None, f'shapes spread over windows {votes}'
    return key, None


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--base-def', required=True)
    parser.add_argument('--grid', default='24x15')
    parser.add_argument('--skip', default=r'^(FILLER|TAPCELL|DECAP)',
                        help='masters that are not logic (fill, taps)')
    parser.add_argument('folders', nargs='+')
    args = parser.parse_args()

    columns, rows = (int(n) for n in args.grid.split('x'))
    units, die, cells = read_def(args.def_file)
    _, _, base_cells = read_def(args.base_def)
    pitch_x = (die[2] - die[0]) / units / columns
    pitch_y = (die[3] - die[1]) / units / rows

    new = {}
    skip = re.compile(args.skip)
    for name, (master, x, y) in cells.items():
        if name in base_cells or skip.search(master):
            continue
        key = (min(columns - 1, int((x / units) // pitch_x)), min(rows - 1, int((y / units) // pitch_y)))
        new[key] = new.get(key, 0) + 1
    print(f'cells new since the base: {sum(new.values())}, in {len(new)} windows of the {columns} x {rows} grid '
          f'({pitch_x:.3f} x {pitch_y:.3f} um)')

    checked = {}
    failed = False
    for folder in args.folders:
        paths = sorted(glob.glob(os.path.join(folder, 'window*.gds')),
                       key=lambda p: int(re.search(r'window(\d+)', p).group(1)))
        if not paths:
            print(f'drc_windows: no window*.gds in {folder}')
            failed = True
            continue
        drawn = set()
        for path in paths:
            key, problem = window_cell(path, pitch_x, pitch_y, columns, rows)
            if key is None:
                print(f'drc_windows: {path}: {problem}')
                failed = True
                continue
            drawn.add(key)
            checked.setdefault(key, []).append(folder)
        holding = sorted(key for key in drawn if key in new)
        print(f'{folder}: {len(paths)} windows ({len(drawn)} distinct), {len(holding)} hold new cells '
              f'({sum(new[key] for key in holding)} cells): ' +
              ' '.join(f'{c},{r}' for c, r in holding))
    covered = sorted(key for key in new if key in checked)
    unchecked = sorted(key for key in new if key not in checked)
    print(f'windows with new cells checked by some draw: {len(covered)} of {len(new)}, '
          f'holding {sum(new[key] for key in covered)} of {sum(new.values())} new cells')
    print(f'windows with new cells that no draw checked: {len(unchecked)}, holding '
          f'{sum(new[key] for key in unchecked)} new cells: ' +
          ' '.join(f'{c},{r}({new[(c, r)]})' for c, r in unchecked))
    if failed:
        sys.exit('drc_windows: a folder held no window, or a window could not be placed')


if __name__ == '__main__':
    main()
