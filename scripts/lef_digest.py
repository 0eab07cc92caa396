#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# lef_digest.py: abstract pins and obstructions against a reference
# ----------------------------------------------------------------------------

import argparse
import sys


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


def main():
    parser = argparse.ArgumentParser(description="Digest of an abstract LEF, or its comparison with a digest.")
    parser.add_argument("lef")
    parser.add_argument("--reference", help="digest to compare with; without it the digest is printed")
    parser.add_argument("--new-layers", nargs="*", default=[],
                        help="layers whose obstructions may be added (a new threshold's implants)")
    args = parser.parse_args()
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
