#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py: floorplan, pin, keep-out and scan targets
# ----------------------------------------------------------------------------

import argparse
import glob
import os
import re
import sys
import tomllib

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# A layout's own targets (outline, settings, keep-out, pin edges, SRAMs,
# spares, abstract) come from its file under tests/targets; these hold for
# every layout.
ASPECT_TOLERANCE = 0.02
UTILIZATION_TOLERANCE_PCT = 1.5
KEEPOUT_TOLERANCE_UM = 1.0
KEEPOUT_LAYERS = ["M1", "M2", "M3", "M4", "M5"]
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
HORIZONTAL_LAYERS = ["M2", "M4", "M6"]
VERTICAL_LAYERS = ["M3", "M5", "M7"]
SCAN_CHAINS = 16
REG_CHAIN = 15
PIN_CLASSES = ["phy_read", "phy_write", "host_read", "host_write", "other"]
EDGES = ["west", "east", "south", "north"]
ARRANGEMENTS = ["pairs", "row"]
UNMIRRORED = ("N", "R0")


def read_targets(path):
    with open(path, "rb") as handle:
        targets = tomllib.load(handle)
    for section in ("outline", "settings", "keepout", "pins", "macros", "spares", "abstract"):
        if section not in targets:
            raise KeyError(f"{path}: no [{section}] table")
    for name in PIN_CLASSES:
        edge = targets["pins"][name]["edge"]
        if edge not in EDGES:
            raise ValueError(f"{path}: pin class {name} on an unknown edge {edge}")
    for name in ("width_sites", "height_rows"):
        if name not in targets["keepout"]:
            raise KeyError(f"{path}: no {name} in [keepout]")

    macros = targets["macros"]
    for name in ("master", "count", "arrangement", "min_channel_um"):
        if name not in macros:
            raise KeyError(f"{path}: no {name} in [macros]")
    if macros["arrangement"] not in ARRANGEMENTS:
        raise ValueError(f"{path}: unknown SRAM arrangement {macros['arrangement']}")
    if macros["arrangement"] == "pairs" and macros["count"] % 2:
        raise ValueError(f"{path}: {macros['count']} SRAMs do not make pairs")

    # The spare grid is given twice, as layout settings and as the spare
    # check's targets, and the two must agree.
    spares = targets["spares"]
    for name in ("share_pct_min", "share_pct_max", "reach_um", "columns", "bands", "register_sets"):
        if name not in spares:
            raise KeyError(f"{path}: no {name} in [spares]")
    for name, setting in (("columns", "SPARE_COLUMNS"), ("bands", "SPARE_BANDS")):
        if targets["settings"].get(setting) != spares[name]:
            raise ValueError(f"{path}: [spares] {name} {spares[name]} is not [settings] {setting}"
                             f" {targets['settings'].get(setting)}")
    return targets


def pin_class(name):
    base = name.split("[")[0]
    if base.startswith("phy_") and "_rd_" in base:
        return "phy_read"
    if base.startswith("phy_") and "_wr_" in base:
        return "phy_write"
    if base.startswith("host_rd_"):
        return "host_read"
    if base.startswith("host_wr_"):
        return "host_write"
    return "other"


def keepout_box(targets, core_um):
    """Expected keep-out in um: left, bottom, right, top."""
    left, bottom, right, top = core_um
    box = targets["keepout"]
    if "width_share" in box:
        width = (right - left) * box["width_share"]
        height = (top - bottom) * box["height_share"]
        centre_x = left + (right - left) * box["centre_x_share"]
        centre_y = bottom + (top - bottom) * box["centre_y_share"]
    else:
        width, height = box["width_um"], box["height_um"]
        centre_x, centre_y = left + box["centre_x_um"], bottom + box["centre_y_um"]
    return [centre_x - width / 2, centre_y - height / 2, centre_x + width / 2, centre_y + height / 2]


class Failures:
    def __init__(self):
        self.items = []
        self.passed = 0

    def check(self, condition, what):
        if condition:
            self.passed += 1
            print(f"PASS {what}")
        else:
            self.items.append(what)
            print(f"FAIL {what}")


# ----------------------------------------------------------------------------
# LEF sizes and DEF reading
# ----------------------------------------------------------------------------

def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "CLASS":
                    classes[macro] = " ".join(words[1:]).rstrip(" ;")
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, classes


def def_sections(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    return text, units, die


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def read_components(text):
    components = []
    for record in section(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)", record)
        if not match:
            continue
        name, master = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", record)
        if place:
            components.append((name.replace("\\", ""), master, int(place.group(2)), int(place.group(3)), place.group(4)))
        else:
            components.append((name.replace("\\", ""), master, None, None, None))
    return components


def read_rows(text):
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        rows.append((int(x), int(y), int(count_x) * int(step_x), int(count_y)))
    return rows


def read_pins(text):
    pins = {}
    for record in section(text, "PINS").split(";\n"):
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", record):
            continue
        name = re.search(r"-\s+(\S+)", record)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", record)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", record)
        if name and place:
            pins[name.group(1).replace("\\", "")] = (int(place.group(1)), int(place.group(2)), layer.group(1) if layer else "")
    return pins


def read_blockages(text):
    placement = []
    routing = []
    for record in section(text, "BLOCKAGES").split(";"):
        rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", record)
        if not rect:
            continue
        box = [int(v) for v in rect.groups()]
        layer = re.search(r"-\s+LAYER\s+(\S+)", record)
        if layer:
            routing.append((layer.group(1), box))
        elif "PLACEMENT" in record:
            placement.append(box)
    return placement, routing


def read_signal_segments(text):
    segments = []
    body = section(text, "NETS")
    for record in body.split(";\n"):
        name = re.search(r"^\s*-\s+(\S+)", record)
        if not name:
            continue
        for match in re.finditer(r"(?:ROUTED|NEW)\s+(\S+)(?:\s+\d+)?\s+((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d]+)?\s*\)\s*(?:\S+\s*)?)+)", record):
            layer = match.group(1)
            points = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", match.group(2))
            last = None
            for x, y in points:
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                if last is not None:
                    segments.append((name.group(1), layer, last[0], last[1], x, y))
                else:
                    segments.append((name.group(1), layer, x, y, x, y))
                last = (x, y)
    return segments


def read_connections(text):
    net_pins = {}
    pin_net = {}
    for record in section(text, "NETS").split(";\n"):
        name = re.match(r"\s*-\s+(\S+)", record)
        if not name:
            continue
        head = record.split("+")[0]
        pins = [(component.replace("\\", ""), pin) for component, pin in
                re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        net_pins[name.group(1)] = pins
        for pin in pins:
            pin_net[pin] = name.group(1)
    return net_pins, pin_net


def trace_chains(components, net_pins, pin_net):
    masters = {name: master for name, master, x, y, orient in components}
    flops = {name for name, master in masters.items() if master.startswith("SDF")}

    def next_links(net, depth=0):
        found = []
        for component, pin in net_pins.get(net, []):
            if component == "PIN" and pin.startswith("scan_out"):
                found.append(("PIN", pin))
            elif component in flops and pin == "SI":
                found.append((component, pin))
            elif depth < 8 and pin == "A" and masters.get(component, "").startswith(("BUF", "HB", "INV")):
                found.extend(next_links(pin_net.get((component, "Y")), depth + 1))
        return found

    chains = {}
    seen = set()
    for chain in range(SCAN_CHAINS):
        start = pin_net.get(("PIN", f"scan_in[{chain}]"))
        length = 0
        net = start
        end = None
        while net is not None:
            links = next_links(net)
            if len(links) != 1:
                end = f"{len(links)} scan successors"
                break
            component, pin = links[0]
            if component == "PIN":
                end = pin.replace("\\", "")
                break
            if component in seen:
                end = "loop"
                break
            seen.add(component)
            length += 1
            net = pin_net.get((component, "QN")) or pin_net.get((component, "Q"))
        chains[chain] = (length, end)
    return chains, len(flops), len(seen)


def overlaps(box, x0, y0, x1, y1):
    return min(x0, x1) < box[2] and max(x0, x1) > box[0] and min(y0, y1) < box[3] and max(y0, y1) > box[1]


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--stage", choices=["floorplan", "placed", "routed"], required=True)
    parser.add_argument("--config", nargs="*", default=[],
                        help="layout settings files (make syntax), later ones over earlier ones")
    parser.add_argument("--targets", required=True, help="the layout's targets (TOML)")
    args = parser.parse_args()

    lef_files = []
    for pattern in args.lef:
        lef_files.extend(sorted(glob.glob(pattern)))
    sizes, classes = read_lef_sizes(lef_files)
    text, units, die = def_sections(args.def_file)
    try:
        targets = read_targets(args.targets)
    except (KeyError, ValueError) as error:
        print(f"check_floorplan: targets: {error}", file=sys.stderr)
        return 2
    aspect = targets["outline"]["aspect"]
    die_um = targets["outline"]["die_um"]
    core_um = targets["outline"]["core_um"]
    start_utilization = targets["outline"]["start_utilization_pct"]
    failures = Failures()

    # Flow settings
    if args.config:
        settings = {}
        for path in args.config:
            with open(path) as handle:
                for line in handle:
                    match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(\S+)", line)
                    if match:
                        settings[match.group(1)] = match.group(2)
        for name, value in targets["settings"].items():
            found = settings.get(name)
            if isinstance(value, str):
                same = found == value
            else:
                try:
                    same = found is not None and float(found) == float(value)
                except ValueError:
                    same = False
            failures.check(same, f"setting {name} is {value} ({found})")

    # Outline
    rows = read_rows(text)
    failures.check(len(rows) > 0, "rows present")
    core = [min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] for r in rows), max(r[1] for r in rows) + (rows[0][1] - rows[0][1])]
    row_height = sorted({r[1] for r in rows})
    pitch = row_height[1] - row_height[0] if len(row_height) > 1 else 0
    core[3] = max(r[1] for r in rows) + pitch
    width = (core[2] - core[0]) / units
    height = (core[3] - core[1]) / units
    print(f"core {width:.3f} x {height:.3f} um, die {(die[2]-die[0])/units:.3f} x {(die[3]-die[1])/units:.3f} um")
    failures.check(die == [round(v * units) for v in die_um],
                   "die outline is the frozen " + " ".join(f"{v:.3f}" for v in die_um) + " um")
    failures.check(core == [round(v * units) for v in core_um],
                   "core rows fill the frozen " + " ".join(f"{v:.3f}" for v in core_um) + " um")
    failures.check(abs(width / height - aspect) <= aspect * ASPECT_TOLERANCE,
                   f"core aspect {width / height:.3f} is {aspect} (width to height)")

    # Utilization
    components = read_components(text)
    cell_area = 0.0
    macro_area = 0.0
    for name, master, x, y, orient in components:
        if master not in sizes:
            failures.check(False, f"LEF size of {master}")
            continue
        area = sizes[master][0] * sizes[master][1]
        kind = classes.get(master, "")
        if kind.startswith("BLOCK"):
            macro_area += area
        elif "SPACER" in kind or master.startswith(("FILLER", "DECAP")):
            continue
        else:
            cell_area += area
    core_area = width * height
    utilization = 100.0 * (cell_area + macro_area) / core_area
    print(f"cells {cell_area:.1f} um2, macros {macro_area:.1f} um2, core {core_area:.1f} um2, utilization {utilization:.1f}%")
    if args.stage == "floorplan":
        failures.check(abs(utilization - start_utilization) <= UTILIZATION_TOLERANCE_PCT,
                       f"starting utilization {utilization:.1f}% is {start_utilization}%")

    # Keep-out
    expect = keepout_box(targets, [v / units for v in core])
    print("keep-out expected " + " ".join(f"{v:.2f}" for v in expect))
    placement, routing = read_blockages(text)

    def near(box):
        return all(abs(box[i] / units - expect[i]) <= KEEPOUT_TOLERANCE_UM for i in range(4))

    keepout = next((b for b in placement if near(b)), None)
    failures.check(keepout is not None, "placement blockage on the keep-out")

    # Size on the site and row grid, exactly
    site = int(re.search(r"^ROW \S+ \S+ .* STEP (\d+) \d+", text, re.M).group(1))
    width_sites = targets["keepout"]["width_sites"]
    height_rows = targets["keepout"]["height_rows"]
    if keepout is None:
        found = "no blockage"
    else:
        found = f"{(keepout[2] - keepout[0]) / site:g} by {(keepout[3] - keepout[1]) / pitch:g}"
    failures.check(keepout is not None and pitch > 0 and
                   keepout[2] - keepout[0] == width_sites * site and keepout[3] - keepout[1] == height_rows * pitch,
                   f"keep-out {width_sites} sites by {height_rows} rows ({found})")
    for layer in KEEPOUT_LAYERS:
        failures.check(any(l == layer and near(b) for l, b in routing), f"routing blockage on {layer} over the keep-out")
    if keepout is not None:
        inside = [name for name, master, x, y, orient in components
                  if x is not None and master in sizes and overlaps(keepout, x, y, x + sizes[master][0] * units, y + sizes[master][1] * units)]
        failures.check(not inside, f"no cell inside the keep-out ({len(inside)} found{': ' + inside[0] if inside else ''})")
        if args.stage == "routed":
            low = [s for s in read_signal_segments(text) if s[1] in KEEPOUT_LAYERS and overlaps(keepout, *s[2:])]
            failures.check(not low, f"no signal wire below M6 in the keep-out ({len(low)} segments)")

    # SRAMs
    macro_targets = targets["macros"]
    master = macro_targets["master"]
    count = macro_targets["count"]
    min_channel = macro_targets["min_channel_um"]
    srams = {}
    for name, master_name, x, y, orient in components:
        match = re.search(r"u_sram_(\d+)", name)
        if match and x is not None and classes.get(master_name, "").startswith("BLOCK"):
            srams[int(match.group(1))] = (x, y, orient, master_name)
    count_words = {5: "five", 10: "ten"}
    failures.check(sorted(srams) == list(range(count)),
                   f"{count_words.get(count, count)} SRAMs u_sram_0 to u_sram_{count - 1} placed")
    others = sorted(f"u_sram_{j} ({sram[3]})" for j, sram in srams.items() if sram[3] != master)
    failures.check(not others, f"every SRAM a {master}{' (not: ' + ', '.join(others[:3]) + ')' if others else ''}")

    # Pairs facing across a shared pin channel
    if macro_targets["arrangement"] == "pairs":
        half = count // 2
        keepout_east = expect[2]
        for j in range(half):
            if j not in srams or j + half not in srams:
                continue
            left = srams[j]
            right = srams[j + half]
            macro_width = sizes[left[3]][0]
            failures.check(left[2] in ("MY", "FN", "FS", "MX") and left[2] != right[2],
                           f"u_sram_{j} mirrored against u_sram_{j + half}")
            failures.check(right[2] in ("N", "R0", "FS", "S"), f"u_sram_{j + half} unmirrored ({right[2]})")
            channel = (right[0] - left[0]) / units - macro_width
            failures.check(channel >= min_channel, f"SRAM pair {j} pin channel {channel:.2f} um")
            failures.check(left[0] / units >= keepout_east and right[0] / units >= keepout_east or
                           min(left[1], right[1]) / units >= expect[3] or
                           max(left[1], right[1]) / units + sizes[left[3]][1] <= expect[1],
                           f"SRAM pair {j} clear of the keep-out")

    # One row east of the keep-out, each with its pin channel on its west
    # side. The channel of u_sram_0 runs to the keep-out's blockage where
    # there is one, else to the box of the targets.
    if macro_targets["arrangement"] == "row":
        box = [v / units for v in keepout] if keepout is not None else expect
        west_edge = box[2]
        neighbour = "the keep-out"
        for j in range(count):
            if j not in srams:
                break
            x, y, orient, master_name = srams[j]
            macro_width, macro_height = sizes[master_name]
            left = x / units
            bottom = y / units
            failures.check(orient in UNMIRRORED, f"u_sram_{j} unmirrored ({orient})")
            failures.check(left >= box[2], f"u_sram_{j} east of the keep-out")
            failures.check(bottom >= box[1] - 1e-6 and bottom + macro_height <= box[3] + 1e-6,
                           f"u_sram_{j} within the keep-out's height ({bottom:.2f} to {bottom + macro_height:.2f} um)")
            channel = left - west_edge
            failures.check(channel >= min_channel, f"u_sram_{j} pin channel {channel:.2f} um to {neighbour}")
            west_edge = left + macro_width
            neighbour = f"u_sram_{j}"

    # Pin sides
    pins = read_pins(text)
    failures.check(len(pins) > 2000, f"{len(pins)} pins placed")
    edge_layers = {"west": HORIZONTAL_LAYERS, "east": HORIZONTAL_LAYERS,
                   "south": VERTICAL_LAYERS, "north": VERTICAL_LAYERS}
    for name, (x, y, layer) in pins.items():
        xu = x / units
        yu = y / units
        side = "west" if abs(x - die[0]) < 2 * units else "east" if abs(x - die[2]) < 2 * units else \
            "south" if abs(y - die[1]) < 2 * units else "north" if abs(y - die[3]) < 2 * units else "inside"
        target = targets["pins"][pin_class(name)]
        if target["edge"] in ("west", "east"):
            share = (yu - core[1] / units) / height
        else:
            share = (xu - core[0] / units) / width
        # A stretch that starts or ends at a corner of the core runs on to
        # the die's corner
        low = target["from"] - 1e-6 if target["from"] > 0 else float("-inf")
        high = target["to"] + 1e-6 if target["to"] < 1 else float("inf")
        ok = side == target["edge"] and low <= share <= high
        if not ok:
            failures.check(False, f"pin {name} on its edge ({side}, at {share:.3f} of it)")
        if layer and layer not in edge_layers.get(side, []):
            failures.check(False, f"pin {name} on a layer along its edge ({layer})")
    failures.check(True, "pin sides checked")

    # Signal layers
    if args.stage == "routed":
        high = [s for s in read_signal_segments(text) if s[1] not in SIGNAL_LAYERS and not s[1].startswith("V")]
        failures.check(not high, f"signal wires only on M1 to M7 ({len(high)} above)")

    # Scan chains
    if args.stage != "floorplan":
        net_pins, pin_net = read_connections(text)
        chains, flop_count, chained = trace_chains(components, net_pins, pin_net)
        for chain, (length, end) in sorted(chains.items()):
            print(f"chain {chain}: {length} flops, ends at {end}")
            failures.check(end == f"scan_out[{chain}]", f"chain {chain} runs from scan_in[{chain}] to scan_out[{chain}]")
        failures.check(chained == flop_count, f"every scan flop on a chain ({chained} of {flop_count})")
        core_lengths = [chains[c][0] for c in range(SCAN_CHAINS) if c != REG_CHAIN]
        failures.check(max(core_lengths) - min(core_lengths) <= 1, f"clk chains balanced ({min(core_lengths)} to {max(core_lengths)})")

    print(f"{failures.passed} passed, {len(failures.items)} failed")
    return 1 if failures.items else 0


if __name__ == "__main__":
    sys.exit(main())
