#!/usr/bin/env python3
"""Estimate which of the top's DRC windows one or more sign-off DRC draws covered.

Usage: $PYTHON_EXE scripts/drc_windows.py DRAW_DIR/drc [DRAW_DIR/drc ...]

Each draw leaves one clipped GDS a window (window<N>.gds) in its drc folder. The cells that a window holds are whole,
so the window's square on the die's grid (72 x 36 squares of 9.9 um for the top) is taken from the centre of the
bounding box of layer 2/0, or of the smallest layer box under 25 um where that layer is absent. A cell far off centre
can put a window on a neighbour's square, so each draw's count of distinct squares is printed with the windows that
fell on a square already taken, and the union of the draws lies between the printed figure and that figure plus the
clashes. Needs the klayout Python module.
"""
import glob
import sys

import klayout.db as db

DIE_WIDTH, DIE_HEIGHT, COLUMNS, ROWS = 712.8, 356.4, 72, 36


def window_square(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    boxes = {}
    for index in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(index))
        if not region.is_empty():
            boxes[str(layout.get_info(index))] = region.bbox().to_dtype(layout.dbu)
    small = [box for box in boxes.values() if box.width() < 25 and box.height() < 25]
    if '2/0' in boxes and boxes['2/0'].width() < 25:
        box = boxes['2/0']
    elif small:
        box = min(small, key=lambda b: b.area())
    else:
        raise SystemExit(f'FAIL: no small layer box in {path}')
    centre = box.center()
    return int(centre.x // (DIE_WIDTH / COLUMNS)), int(centre.y // (DIE_HEIGHT / ROWS))


def main(folders):
    if not folders:
        raise SystemExit('FAIL: no drc folder given')
    draws, clashes = [], 0
    for folder in folders:
        files = sorted(glob.glob(folder + '/window*.gds'))
        if not files:
            raise SystemExit(f'FAIL: no window GDS in {folder}')
        squares, clash = set(), 0
        for path in files:
            square = window_square(path)
            clash += square in squares
            squares.add(square)
        print(f'{folder}: {len(files)} windows, {len(squares)} squares, {clash} on a square already taken')
        draws.append(squares)
        clashes += clash
    union = set().union(*draws)
    total = COLUMNS * ROWS
    print(f'union: {len(union)} to {len(union) + clashes} of {total} squares '
          f'({100 * len(union) / total:.1f}% to {100 * (len(union) + clashes) / total:.1f}%)')
    for i in range(len(draws)):
        for j in range(i + 1, len(draws)):
            print(f'shared by draws {i + 1} and {j + 1}: {len(draws[i] & draws[j])}')


if __name__ == '__main__':
    main(sys.argv[1:])
