#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# remove_spares.py: deliberate test bug, strip spares from a corner
# ----------------------------------------------------------------------------

import re
import sys
from collections import defaultdict

path = sys.argv[1]
with open(path) as handle:
    text = handle.read()

units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
rows = [tuple(int(v) for v in match.groups())
        for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+)", text, re.M)]
if not rows:
    sys.exit(f"no ROW lines in {path}")
west = min(row[0] for row in rows)
east = max(row[0] + row[2] * row[3] for row in rows)
south = min(row[1] for row in rows)
north = max(row[1] for row in rows)

# ----------------------------------------------------------------------------
# Sets in the north-east sixth of the core
# ----------------------------------------------------------------------------

components = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
entries = [entry for entry in re.split(r"(?<=;)\n", components.group(2)) if entry.strip()]
places = defaultdict(list)
for entry in entries:
    match = re.match(r"\s*-\s+(spare_(\d+)_\w+)\s+\S+\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)", entry)
    if match:
        places[match.group(2)].append((match.group(1), int(match.group(3)), int(match.group(4))))

removed = set()
sets = 0
for cells in places.values():
    x = sum(cell[1] for cell in cells) / len(cells)
    y = sum(cell[2] for cell in cells) / len(cells)
    if x >= west + 2 * (east - west) / 3 and y >= (south + north) / 2:
        removed.update(cell[0] for cell in cells)
        sets += 1
if not removed:
    sys.exit(f"no spare set in the north-east sixth of {path}")

kept = [entry for entry in entries if re.match(r"\s*-\s+(\S+)", entry).group(1) not in removed]
text = text[:components.start()] + f"COMPONENTS {len(kept)} ;\n" + "\n".join(kept) + "\n" + text[components.end(2):]

# ----------------------------------------------------------------------------
# Nets
# ----------------------------------------------------------------------------

# A removed flop's scan input and output nets are joined, so that its chain
# stays whole and only the spares are missing.
nets = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", text, re.S | re.M)
records = [record for record in re.split(r"(?<=;)\n", nets.group(2)) if record.strip()]
parent = {}


def find(net):
    while parent.get(net, net) != net:
        net = parent[net]
    return net


pins = {}
order = []
flop_nets = defaultdict(dict)
for record in records:
    name = re.match(r"\s*-\s+(\S+)", record).group(1)
    head = re.split(r"\s\+\s", record)[0]
    connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    pins[name] = (record, connections)
    order.append(name)
    for component, pin in connections:
        if component in removed and pin in ("SI", "QN"):
            flop_nets[component][pin] = name

for flop, ends in flop_nets.items():
    if len(ends) == 2:
        parent[find(ends["QN"])] = find(ends["SI"])

groups = defaultdict(list)
for name in order:
    groups[find(name)].append(name)

written = []
for name in order:
    if find(name) != name:
        continue
    members = groups[name]
    touched = len(members) > 1 or any(component in removed for component, _ in pins[name][1])
    if not touched:
        written.append(pins[name][0])
        continue
    if any("ROUTED" in pins[member][0] for member in members):
        sys.exit(f"net {name} is routed: the fault is made on a placed DEF")
    head = re.split(r"\s\+\s", pins[name][0])[0]
    tail = pins[name][0][len(head):].strip()
    connections = [f"( {component} {pin} )" for member in members for component, pin in pins[member][1]
                   if component not in removed]
    if connections:
        written.append(f"    - {name} " + " ".join(connections) + f" {tail}")

body = "\n".join(written) + "\n"
text = text[:nets.start()] + f"NETS {len(written)} ;\n" + body + text[nets.end(2):]

with open(path, "w") as handle:
    handle.write(text)
print(f"removed {len(removed)} spare cells of {sets} sets")
