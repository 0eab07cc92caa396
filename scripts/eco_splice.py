#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_splice.py: new wiring of an ECO's nets into the patched DEF
# ----------------------------------------------------------------------------

import argparse
import sys

from def_nets import net_entries, plain_name, split_entry, wiring_spans


def read_names(path):
    with open(path) as file:
        return [line.strip() for line in file if line.strip()]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True, help="patched DEF, ECO nets without wiring")
    parser.add_argument("--routed", required=True, help="DEF of the routing session")
    parser.add_argument("--nets", required=True, help="ECO nets, one a line")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.patched) as file:
        patched = file.read()
    with open(args.routed) as file:
        routed = file.read()
    patched_entries = net_entries(patched)
    routed_entries = net_entries(routed)
    patched_names = {plain_name(name): name for name in patched_entries}
    routed_names = {plain_name(name): name for name in routed_entries}

    # New entries, by their offsets in the patched DEF
    replacements = []
    for listed in read_names(args.nets):
        key = plain_name(listed)
        if key not in patched_names or key not in routed_names:
            sys.exit(f"ECO net {listed} is missing from the patched or the routed DEF")

        start, end = patched_entries[patched_names[key]]
        entry, _ = split_entry(patched[start:end])
        head = entry[:entry.rindex(";")].rstrip()

        routed_start, routed_end = routed_entries[routed_names[key]]
        routed_entry = routed[routed_start:routed_end]
        spans = wiring_spans(routed_entry)
        if not spans:
            replacements.append((start, end, entry))
            print(f"ECO net {listed}: no wiring in the routed DEF")
            continue

        # The routed entry's own line break and indent go ahead of its wiring
        lead_start = len(routed_entry[:spans[0][0]].rstrip())
        lead = routed_entry[lead_start:spans[0][0]]
        body = "".join(routed_entry[span_start:span_end] for span_start, span_end in spans)
        replacements.append((start, end, head + lead + body.rstrip() + " ;\n"))

    pieces = []
    position = 0
    for start, end, text in sorted(replacements):
        pieces.append(patched[position:start])
        pieces.append(text)
        position = end
    pieces.append(patched[position:])

    with open(args.output, "w") as file:
        file.write("".join(pieces))
    print(f"Spliced {len(replacements)} nets into {args.output}")


if __name__ == "__main__":
    main()
