#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# move_pin.py: deliberate test bug, move one signal pin of an abstract
# ----------------------------------------------------------------------------

# Without --south, the first shape of host_rd_ready moves one M5 track
# (0.08 um) to the east. With --south, it moves onto the south edge, where
# no pin of an outline of its own may lie.

import re
import sys

args = [arg for arg in sys.argv[1:] if arg != "--south"]
south = "--south" in sys.argv[1:]
source, target = args
with open(source) as handle:
    text = handle.read()

match = re.search(r"PIN host_rd_ready\b.*?RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", text, re.S)
if not match:
    sys.exit(f"no shape of host_rd_ready in {source}")
left, bottom, right, top = (float(value) for value in match.groups())
if south:
    centre = (left + right) / 2
    moved = f"{centre - 0.012:g} 0 {centre + 0.012:g} {top - bottom:g}"
else:
    moved = f"{left + 0.08:g} {bottom:g} {right + 0.08:g} {top:g}"
text = text[:match.start(1)] + moved + text[match.end(4):]

with open(target, "w") as handle:
    handle.write(text)
