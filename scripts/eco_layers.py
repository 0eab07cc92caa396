#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_layers.py: wiring of an ECO's nets by layer, before and after
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter

from def_nets import net_entries, read_listed, resolve_names, split_entry

LAYER = re.compile(r"^(M\d+|V\d+)$")
VIA_LAYER = re.compile(r"^VIA(\d)(\d)")


def wiring_layers(statements):
    """Segments a metal layer and vias a cut layer, from DEF wiring text"""
    counts = Counter()
    for statement in statements:
        for part in re.split(r"\bNEW\b", statement):
            tokens = part.replace("(", " ( ").replace(")", " ) ").split()
            layer = next((token for token in tokens if LAYER.match(token)), None)
            if layer is None:
                continue
            points = part.count("(")
            rect = "RECT" in tokens
            counts[layer] += 1 if rect else max(points - 1, 0)
            for token in tokens:
                via = VIA_LAYER.match(token)
                if via:
                    counts[f"V{via.group(1)}"] += 1
    return counts


def wiring_boxes(statements):
    """Bounding box of each segment and via, in DEF units"""
    boxes = []
    for statement in statements:
        for part in re.split(r"\bNEW\b", statement):
            points = []
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", part):
                if x == "*" and not points or y == "*" and not points:
                    continue
                x = points[-1][0] if x == "*" else int(x)
                y = points[-1][1] if y == "*" else int(y)
                points.append((x, y))
            if "RECT" in part.split() and points:
                continue
            for first, second in zip(points, points[1:] or points):
                boxes.append((min(first[0], second[0]), min(first[1], second[1]),
                              max(first[0], second[0]), max(first[1], second[1])))
    return boxes


def read(path):
    text = open(path).read()
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    nets = {}
    for name, (start, end) in net_entries(text).items():
        _, statements = split_entry(text[start:end])
        nets[name] = (wiring_layers(statements), wiring_boxes(statements))
    return nets, tuple(int(value) for value in die.groups()), int(units.group(1))


def windows_crossed(boxes, die, columns, rows):
    """Grid windows of the die, as column and row, that the boxes touch"""
    width = (die[2] - die[0]) / columns
    height = (die[3] - die[1]) / rows
    crossed = set()
    for x0, y0, x1, y1 in boxes:
        for column in range(int((x0 - die[0]) // width), int((x1 - die[0]) // width) + 1):
            for row in range(int((y0 - die[1]) // height), int((y1 - die[1]) // height) + 1):
                crossed.add((min(max(column, 0), columns - 1), min(max(row, 0), rows - 1)))
    return crossed


def main():
    parser = argparse.ArgumentParser(description="Wiring of an ECO's nets by layer, before and after.")
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--windows", default="18x10", help="columns x rows of the sign-off DRC windows")
    args = parser.parse_args()

    base, die, units = read(args.base)
    eco, eco_die, _ = read(args.eco)
    if eco_die != die:
        sys.exit(f"eco_layers: die {eco_die} of {args.eco} is not the base's {die}")
    found, problems = resolve_names(read_listed(args.nets), eco)
    if problems:
        sys.exit(f"eco_layers: {problems[0]} in {args.eco}")
    new = sorted(name for name in set(found.values()) if name not in base)
    existing = sorted(name for name in set(found.values()) if name in base)

    new_after = Counter()
    existing_before = Counter()
    existing_after = Counter()
    for name in new:
        new_after.update(eco[name][0])
    for name in existing:
        existing_before.update(base[name][0])
        existing_after.update(eco[name][0])
    layers = sorted(set(new_after) | set(existing_before) | set(existing_after),
                    key=lambda layer: (int(layer[1:]), layer[0] == "V"))

    print(f"nets: {len(new) + len(existing)} (new {len(new)}, existing {len(existing)})")
    print(f"{'layer':<6} {'new':>6} {'existing before':>16} {'after':>6}")
    for layer in layers:
        print(f"{layer:<6} {new_after[layer]:>6} {existing_before[layer]:>16} {existing_after[layer]:>6}")

    # Windows that the old or new wiring of the listed nets crosses, on the
    # grid that sign-off DRC draws its windows from
    columns, rows = (int(value) for value in args.windows.split("x"))
    boxes = [box for name in new + existing for box in eco[name][1]]
    boxes += [box for name in existing for box in base[name][1]]
    crossed = windows_crossed(boxes, die, columns, rows)
    size = f"{(die[2] - die[0]) / units:g}x{(die[3] - die[1]) / units:g}"
    print(f"windows of {columns} x {rows} crossed: {len(crossed)} of {columns * rows}")
    for row in reversed(range(rows)):
        print("  " + "".join("o" if (column, row) in crossed else "." for column in range(columns)))
    print(f"die: {size}")
    print(f"wanted: {' '.join(f'{column},{row}' for column, row in sorted(crossed))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
