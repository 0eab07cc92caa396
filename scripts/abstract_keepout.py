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

    # The keep-out is the one placement blockage; the layers blocked over
    # exactly its box are opened in the abstract. Other routing blockages,
    # such as cut layers over a macro's pins, are not keep-outs.
    placement = []
    layers_of = {}
    for kind, layer, coords in re.findall(
            r"-\s+(LAYER\s+(\S+)|PLACEMENT)\s+RECT\s+\(\s*(-?\d+\s+-?\d+\s*\)\s*\(\s*-?\d+\s+-?\d+)\s*\)",
            section.group(1)):
        box = tuple(int(value) / scale for value in re.findall(r"-?\d+", coords))
        if layer:
            layers_of.setdefault(box, set()).add(layer)
        else:
            placement.append(box)
    if len(placement) != 1:
        fail(f"{path}: expected one keep-out box, found {len(placement)} placement blockages")
    box = placement[0]
    return box, layers_of.get(box, set()) | set(implant_layers)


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


# ----------------------------------------------------------------------------
# Implants of every threshold that the flow may place
# ----------------------------------------------------------------------------

def add_implants(lines, implants):
    """Obstruct each implant layer of the list that the abstract lacks over
    the whole outline, after the last implant layer it has, so that the
    abstract's obstruction layers follow the thresholds the flow may use,
    not the cells that one layout happens to hold."""
    size = next((line.split() for line in lines if line.strip().startswith("SIZE ")), None)
    if size is None:
        fail("no SIZE in the abstract")
    width, height = size[1], size[3]
    present = {line.split()[1] for line in lines if line.strip().startswith("LAYER ")}
    missing = [layer for layer in implants if layer not in present]
    if not missing:
        return lines, []
    last = None
    in_obs = False
    for index, line in enumerate(lines):
        stripped = line.strip()
        if stripped == "OBS":
            in_obs = True
        elif in_obs and stripped == "END":
            break
        elif in_obs and stripped.startswith("LAYER ") and IMPLANT_LAYER.match(stripped.split()[1]):
            last = index
    if last is None:
        fail("no implant layer among the obstructions to add others after")
    end = last + 1
    while end < len(lines) and lines[end].strip().startswith("RECT"):
        end += 1
    layer_indent = lines[last][:len(lines[last]) - len(lines[last].lstrip())]
    rect_indent = lines[last + 1][:len(lines[last + 1]) - len(lines[last + 1].lstrip())]
    added = []
    for layer in missing:
        added += [f"{layer_indent}LAYER {layer} ;", f"{rect_indent}RECT  0 0 {width} {height} ;"]
    return lines[:end] + added + lines[end:], missing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--implants", nargs="*", default=[],
                        help="implant layers to obstruct over the outline where the abstract lacks them")
    parser.add_argument("lef")
    args = parser.parse_args()

    with open(args.lef) as handle:
        lines = handle.read().split("\n")
    lines, added = add_implants(lines, args.implants)
    if added:
        print(f"abstract_keepout: added {', '.join(added)} over the outline")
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
