#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# signoff_slacks.py: worst setup and hold slacks of a sign-off run
# ----------------------------------------------------------------------------

import argparse
import json
import sys

MODES = ["func", "shift"]

# Setup is signed off at the slow corner, hold at both
COLUMNS = [("setup", "SS"), ("hold", "SS"), ("hold", "FF")]


def main():
    parser = argparse.ArgumentParser(description="Worst setup and hold slacks of a sign-off report.json, in ps.")
    parser.add_argument("report", help="report.json of a sign-off run")
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"signoff_slacks: {args.report}: {error}", file=sys.stderr)
        return 2
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict):
        print(f"signoff_slacks: {args.report}: no figures table", file=sys.stderr)
        return 2

    slacks = {}
    missing = []
    for mode in MODES:
        for check, corner in COLUMNS:
            key = f"{check}_slack_{mode}_{corner}_ns"
            value = figures.get(key)
            if isinstance(value, (int, float)) and not isinstance(value, bool):
                slacks[mode, check, corner] = 1e3 * value
            else:
                missing.append(key)
    if missing:
        print(f"signoff_slacks: {args.report}: missing or not a number: {', '.join(missing)}", file=sys.stderr)
        return 2

    print(f"{'Mode':<8}" + "".join(f"{f'{check} {corner} ps':>14}" for check, corner in COLUMNS))
    for mode in MODES:
        print(f"{mode:<8}" + "".join(f"{slacks[mode, check, corner]:14.1f}" for check, corner in COLUMNS))
    for mode in MODES:
        for check, corner in COLUMNS:
            print(f"FIGURE {check}_slack_{mode}_{corner}_ps {slacks[mode, check, corner]:.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
