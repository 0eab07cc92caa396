#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# enable_from_port.py: deliberate test bug, a gate enable on a port net
# ----------------------------------------------------------------------------

# The ENA pin of the first clock gate whose name matches --gate leaves its
# net for the net of --port. The gate's name goes to standard output.

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--gate", required=True, help="regular expression on the gate's instance name")
parser.add_argument("--port", required=True)
parser.add_argument("source")
parser.add_argument("target")
args = parser.parse_args()

with open(args.source) as handle:
    text = handle.read()

# ----------------------------------------------------------------------------
# Gate
# ----------------------------------------------------------------------------

components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
if not components:
    sys.exit(f"no COMPONENTS section in {args.source}")
gate = None
for match in re.finditer(r"^\s*-\s+(\S+)\s+(ICG\w+)", components.group(1), re.M):
    if re.fullmatch(args.gate, match.group(1).replace("\\", "")):
        gate = match.group(1)
        break
if gate is None:
    sys.exit(f"no clock gate matching {args.gate} in {args.source}")

# ----------------------------------------------------------------------------
# Nets
# ----------------------------------------------------------------------------

nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
if not nets:
    sys.exit(f"no NETS section in {args.source}")
records = list(re.finditer(r"^\s*-\s+(\S+)\s.*?;\s*$", nets.group(1), re.S | re.M))

pin = re.compile(r"\(\s*" + re.escape(gate) + r"\s+ENA\s*\)")
enable = [record for record in records if pin.search(record.group(0))]
port = [record for record in records if re.search(r"\(\s*PIN\s+" + re.escape(args.port) + r"\s*\)", record.group(0))]
if len(enable) != 1:
    sys.exit(f"{gate} ENA is on {len(enable)} nets in {args.source}, expected one")
if len(port) != 1:
    sys.exit(f"port {args.port} is on {len(port)} nets in {args.source}, expected one")
if enable[0].start() == port[0].start():
    sys.exit(f"{gate} ENA is already on the net of {args.port}")

# The later record is edited first, so that the earlier one keeps its offsets
offset = nets.start(1)
edits = [
    (enable[0], lambda record: pin.sub("", record, count=1)),
    (port[0], lambda record: record.replace(f" {port[0].group(1)} ", f" {port[0].group(1)} ( {gate} ENA ) ", 1)),
]
for record, edit in sorted(edits, key=lambda item: item[0].start(), reverse=True):
    start = offset + record.start()
    end = offset + record.end()
    text = text[:start] + edit(text[start:end]) + text[end:]

with open(args.target, "w") as handle:
    handle.write(text)
print(gate.replace("\\", ""))
