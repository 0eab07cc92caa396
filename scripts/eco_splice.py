#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_splice.py: new wiring of an ECO's nets into the patched DEF
# ----------------------------------------------------------------------------

import argparse
import re
import sys

from def_nets import net_entries, read_listed, resolve_names, split_entry, via_names, wiring_spans

NONDEFAULT_RULE = re.compile(r"\s+\+ NONDEFAULTRULE \S+(?=\s)")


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

    listed, problems = resolve_names(read_listed(args.nets), patched_entries)
    for problem in problems:
        print(f"ECO net {problem} in the patched DEF")
    missing = sorted(set(listed.values()) - set(routed_entries))
    for name in missing[:20]:
        print(f"ECO net {name} is not in the routed DEF")
    if problems or missing:
        sys.exit(f"{len(problems) + len(missing)} ECO nets not found")

    # The routing session may define vias of its own, which the patched DEF
    # would then lack
    new_vias = via_names(routed) - via_names(patched)

    # New entries, by their offsets in the patched DEF. A listed net was
    # routed without a non-default rule, so its entry drops the rule's name.
    replacements = []
    unrouted = []
    unruled = 0
    for name in sorted(set(listed.values())):
        start, end = patched_entries[name]
        entry, _ = split_entry(patched[start:end])
        entry, count = NONDEFAULT_RULE.subn("", entry)
        unruled += count
        head = entry[:entry.rindex(";")].rstrip()

        routed_start, routed_end = routed_entries[name]
        routed_entry = routed[routed_start:routed_end]
        spans = wiring_spans(routed_entry)
        if not spans:
            replacements.append((start, end, entry))
            unrouted.append(name)
            continue

        # The routed entry's own line break and indent go ahead of its wiring
        lead_start = len(routed_entry[:spans[0][0]].rstrip())
        lead = routed_entry[lead_start:spans[0][0]]
        body = "".join(routed_entry[span_start:span_end] for span_start, span_end in spans)
        used = new_vias & set(re.findall(r"\S+", body))
        if used:
            sys.exit(f"ECO net {name} uses vias that the patched DEF does not define: {' '.join(sorted(used))}")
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
    for name in unrouted[:20]:
        print(f"ECO net {name}: no wiring in the routed DEF")
    print(f"Spliced {len(replacements)} nets into {args.output}, {len(unrouted)} without wiring, "
          f"{unruled} without their non-default rule")


if __name__ == "__main__":
    main()
