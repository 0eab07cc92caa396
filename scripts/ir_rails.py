#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# ir_rails.py: worst static drop of each rail against its own limit
# ----------------------------------------------------------------------------

import argparse
import csv
import os
import sys


def worst_drop(path, supply, rail_volts):
    """Worst drop in volts and the pin where it sits"""
    worst = None
    with open(path, newline="") as handle:
        rows = csv.DictReader(handle)
        if rows.fieldnames is None or "Voltage" not in rows.fieldnames:
            raise ValueError(f"{path}: no Voltage column")
        for row in rows:
            volts = float(row["Voltage"])
            drop = rail_volts - volts if supply else volts
            if worst is None or drop > worst[0]:
                worst = (drop, row["Instance"], row["X location"], row["Y location"])
    if worst is None:
        raise ValueError(f"{path}: no pins")
    return worst


def main():
    parser = argparse.ArgumentParser(description="Worst static drop of VDD and VSS from the sign-off IR folder.")
    parser.add_argument("ir_dir", help="ir folder of a sign-off run")
    parser.add_argument("--volts", type=float, default=0.7, help="nominal supply")
    parser.add_argument("--vdd-max", type=float, required=True, help="percent")
    parser.add_argument("--vss-max", type=float, required=True, help="percent")
    args = parser.parse_args()

    failed = False
    for net, supply, limit in (("VDD", True, args.vdd_max), ("VSS", False, args.vss_max)):
        path = os.path.join(args.ir_dir, f"{net}.voltage.csv")
        try:
            drop, instance, x, y = worst_drop(path, supply, args.volts)
        except (OSError, ValueError, KeyError) as error:
            print(f"ir_rails: {error}", file=sys.stderr)
            return 2
        percent = 100.0 * drop / args.volts
        print(f"FIGURE ir_drop_{net.lower()}_pct {percent:.2f}")
        verdict = "PASS" if percent <= limit else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} {net} worst drop {1e3 * drop:.2f} mV ({percent:.2f}%, limit {limit:.2f}%)"
              f" at {instance} ({x}, {y}) um")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
