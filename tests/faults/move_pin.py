#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# move_pin.py: deliberate test bug, move one signal pin of an abstract
# ----------------------------------------------------------------------------

# The first shape of host_rd_ready moves one M5 track (0.08 um) to the
# east. Moved to an edge instead (--edge, or from a layout's targets when
# they hold its abstract to pin edges), it goes to the middle of that edge
# on a layer that runs along it, so that only the edge is wrong. --targets
# picks the edge that no pin class of the layout uses.

import argparse
import re
import sys
import tomllib

EDGES = ["west", "east", "south", "north"]
EDGE_LAYERS = {"west": "M4", "east": "M4", "south": "M5", "north": "M5"}
HALF_WIDTH = 0.012

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--edge", choices=EDGES)
parser.add_argument("--targets", help="a layout's targets (TOML)")
args = parser.parse_args()

edge = args.edge
if edge is None and args.targets:
    with open(args.targets, "rb") as handle:
        targets = tomllib.load(handle)
    if targets.get("abstract", {}).get("compare") == "edges":
        used = {pins["edge"] for pins in targets["pins"].values()}
        free = [name for name in EDGES if name not in used]
        if not free:
            sys.exit(f"every edge has pins in {args.targets}")
        edge = free[0]

with open(args.source) as handle:
    text = handle.read()

match = re.search(r"PIN host_rd_ready\b.*?LAYER\s+(\S+)\s*;\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;",
                  text, re.S)
if not match:
    sys.exit(f"no shape of host_rd_ready in {args.source}")
left, bottom, right, top = (float(value) for value in match.groups()[1:])

if edge is None:
    moved = f"{left + 0.08:g} {bottom:g} {right + 0.08:g} {top:g}"
    text = text[:match.start(2)] + moved + text[match.end(5):]
    print("host_rd_ready moved 0.08 um east")
else:
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M)
    if not size:
        sys.exit(f"no SIZE in {args.source}")
    width, height = float(size.group(1)), float(size.group(2))
    depth = max(right - left, top - bottom)
    middle_x = round(width / 2, 3)
    middle_y = round(height / 2, 3)
    shapes = {
        "west": (0, middle_y - HALF_WIDTH, depth, middle_y + HALF_WIDTH),
        "east": (width - depth, middle_y - HALF_WIDTH, width, middle_y + HALF_WIDTH),
        "south": (middle_x - HALF_WIDTH, 0, middle_x + HALF_WIDTH, depth),
        "north": (middle_x - HALF_WIDTH, height - depth, middle_x + HALF_WIDTH, height),
    }
    moved = " ".join(f"{value:.4f}" for value in shapes[edge])
    text = (text[:match.start(1)] + EDGE_LAYERS[edge] + text[match.end(1):match.start(2)] + moved
            + text[match.end(5):])
    print(f"host_rd_ready moved to the middle of the {edge} edge on {EDGE_LAYERS[edge]}")

with open(args.target, "w") as handle:
    handle.write(text)
