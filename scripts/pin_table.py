#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pin_table.py: east-edge pin places from an abstract digest
# ----------------------------------------------------------------------------

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description="Centres of the pins on one layer of an abstract digest.")
    parser.add_argument("digest", help="output of scripts/lef_digest.py")
    parser.add_argument("--layer", required=True)
    args = parser.parse_args()
    rows = []
    with open(args.digest) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 9 or words[0] != "pin" or words[4] != args.layer:
                continue
            x1, y1, x2, y2 = (float(value) for value in words[5:9])
            rows.append((y1, words[1], (x1 + x2) / 2, (y1 + y2) / 2))
    if not rows:
        print(f"pin_table: no pin on {args.layer} in {args.digest}", file=sys.stderr)
        return 2
    names = [row[1] for row in rows]
    if len(set(names)) != len(names):
        print("pin_table: a pin has more than one shape", file=sys.stderr)
        return 2
    print(f"# Pins on {args.layer} of the abstract of release 1.2, south to north, written by")
    print(f"# scripts/pin_table.py --layer {args.layer} tests/reference/abstract_release_1.2.txt")
    print("# name  centre x (um)  centre y (um)")
    for _, name, x, y in sorted(rows):
        print(f"{name} {x:.4f} {y:.4f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
