#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_route_check.py: ECO wiring against the released layout
# ----------------------------------------------------------------------------

import argparse
import sys

from def_nets import connections, net_entries, read_listed, resolve_names, section, split_entry

LISTED_FAULTS = 50


def read_def(path):
    with open(path) as file:
        text = file.read()
    begin, end = section(text, "SPECIALNETS")
    nets = {}
    for name, (start, stop) in net_entries(text).items():
        head, wiring = split_entry(text[start:stop])
        nets[name] = (wiring, connections(head))
    return text[begin:end], nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="released DEF")
    parser.add_argument("--eco", required=True, help="DEF after the ECO")
    parser.add_argument("--nets", required=True, help="ECO nets, one a line")
    args = parser.parse_args()

    base_special, base = read_def(args.base)
    eco_special, eco = read_def(args.eco)
    faults = []

    found, problems = resolve_names(read_listed(args.nets), eco)
    faults += [f"listed {problem} in the ECO DEF" for problem in problems]
    listed = set(found.values())

    # Supply wiring
    if base_special != eco_special:
        faults.append("SPECIALNETS differ")

    # Held nets: same wiring text, and no pin gained or lost without routing
    held = 0
    for name in sorted(set(base) | set(eco)):
        if name in listed:
            continue
        if name not in eco:
            faults.append(f"{name}: removed, not listed")
        elif name not in base:
            faults.append(f"{name}: added, not listed")
        elif base[name][0] != eco[name][0]:
            faults.append(f"{name}: wiring differs")
        elif base[name][1] != eco[name][1]:
            faults.append(f"{name}: pins differ, not listed")
        else:
            held += 1

    # ECO nets: routed unless they have fewer than two pins
    rerouted = 0
    new = 0
    for name in sorted(listed):
        wiring, pins = eco[name]
        if not wiring and len(pins) > 1:
            faults.append(f"{name}: listed, not routed")
        if name not in base:
            new += 1
            continue
        rerouted += 1
        if wiring == base[name][0] and pins != base[name][1]:
            faults.append(f"{name}: pins differ, wiring is the base's")

    print(f"{held} nets held, {rerouted} rerouted, {new} new")
    for fault in faults[:LISTED_FAULTS]:
        print(f"FAIL {fault}")
    if len(faults) > LISTED_FAULTS:
        print(f"FAIL ... and {len(faults) - LISTED_FAULTS} more")
    if faults:
        print(f"ECO wiring check: FAIL, {len(faults)} faults")
        sys.exit(1)
    print("ECO wiring check: PASS")


if __name__ == "__main__":
    main()
