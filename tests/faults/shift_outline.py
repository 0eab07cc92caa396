#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# shift_outline.py: deliberate test bug, widen the die of a DEF
# ----------------------------------------------------------------------------

import re
import sys

path = sys.argv[1]
with open(path) as handle:
    text = handle.read()

# One site (0.054 um) more on the east side
pattern = r"(DIEAREA \( -?\d+ -?\d+ \) \( )(-?\d+)( -?\d+ \))"
text, count = re.subn(pattern, lambda match: f"{match.group(1)}{int(match.group(2)) + 54}{match.group(3)}", text)
if count != 1:
    sys.exit(f"no DIEAREA in {path}")

with open(path, "w") as handle:
    handle.write(text)
