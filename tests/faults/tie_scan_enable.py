#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# tie_scan_enable.py: fault copy with one clock gate's SE tied low
# ----------------------------------------------------------------------------

# The gate then opens in shift only when its functional enable is high, so
# the flops behind it stop shifting.

import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: tie_scan_enable.py INSTANCE NETLIST OUTPUT")
instance, source, target = sys.argv[1:]

with open(source) as handle:
    text = handle.read()

# A name with dots or brackets is an escaped identifier, closed by a space
if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", instance):
    name = re.escape(instance) + r"\b"
else:
    name = re.escape("\\" + instance) + r"\s"
matches = list(re.finditer(r"^\s*(\w+)\s+" + name + r"\s*\((.*?)\);", text, re.S | re.M))
if len(matches) != 1:
    sys.exit(f"{instance} found {len(matches)} times in {source}, expected once")
match = matches[0]

pin = list(re.finditer(r"\.SE\s*\(([^()]*)\)", match.group(2)))
if len(pin) != 1:
    sys.exit(f"{instance} ({match.group(1)}) has no SE pin in {source}")
start = match.start(2) + pin[0].start(1)
end = match.start(2) + pin[0].end(1)
text = text[:start] + "1'b0" + text[end:]

with open(target, "w") as handle:
    handle.write(text)
print(f"{instance} ({match.group(1)}) SE {pin[0].group(1).strip()} -> 1'b0")
