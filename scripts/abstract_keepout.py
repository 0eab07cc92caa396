#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# abstract_keepout.py: open the keep-out in the abstract LEF
# ----------------------------------------------------------------------------

import argparse
import re
import sys

# Threshold implant layers of the cells, opened wherever the DEF blocks
# placement: every such layer that the abstract obstructs (LVTN and LVTP,
# SLVTN and SLVTP once SLVT cells are placed)
IMPLANT_LAYER = re.compile(r"^[A-Z]*VT[NP]$")


def fail(message):
    print(f"abstract_keepout: {message}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Keep-out from the DEF blockages
# ----------------------------------------------------------------------------

def read_keepout(path, implant_layers):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if not units or not section:
        fail(f"{path}: no UNITS or BLOCKAGES section")
    scale = float(units.group(1))
    boxes = {}
    for kind, layer, coords in re.findall(
            r"-\s+(LAYER\s+(\S+)|PLACEMENT)\s+RECT\s+\(\s*(-?\d+\s+-?\d+\s*\)\s*\(\s*-?\d+\s+-?\d+)\s*\)",
            section.group(1)):
        box = tuple(int(value) / scale for value in re.findall(r"-?\d+", coords))
        for name in ([layer] if layer else implant_layers):
            boxes.setdefault(box, set()).add(name)
    if len(boxes) != 1:
        fail(f"{path}: expected one keep-out box, found {len(boxes)}")
    box, layers = next(iter(boxes.items()))
    return box, layers


# ----------------------------------------------------------------------------
# Obstructions with a hole
# ----------------------------------------------------------------------------

def frame(outline, hole):
    left, bottom, right, top = outline
    hole_left, hole_bottom, hole_right, hole_top = hole
    if not (left < hole_left < hole_right < right and bottom < hole_bottom < hole_top < top):
        fail(f"keep-out {hole} is not inside the obstruction {outline}")
    return [
        (left, bottom, right, hole_bottom),
        (left, hole_top, right, top),
        (left, hole_bottom, hole_left, hole_top),
        (hole_right, hole_bottom, right, hole_top),
    ]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("lef")
    args = parser.parse_args()

    with open(args.lef) as handle:
        lines = handle.read().split("\n")
    implant_layers = sorted({line.split()[1] for line in lines
                             if line.strip().startswith("LAYER ") and IMPLANT_LAYER.match(line.split()[1])})
    if not implant_layers:
        fail(f"{args.lef}: no implant layer among the obstructions")
    hole, layers = read_keepout(args.def_file, implant_layers)

    in_obs = False
    layer = None
    opened = set()
    output = []
    for line in lines:
        stripped = line.strip()
        if stripped == "OBS":
            in_obs = True
        elif in_obs and stripped == "END":
            in_obs = False
        elif in_obs and stripped.startswith("LAYER "):
            layer = stripped.split()[1]
        elif in_obs and layer in layers and stripped.startswith("RECT"):
            values = [float(value) for value in stripped.split()[1:5]]
            indent = line[:len(line) - len(line.lstrip())]
            for rect in frame(values, hole):
                output.append(indent + "RECT  " + " ".join(f"{value:g}" for value in rect) + " ;")
            opened.add(layer)
            continue
        output.append(line)

    missing = sorted(layers - opened)
    if missing:
        fail(f"{args.lef}: no obstruction to open on {', '.join(missing)}")
    with open(args.lef, "w") as handle:
        handle.write("\n".join(output))
    print(f"abstract_keepout: opened {' '.join(f'{value:g}' for value in hole)} on {', '.join(sorted(opened))}")


if __name__ == "__main__":
    main()
