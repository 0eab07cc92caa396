#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# lef_digest.py: abstract pins and obstructions against a reference
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import HORIZONTAL_LAYERS, VERTICAL_LAYERS, keepout_box, pin_class, read_targets  # noqa: E402

# Layers that the block leaves free over the monitor's keep-out: the
# threshold implants and the signal layers below M6
IMPLANT_LAYER = re.compile(r"^[A-Z]*VT[NP]$")
KEEPOUT_FREE_LAYERS = ["M1", "M2", "M3", "M4", "M5"]


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# LEF reading
# ----------------------------------------------------------------------------

def read_lef(path):
    """Canonical lines of a one-macro abstract, in any order of its blocks."""
    lines = []
    macros = 0
    pin = None
    direction = use = "-"
    layer = None
    in_obs = False
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            words = raw.replace(";", " ").split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            if key == "MACRO":
                macros += 1
                lines.append(f"macro {words[1]}")
            elif key in ("CLASS", "SIZE", "FOREIGN", "ORIGIN") and pin is None and not in_obs:
                lines.append(" ".join(word.lower() if i == 0 else word for i, word in enumerate(words)))
            elif key == "PIN":
                pin, direction, use, layer = words[1], "-", "SIGNAL", None
            elif key == "DIRECTION" and pin:
                direction = words[1]
            elif key == "USE" and pin:
                use = words[1]
            elif key == "OBS":
                in_obs, layer = True, None
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                if layer is None or (pin is None and not in_obs):
                    raise InputError(f"{path}:{number}: RECT outside a pin port or OBS layer")
                rect = " ".join(f"{float(value):.4f}" for value in words[1:5])
                if pin:
                    lines.append(f"pin {pin} {direction} {use} {layer} {rect}")
                else:
                    lines.append(f"obs {layer} {rect}")
            elif key == "END" and len(words) > 1 and pin and words[1] == pin:
                pin = None
            elif key == "END" and len(words) == 1 and in_obs:
                in_obs = False
    if macros != 1:
        raise InputError(f"{path}: expected one MACRO, found {macros}")
    return sorted(set(lines))


def read_digest(path):
    with open(path) as handle:
        return sorted({line.strip() for line in handle if line.strip() and not line.startswith("#")})


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def compare(reference, candidate, new_layers):
    failures = []
    missing = sorted(set(reference) - set(candidate))
    added = sorted(set(candidate) - set(reference))
    for kind, label in (("pin", "pin shapes"), ("macro", "outline lines"), ("class", "class"),
                        ("size", "size"), ("foreign", "foreign"), ("origin", "origin")):
        lost = [line for line in missing if line.split()[0] == kind]
        new = [line for line in added if line.split()[0] == kind]
        if lost or new:
            failures.append(f"{label}: {len(lost)} missing, {len(new)} added"
                            f" (first: {(lost + new)[0]})")
    lost_obs = [line for line in missing if line.startswith("obs ")]
    new_obs = [line for line in added if line.startswith("obs ")]
    if lost_obs:
        failures.append(f"obstructions: {len(lost_obs)} missing (first: {lost_obs[0]})")
    reference_layers = {line.split()[1] for line in reference if line.startswith("obs ")}
    stray = [line for line in new_obs if line.split()[1] not in new_layers or line.split()[1] in reference_layers]
    if stray:
        failures.append(f"obstructions: {len(stray)} added outside the new layers (first: {stray[0]})")
    accepted = sorted({line.split()[1] for line in new_obs} - {line.split()[1] for line in stray})
    return failures, accepted


# ----------------------------------------------------------------------------
# Edges, keep-out and obstruction layers of a new outline
# ----------------------------------------------------------------------------

def check_edges(candidate, reference, new_layers, targets):
    """An abstract on another outline: each pin on its class's edge and
    stretch, on a layer along that edge; the keep-out free on the implants
    and on M1 to M5; the obstruction layers those of the reference and the
    new ones."""
    failures = []
    size = next((line.split() for line in candidate if line.startswith("size ")), None)
    if size is None:
        raise InputError("no SIZE line in the abstract")
    width, height = float(size[1]), float(size[3])
    core = targets["outline"]["core_um"]
    die = targets["outline"]["die_um"]
    if abs(width - (die[2] - die[0])) > 1e-3 or abs(height - (die[3] - die[1])) > 1e-3:
        failures.append(f"size {width} x {height} um is not the target's die")

    edge_layers = {"west": HORIZONTAL_LAYERS, "east": HORIZONTAL_LAYERS,
                   "south": VERTICAL_LAYERS, "north": VERTICAL_LAYERS}
    misplaced = []
    pins = {}
    for line in candidate:
        words = line.split()
        if words[0] != "pin" or words[3] in ("POWER", "GROUND"):
            continue
        name, layer = words[1], words[4]
        left, bottom, right, top = (float(value) for value in words[5:9])
        pins.setdefault(name, []).append((layer, left, bottom, right, top))
    for name, shapes in sorted(pins.items()):
        target = targets["pins"][pin_class(name)]
        for layer, left, bottom, right, top in shapes:
            side = "west" if left < 0.1 else "east" if right > width - 0.1 else \
                "south" if bottom < 0.1 else "north" if top > height - 0.1 else "inside"
            if side in ("west", "east"):
                share = ((bottom + top) / 2 - core[1]) / (core[3] - core[1])
            else:
                share = ((left + right) / 2 - core[0]) / (core[2] - core[0])
            low = target["from"] - 1e-6 if target["from"] > 0 else float("-inf")
            high = target["to"] + 1e-6 if target["to"] < 1 else float("inf")
            if side != target["edge"] or not low <= share <= high or layer not in edge_layers.get(side, []):
                misplaced.append(f"{name} ({side}, {layer}, at {share:.3f})")
    if misplaced:
        failures.append(f"pin edges: {len(misplaced)} pins off their edge, stretch or layer (first: {misplaced[0]})")
    if not pins:
        failures.append("pin edges: no signal pin in the abstract")

    box = keepout_box(targets, core)
    obs_layers = set()
    covered = set()
    for line in candidate:
        words = line.split()
        if words[0] != "obs":
            continue
        layer = words[1]
        obs_layers.add(layer)
        left, bottom, right, top = (float(value) for value in words[2:6])
        if left < box[2] - 0.5 and right > box[0] + 0.5 and bottom < box[3] - 0.5 and top > box[1] + 0.5:
            covered.add(layer)
    free = sorted(layer for layer in obs_layers if IMPLANT_LAYER.match(layer)) + KEEPOUT_FREE_LAYERS
    blocked = [layer for layer in free if layer in covered]
    if blocked:
        failures.append(f"keep-out: obstructed on {' '.join(blocked)}")
    if not any(IMPLANT_LAYER.match(layer) for layer in obs_layers):
        failures.append("keep-out: no implant layer among the obstructions")
    expected = {line.split()[1] for line in reference if line.startswith("obs ")} | set(new_layers)
    if obs_layers != expected:
        failures.append(f"obstruction layers: {' '.join(sorted(obs_layers ^ expected))} differ from the reference's"
                        f" and the new ones")
    return failures, len(pins), sorted(layer for layer in free if layer in obs_layers)


def main():
    parser = argparse.ArgumentParser(description="Digest of an abstract LEF, or its comparison with a digest.")
    parser.add_argument("lef")
    parser.add_argument("--reference", help="digest to compare with; without it the digest is printed")
    parser.add_argument("--new-layers", nargs="*", default=[],
                        help="layers whose obstructions may be added (a new threshold's implants)")
    parser.add_argument("--targets", help="a layout's targets (TOML), whose [abstract] gives the reference, the new"
                        " layers and the comparison: with compare = 'edges', check the pin edges, keep-out and"
                        " obstruction layers instead of equality with the reference")
    args = parser.parse_args()

    # Reference, new layers and comparison of a layout
    targets = None
    compare_mode = "equal"
    if args.targets:
        if args.reference or args.new_layers:
            print("lef_digest: with --targets, the reference and new layers come from its [abstract]", file=sys.stderr)
            return 2
        try:
            targets = read_targets(args.targets)
            abstract = targets["abstract"]
            args.reference = abstract["reference"]
            args.new_layers = list(abstract["new_layers"])
            compare_mode = abstract["compare"]
        except (OSError, KeyError, ValueError) as error:
            print(f"lef_digest: {error}", file=sys.stderr)
            return 2
        if compare_mode not in ("equal", "edges"):
            print(f"lef_digest: {args.targets}: unknown comparison {compare_mode}", file=sys.stderr)
            return 2

    try:
        candidate = read_lef(args.lef)
        if not args.reference:
            print("\n".join(candidate))
            return 0
        reference = read_digest(args.reference)
    except (OSError, InputError, ValueError, IndexError) as error:
        print(f"lef_digest: {error}", file=sys.stderr)
        return 2
    if not reference:
        print(f"lef_digest: {args.reference} is empty", file=sys.stderr)
        return 2

    if compare_mode == "edges":
        try:
            failures, pins, opened = check_edges(candidate, reference, args.new_layers, targets)
        except (InputError, ValueError, IndexError, KeyError) as error:
            print(f"lef_digest: {error}", file=sys.stderr)
            return 2
        for failure in failures:
            print(f"FAIL {failure}")
        if failures:
            return 1
        print(f"PASS {pins} pins on their edges and layers, keep-out open on {' '.join(opened)},"
              f" obstruction layers those of the reference and {' '.join(args.new_layers)}")
        return 0

    pins = len({line.split()[1] for line in candidate if line.startswith("pin ")})
    failures, accepted = compare(reference, candidate, set(args.new_layers))
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    extra = f", obstructions added on {' '.join(accepted)}" if accepted else ", obstructions equal"
    print(f"PASS {pins} pins equal to the reference in name, direction, use, layer and shape{extra}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
