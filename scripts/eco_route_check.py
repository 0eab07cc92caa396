#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_route_check.py: ECO wiring against the released layout
# ----------------------------------------------------------------------------

import argparse
import sys

from def_nets import net_entries, plain_name, section, split_entry


def read_def(path):
    with open(path) as file:
        text = file.read()
    begin, end = section(text, "SPECIALNETS")
    nets = {}
    for name, (start, stop) in net_entries(text).items():
        head, wiring = split_entry(text[start:stop])
        nets[plain_name(name)] = (wiring, head.count("("))
    return text[begin:end], nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="released DEF")
    parser.add_argument("--eco", required=True, help="DEF after the ECO")
    parser.add_argument("--nets", required=True, help="ECO nets, one a line")
    args = parser.parse_args()

    with open(args.nets) as file:
        listed = {plain_name(line.strip()) for line in file if line.strip()}
    base_special, base = read_def(args.base)
    eco_special, eco = read_def(args.eco)
    faults = []

    # Supply wiring
    if base_special != eco_special:
        faults.append("SPECIALNETS differ")

    # Held nets
    for name in sorted(set(base) | set(eco)):
        if name in listed:
            continue
        if name not in eco:
            faults.append(f"{name}: removed")
        elif name not in base:
            faults.append(f"{name}: added, not listed")
        elif base[name][0] != eco[name][0]:
            faults.append(f"{name}: wiring differs")

    # ECO nets
    rerouted = 0
    for name in sorted(listed):
        if name not in eco:
            faults.append(f"{name}: listed, not in the ECO DEF")
            continue
        net_wiring, pins = eco[name]
        if not net_wiring and pins > 1:
            faults.append(f"{name}: listed, not routed")
        if name not in base or base[name][0] != net_wiring:
            rerouted += 1

    held = len([name for name in eco if name not in listed])
    print(f"held nets: {held}, listed nets: {len(listed)}, rerouted nets: {rerouted}")
    for fault in faults[:50]:
        print(f"FAIL {fault}")
    if len(faults) > 50:
        print(f"FAIL ... and {len(faults) - 50} more")
    if faults:
        print(f"ECO wiring check: FAIL, {len(faults)} differences")
        sys.exit(1)
    print("ECO wiring check: PASS")


if __name__ == "__main__":
    main()
