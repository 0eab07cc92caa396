#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# move_pin.py: deliberate test bug, move one signal pin of an abstract
# ----------------------------------------------------------------------------

import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()

# The first shape of host_rd_ready, one M5 track (0.08 um) to the east
match = re.search(r"PIN host_rd_ready\b.*?RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", text, re.S)
if not match:
    sys.exit(f"no shape of host_rd_ready in {source}")
moved = " ".join(f"{float(value) + (0.08 if index % 2 == 0 else 0.0):g}" for index, value in enumerate(match.groups()))
text = text[:match.start(1)] + moved + text[match.end(4):]

with open(target, "w") as handle:
    handle.write(text)
