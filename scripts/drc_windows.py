#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# drc_windows.py: die windows that sign-off DRC draws have checked
# ----------------------------------------------------------------------------

import argparse
import glob
import os
import sys

import klayout.db as db

# Cut layers from V1 up. A window layout keeps every cell of the die, whose
# shapes end at V0, but only the wiring inside the window.
LAYERS = [(21, 0), (25, 0), (35, 0), (45, 0), (55, 0), (65, 0), (75, 0), (85, 0)]


def window_of(path, die, columns, rows):
    """Grid window that a clipped window layout covers most"""
    layout = db.Layout()
    layout.read(path)
    shapes = db.Region()
    for layer, datatype in LAYERS:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            shapes += db.Region(layout.top_cell().begin_shapes_rec(index))
    if shapes.is_empty():
        raise ValueError(f"{path}: no via shapes")
    box = shapes.bbox().to_dtype(layout.dbu)
    width = die[0] / columns
    height = die[1] / rows
    centre_column = int(box.center().x / width)
    centre_row = int(box.center().y / height)
    best = None
    for column in range(max(0, centre_column - 1), min(columns, centre_column + 2)):
        for row in range(max(0, centre_row - 1), min(rows, centre_row + 2)):
            window = db.DBox(column * width, row * height, (column + 1) * width, (row + 1) * height)
            count = shapes.interacting(db.Region(window.to_itype(layout.dbu))).count()
            if best is None or count > best[0]:
                best = (count, (column, row))
    return best[1]


def main():
    parser = argparse.ArgumentParser(description="Die windows that sign-off DRC draws have checked.")
    parser.add_argument("--die", required=True, help="die width x height in um")
    parser.add_argument("--windows", default="18x10", help="columns x rows")
    parser.add_argument("--wanted", default="", help="windows to reach, as column,row pairs with spaces")
    parser.add_argument("draws", nargs="+", help="drc folders of sign-off runs")
    args = parser.parse_args()

    die = tuple(float(value) for value in args.die.split("x"))
    columns, rows = (int(value) for value in args.windows.split("x"))
    union = set()
    for folder in args.draws:
        files = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        if not files:
            print(f"FAIL {folder}: no window layouts")
            return 1
        drawn = {window_of(path, die, columns, rows) for path in files}
        print(f"{folder}: {len(files)} windows, {len(drawn - union)} new, {len(union | drawn)} in all")
        union |= drawn

    wanted = {tuple(int(value) for value in pair.split(",")) for pair in args.wanted.split()}
    if wanted:
        missing = sorted(wanted - union)
        print(f"wanted windows drawn: {len(wanted) - len(missing)} of {len(wanted)}")
        for column, row in missing:
            print(f"  not drawn: column {column} row {row}")
    for row in reversed(range(rows)):
        line = "".join("#" if (column, row) in union else ("o" if (column, row) in wanted else ".")
                       for column in range(columns))
        print(f"  {line}")
    print("  #: drawn, o: wanted and not drawn")
    return 0


if __name__ == "__main__":
    sys.exit(main())
