#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_layers.py: wiring of an ECO's nets by layer, before and after
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter, defaultdict

from def_nets import net_entries, plain_name, split_entry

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
    nets = {}
    for name, (start, end) in net_entries(text).items():
        head, statements = split_entry(text[start:end])
        pins = frozenset(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+")[0]))
        nets[plain_name(name)] = (pins, wiring_layers(statements), wiring_boxes(statements))
    return nets, tuple(int(value) for value in die.groups())


def main():
    parser = argparse.ArgumentParser(description="Wiring of an ECO's nets by layer, before and after.")
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--windows", default="18x10", help="columns x rows of the sign-off DRC windows")
    args = parser.parse_args()

    listed = [line.strip() for line in open(args.nets) if line.strip()]
    base, die = read(args.base)
    eco, _ = read(args.eco)

    # New nets, tie nets that lost spare inputs, and nets of release 1.1
    # whose pins changed
    classes = {}
    for name in listed:
        if name not in eco:
            sys.exit(f"eco_layers: {name} is not in {args.eco}")
        if name not in base:
            classes[name] = "new"
        elif re.match(r"spare_\d+_low$", name):
            classes[name] = "tie"
        else:
            classes[name] = "existing"

    before = defaultdict(Counter)
    after = defaultdict(Counter)
    for name, kind in classes.items():
        if kind != "new":
            before[kind].update(base[name][1])
        after[kind].update(eco[name][1])
    layers = sorted({layer for table in (before, after) for counts in table.values() for layer in counts},
                    key=lambda layer: (int(layer[1:]), layer[0] == "V"))

    print(f"nets: {len(listed)} ({', '.join(f'{kind} {sum(1 for k in classes.values() if k == kind)}' for kind in ('new', 'existing', 'tie'))})")
    print(f"{'layer':<6} {'new':>6} {'existing before':>16} {'after':>6} {'tie before':>11} {'after':>6}")
    for layer in layers:
        print(f"{layer:<6} {after['new'][layer]:>6} {before['existing'][layer]:>16} {after['existing'][layer]:>6} "
              f"{before['tie'][layer]:>11} {after['tie'][layer]:>6}")

    # Windows of the die that the old or new wiring of the listed nets crosses
    columns, rows = (int(value) for value in args.windows.split("x"))
    width = (die[2] - die[0]) / columns
    height = (die[3] - die[1]) / rows
    crossed = set()
    for name, kind in classes.items():
        boxes = eco[name][2] + (base[name][2] if kind != "new" else [])
        for x0, y0, x1, y1 in boxes:
            for column in range(int((x0 - die[0]) // width), int((x1 - die[0]) // width) + 1):
                for row in range(int((y0 - die[1]) // height), int((y1 - die[1]) // height) + 1):
                    crossed.add((min(column, columns - 1), min(row, rows - 1)))
    print(f"windows of {columns} x {rows} crossed: {len(crossed)}")
    for column, row in sorted(crossed):
        print(f"  window column {column} row {row}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
