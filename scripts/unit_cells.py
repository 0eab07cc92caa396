#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# unit_cells.py: the unit of every logic cell, for placement regions
# ----------------------------------------------------------------------------

# Cells are assigned as in the unit picture (flow/unit_picture.py): by
# their name where a unit's name prefixes it, else by the nearest named
# cells of their output cone, then of their input cone. The DEF need not be
# placed. Writes one line a logic cell: the instance name, escaped as in
# the DEF and the database, and the unit.

import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import unit_picture  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Unit of each logic cell of a DEF with nets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    sizes, outputs = unit_picture.read_lef(args.lef)
    units, die, components, pins, keepouts, nets = unit_picture.read_def(args.def_file, require_placed=False)
    labels = unit_picture.assign_units(components, nets, outputs)
    logic_units = {name for prefix, name, color in unit_picture.UNITS}

    counts = collections.Counter()
    areas = collections.Counter()
    lines = []
    for cell in sorted(components):
        unit = labels.get(cell)
        if unit not in logic_units:
            continue
        master = components[cell][0]
        if master not in sizes:
            sys.exit(f"{cell}: no LEF size of {master}")
        counts[unit] += 1
        areas[unit] += sizes[master][0] * sizes[master][1]
        lines.append(f"{cell} {unit.replace(' ', '_')}\n")
    if not lines:
        sys.exit(f"{args.def_file}: no logic cell assigned to a unit")

    with open(args.output, "w") as handle:
        handle.writelines(lines)
    for unit in sorted(counts):
        print(f"{unit:12s} {counts[unit]:6d} cells {areas[unit]:8.1f} um2")
    return 0


if __name__ == "__main__":
    sys.exit(main())
