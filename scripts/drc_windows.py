#!/usr/bin/env python3
"""Which of the die's DRC windows the sign-off deck ran on, over one or more drc runs."""

import argparse
import pathlib
import sys

import klayout.db as db

COLUMNS = 14
ROWS = 54


def window_cell(path, die):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()

    # Wires are cut at the window's margin, cells are kept whole and straps run past it, so each
    # axis is read from the widest layer that is still narrower than a window and its margins.
    widest_x = None
    widest_y = None
    for index in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        box = region.bbox().to_dtype(layout.dbu)
        if box.width() < 11.5 and (widest_x is None or box.width() > widest_x.width()):
            widest_x = box
        if box.height() < 11.5 and (widest_y is None or box.height() > widest_y.height()):
            widest_y = box
    if widest_x is None or widest_y is None:
        raise ValueError(f"{path}: no layer is cut to a window")
    x = widest_x.center().x
    y = widest_y.center().y
    return int(x // (die[0] / COLUMNS)), int(y // (die[1] / ROWS))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", type=pathlib.Path, help="drc folders of sign-off runs")
    parser.add_argument("--die", type=float, nargs=2, default=[132.84, 531.36])
    args = parser.parse_args()

    union = set()
    for run in args.runs:
        files = sorted(run.glob("window*.gds"))
        if not files:
            sys.exit(f"drc_windows: no window files in {run}")
        cells = {window_cell(path, args.die) for path in files}
        if len(cells) != len(files):
            sys.exit(f"drc_windows: {run} has {len(files)} windows but {len(cells)} distinct places")
        new = len(cells - union)
        union |= cells
        print(f"{run}: {len(cells)} windows, {new} new, union {len(union)} of {COLUMNS * ROWS}")
    print(f"union: {len(union)} of {COLUMNS * ROWS} windows ({100 * len(union) / (COLUMNS * ROWS):.1f}%)")
    for row in range(ROWS - 1, -1, -1):
        print("".join("#" if (column, row) in union else "." for column in range(COLUMNS)))


if __name__ == "__main__":
    main()
