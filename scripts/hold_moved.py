#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# hold_moved.py: hold slack of a changed layout against its base
# ----------------------------------------------------------------------------

import argparse
import sys

from hold_gap import InputError, read_table

MOVED_PS = 0.05
NEAR_PS = 15.0
LISTED = 10


def main():
    parser = argparse.ArgumentParser(description="Hold slack of a changed layout against its base, per endpoint.")
    parser.add_argument("--base", required=True, help="final-stage table of the base layout")
    parser.add_argument("--changed", required=True, help="final-stage table of the changed layout")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--mode", default="func")
    args = parser.parse_args()

    try:
        base = read_table(args.base, "final", args.mode, [args.corner])[args.corner]
        changed = read_table(args.changed, "final", args.mode, [args.corner])[args.corner]
    except InputError as error:
        print(f"hold_moved: {error}", file=sys.stderr)
        return 2

    common = sorted(set(base) & set(changed))
    added = sorted(set(changed) - set(base))
    removed = sorted(set(base) - set(changed))
    moves = sorted(((changed[name][0] - base[name][0], name) for name in common))
    moved = [(delta, name) for delta, name in moves if abs(delta) > MOVED_PS]
    near = [name for name in common if base[name][0] <= NEAR_PS]
    near_moved = [(delta, name) for delta, name in moved if base[name][0] <= NEAR_PS]

    print(f"hold at {args.corner}, mode {args.mode}: {len(common)} endpoints in both layouts, "
          f"{len(added)} only in the changed one, {len(removed)} only in the base")
    print(f"moved by more than {MOVED_PS} ps: {len(moved)}; of the {len(near)} base endpoints within "
          f"{NEAR_PS:g} ps of hold, {len(near_moved)} moved")
    if moves:
        print(f"largest loss {moves[0][0]:+.2f} ps ({moves[0][1]}), largest gain {moves[-1][0]:+.2f} ps ({moves[-1][1]})")
    worst_base = min(value for value, _ in base.values())
    worst_changed = min(value for value, _ in changed.values())
    print(f"worst hold: base {worst_base:.2f} ps, changed {worst_changed:.2f} ps")
    print(f"endpoints that lost the most (ps, base slack -> changed slack), {min(LISTED, len(moved))} of {len(moved)}:")
    for delta, name in moved[:LISTED]:
        if delta >= 0:
            break
        print(f"  {delta:+7.2f}  {base[name][0]:7.2f} -> {changed[name][0]:7.2f}  {name}")
    for name in added:
        print(f"  new endpoint {changed[name][0]:7.2f}  {name} ({changed[name][1]})")
    for name in removed:
        print(f"  endpoint gone {base[name][0]:7.2f}  {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
