#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# loose_spare.py: deliberate test bug, a spare input off its tie net
# ----------------------------------------------------------------------------

import re
import sys

path = sys.argv[1]
with open(path) as handle:
    text = handle.read()

# Input A of one spare NAND2 leaves its tie net for the scan enable, and its
# output stays open, so the spare is neither free nor in use.
pin = "( spare_05_nand2 A )"
tie = re.search(r"^\s*- spare_05_low .*?;\n", text, re.S | re.M)
if not tie or pin not in tie.group(0):
    sys.exit(f"{pin} not on spare_05_low in {path}")
text = text[:tie.start()] + tie.group(0).replace(pin, "", 1) + text[tie.end():]
target = re.search(r"^(\s*- scan_en )", text, re.M)
if not target:
    sys.exit(f"no net scan_en in {path}")
text = text[:target.end()] + pin + " " + text[target.end():]

with open(path, "w") as handle:
    handle.write(text)
