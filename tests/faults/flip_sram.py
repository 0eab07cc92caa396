#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# flip_sram.py: deliberate test bug, flip one SRAM in a DEF
# ----------------------------------------------------------------------------

# u_sram_0 is mirrored about its vertical axis in place: a mirrored one
# (release 1.3's pairs) comes out unmirrored, an unmirrored one (the
# register-file row) mirrored.

import re
import sys

FLIPPED = {"N": "FN", "FN": "N", "S": "FS", "FS": "S", "E": "FE", "FE": "E", "W": "FW", "FW": "W"}

path = sys.argv[1]
with open(path) as handle:
    text = handle.read()

pattern = r"(-\s+u_align\.u_sram_0\.u_macro\s+fakeregfile_\w+\s+\+\s+(?:PLACED|FIXED)\s+\(\s*-?\d+\s+-?\d+\s*\)\s+)(\S+)"
matches = list(re.finditer(pattern, text))
if len(matches) != 1 or matches[0].group(2) not in FLIPPED:
    sys.exit(f"u_sram_0 not found once with a known orientation in {path}")
match = matches[0]
text = text[:match.start(2)] + FLIPPED[match.group(2)] + text[match.end(2):]

with open(path, "w") as handle:
    handle.write(text)
print(f"u_sram_0 {match.group(2)} -> {FLIPPED[match.group(2)]}")
