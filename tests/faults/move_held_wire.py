#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# move_held_wire.py: deliberate test bug, one held wire moved a track
# ----------------------------------------------------------------------------

# The first point of the first held net with wiring moves one M2 track
# (0.036 um) to the east, so the net's wiring text is no longer the base's.

import re
import sys

path, nets_path = sys.argv[1], sys.argv[2]
with open(nets_path) as handle:
    listed = {line.strip().replace("\\", "") for line in handle if line.strip()}
with open(path) as handle:
    text = handle.read()

nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
if not nets:
    sys.exit(f"no NETS section in {path}")
for entry in re.finditer(r"^\s*- (\S+) .*?(?<!\S);\n", nets.group(1), re.S | re.M):
    if entry.group(1).replace("\\", "") in listed:
        continue
    point = re.search(r"\+ ROUTED \S+ (?:TAPER )?\( (\d+) ", entry.group(0))
    if point:
        break
else:
    sys.exit(f"no held net with wiring in {path}")

offset = nets.start(1) + entry.start() + point.start(1)
moved = int(point.group(1)) + 36
text = text[:offset] + str(moved) + text[offset + len(point.group(1)):]
print(f"{entry.group(1)}: first point moved from x {point.group(1)} to {moved}")

with open(path, "w") as handle:
    handle.write(text)
