#!/usr/bin/env python3
"""Which of the die's DRC windows the sign-off deck ran on, over one or more drc runs.

With --eco and --start, also the windows that hold cells of the ECO layout that the start layout
lacks, and which of them the runs covered."""

import argparse
import pathlib
import re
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


def placed_cells(def_path):
    """Component names and places in um, fill and taps aside."""
    places = {}
    units = 1000
    inside = False
    pattern = re.compile(r"^-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = pattern.match(line.strip())
                if match and not re.match(r"(FILLER|TAPCELL|DECAP)", match.group(2)):
                    places[match.group(1)] = (int(match.group(3)) / units, int(match.group(4)) / units)
    if not places:
        sys.exit(f"drc_windows: no components in {def_path}")
    return places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", type=pathlib.Path, help="drc folders of sign-off runs")
    parser.add_argument("--die", type=float, nargs=2, default=[132.84, 531.36])
    parser.add_argument("--eco", type=pathlib.Path, help="DEF of the ECO layout")
    parser.add_argument("--start", type=pathlib.Path, help="DEF of the layout that the ECO started from")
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
    needed = set()
    if args.eco and args.start:
        start = placed_cells(args.start)
        added = [place for name, place in placed_cells(args.eco).items() if name not in start]
        needed = {(int(x // (args.die[0] / COLUMNS)), int(y // (args.die[1] / ROWS))) for x, y in added}
        left = sorted(needed - union)
        print(f"windows with added cells: {len(needed)} ({len(added)} cells), covered {len(needed & union)}, "
              f"left {len(left)}")
        for column, row in left:
            print(f"left: column {column}, row {row}")
    # '#' drawn, 'o' holds added cells and drawn, 'x' holds added cells and not drawn
    for row in range(ROWS - 1, -1, -1):
        line = ""
        for column in range(COLUMNS):
            cell = (column, row)
            if cell in needed:
                line += "o" if cell in union else "x"
            else:
                line += "#" if cell in union else "."
        print(line)


if __name__ == "__main__":
    main()
