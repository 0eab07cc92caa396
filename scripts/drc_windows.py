#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# drc_windows.py: die windows that sign-off DRC draws have checked
# ----------------------------------------------------------------------------

import argparse
import glob
import os
import re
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


def def_covers(path, macro_size):
    """Placement blockages and macros of a DEF, as (name, box in um)"""
    covers = []
    scale = None
    macro = re.compile(r"^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;")
    with open(path) as handle:
        section = None
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith(("COMPONENTS", "BLOCKAGES")):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "COMPONENTS":
                found = macro.match(line)
                if found and found.group(2).startswith("fakeregfile"):
                    x, y = int(found.group(3)) / scale, int(found.group(4)) / scale
                    w, h = macro_size if found.group(5) in ("N", "S", "FN", "FS") else macro_size[::-1]
                    covers.append((found.group(1).split(".")[1], (x, y, x + w, y + h)))
            elif section == "BLOCKAGES" and "PLACEMENT" in line:
                numbers = [int(value) / scale for value in re.findall(r"-?\d+", line)]
                covers.append(("keep-out", tuple(numbers[:4])))
    if scale is None or not covers:
        raise SystemExit(f"FAIL {path}: no units, macros or placement blockages")
    return covers


def main():
    parser = argparse.ArgumentParser(description="Die windows that sign-off DRC draws have checked.")
    parser.add_argument("--die", required=True, help="die width x height in um")
    parser.add_argument("--windows", default="18x10", help="columns x rows")
    parser.add_argument("--wanted", default="", help="windows to reach, as column,row pairs with spaces")
    parser.add_argument("--def", dest="def_file", help="final DEF: list each window not drawn with the share "
                        "of it under the placement blockage (keep-out) and each macro")
    parser.add_argument("--macro-size", default="8.36x28.0", help="macro width x height in um, for --def")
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
    if args.def_file:
        covers = def_covers(args.def_file, tuple(float(value) for value in args.macro_size.split("x")))
        width, height = die[0] / columns, die[1] / rows
        missing = [(column, row) for column in range(columns) for row in range(rows) if (column, row) not in union]
        print(f"windows not drawn: {len(missing)} of {columns * rows}")
        for column, row in missing:
            box = (column * width, row * height, (column + 1) * width, (row + 1) * height)
            shares = []
            for name, cover in covers:
                x = max(0.0, min(box[2], cover[2]) - max(box[0], cover[0]))
                y = max(0.0, min(box[3], cover[3]) - max(box[1], cover[1]))
                if x * y > 0:
                    shares.append(f"{name} {100.0 * x * y / (width * height):.1f}%")
            print(f"  not drawn: column {column} row {row}: {', '.join(shares) if shares else 'standard cells only'}")
    for row in reversed(range(rows)):
        line = "".join("#" if (column, row) in union else ("o" if (column, row) in wanted else ".")
                       for column in range(columns))
        print(f"  {line}")
    print("  #: drawn, o: wanted and not drawn")
    return 0


if __name__ == "__main__":
    sys.exit(main())
