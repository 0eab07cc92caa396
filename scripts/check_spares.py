#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_spares.py: spare cell count, ties, chains and reach
# ----------------------------------------------------------------------------

import argparse
import glob
import math
import re
import sys
from collections import Counter, defaultdict

sys.dont_write_bytecode = True
from check_floorplan import Failures, read_targets  # noqa: E402

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# Share, reach and the sets come from the layout's targets ([spares])
GRID_UM = 1.0
CLOCKS = ("clk", "reg_clk")

# The kit has no 2:1 mux, so an AO22 stands for one.
KINDS = [
    ("inverter", r"INVx"),
    ("nand2", r"NAND2x"),
    ("nor2", r"NOR2x"),
    ("and2", r"AND2x"),
    ("or2", r"OR2x"),
    ("xor2", r"XOR2x"),
    ("xnor2", r"XNOR2x"),
    ("mux2", r"AO22x"),
    ("ao21", r"AO21x"),
    ("oa21", r"OA21x"),
    ("buffer", r"BUFx"),
    ("tie", r"TIE(LO|HI)x"),
    ("clock gate", r"ICG"),
    ("scan flop", r"SDFH"),
]

SPARE = re.compile(r"^spare_(\d+)_(\w+)$")
# Gates that only the sets beside the register file and its counters carry
REGISTER_EXTRA = {"or2b", "or2c", "xor2b", "xor2c", "mux2b", "mux2c"}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
TIE = re.compile(r"^TIE(LO|HI)x\w*_ASAP7_75t_\w+$")


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# LEF and DEF reading
# ----------------------------------------------------------------------------

def read_lef(paths):
    masters = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"class": "", "size": (0.0, 0.0), "pins": {}}
                    masters[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "PIN":
                    pin = words[1]
                    macro["pins"][pin] = {"direction": "", "use": "SIGNAL"}
                elif pin and words[0] == "DIRECTION":
                    macro["pins"][pin]["direction"] = words[1]
                elif pin and words[0] == "USE":
                    macro["pins"][pin]["use"] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif pin is None and words[0] == "CLASS":
                    macro["class"] = " ".join(words[1:]).rstrip(" ;")
                elif pin is None and words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
    if not masters:
        raise CheckError("no MACRO found in the LEF files")
    return masters


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise CheckError(f"no {name} section")
    return match.group(1)


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise CheckError("no UNITS line")
    units = int(units.group(1))

    components = {}
    for record in section(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)", record)
        if not match:
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", record)
        if not place:
            raise CheckError(f"component {match.group(1)} is not placed")
        name = match.group(1).replace("\\", "")
        components[name] = (match.group(2), int(place.group(1)) / units, int(place.group(2)) / units)

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(v) for v in match.groups())
        if count_y != 1:
            raise CheckError("a ROW of more than one row")
        rows.append((x / units, y / units, (x + count_x * step_x) / units))
    if not rows:
        raise CheckError("no ROW lines")

    blockages = []
    match = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    for record in (match.group(1).split(";") if match else []):
        rect = re.search(r"PLACEMENT.*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", record, re.S)
        if rect:
            blockages.append(tuple(int(v) / units for v in rect.groups()))

    ports = {}
    for record in section(text, "PINS").split(";"):
        name = re.search(r"-\s+(\S+)", record)
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", record)
        if name and direction:
            ports[name.group(1).replace("\\", "")] = direction.group(1)

    net_pins = {}
    pin_net = {}
    for record in section(text, "NETS").split(";\n"):
        name = re.match(r"\s*-\s+(\S+)", record)
        if not name:
            continue
        head = re.split(r"\s\+\s", record)[0]
        pins = [(component.replace("\\", ""), pin.replace("\\", "")) for component, pin in
                re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        net = name.group(1).replace("\\", "")
        net_pins[net] = pins
        for pin in pins:
            pin_net[pin] = net

    supplies = set()
    for record in section(text, "SPECIALNETS").split(";\n"):
        head = re.split(r"\s\+\s", record)[0]
        supplies.update((component.replace("\\", ""), pin) for component, pin in
                        re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
    return components, rows, blockages, ports, net_pins, pin_net, supplies


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self, components, masters, ports, net_pins, pin_net):
        self.components = components
        self.masters = masters
        self.ports = ports
        self.net_pins = net_pins
        self.pin_net = pin_net

    def master(self, name):
        return self.components[name][0] if name in self.components else ""

    def direction(self, component, pin):
        if component == "PIN":
            return "OUTPUT" if self.ports.get(pin) == "INPUT" else "INPUT"
        entry = self.masters.get(self.master(component), {}).get("pins", {}).get(pin)
        return entry["direction"] if entry else ""

    def drivers(self, net):
        return [pin for pin in self.net_pins.get(net, []) if self.direction(*pin) == "OUTPUT"]

    def loads(self, net):
        return [pin for pin in self.net_pins.get(net, []) if self.direction(*pin) != "OUTPUT"]

    def tied(self, component, pin):
        net = self.pin_net.get((component, pin))
        drivers = self.drivers(net) if net else []
        return len(drivers) == 1 and bool(TIE.match(self.master(drivers[0][0])))

    def clock_port(self, component):
        net = self.pin_net.get((component, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            drivers = self.drivers(net)
            if len(drivers) != 1:
                return None
            driver, pin = drivers[0]
            if driver == "PIN":
                return pin if pin in CLOCKS else None
            master = self.master(driver)
            if PASS_THROUGH.match(master):
                net = self.pin_net.get((driver, "A"))
            elif CLOCK_GATE.match(master) and pin == "GCLK":
                net = self.pin_net.get((driver, "CLK"))
            else:
                return None
        return None

    def scan_successor(self, net, depth=0):
        found = []
        for component, pin in self.loads(net):
            master = self.master(component)
            if component == "PIN" and pin.startswith("scan_out"):
                found.append(pin)
            elif pin == "SI" and master.startswith("SDF"):
                found.append(component)
            elif depth < 8 and pin == "A" and PASS_THROUGH.match(master):
                following = self.pin_net.get((component, "Y"))
                if following:
                    found.extend(self.scan_successor(following, depth + 1))
        return found


def kind_of(master):
    for kind, pattern in KINDS:
        if re.match(pattern, master):
            return kind
    return None


# ----------------------------------------------------------------------------
# Core map
# ----------------------------------------------------------------------------

class Core:
    def __init__(self, rows, blockages, macros):
        self.rows = defaultdict(list)
        for x0, y, x1 in rows:
            self.rows[round(y, 3)].append((x0, x1))
        heights = sorted(self.rows)
        self.pitch = min(b - a for a, b in zip(heights, heights[1:])) if len(heights) > 1 else 0.27
        self.bottoms = heights
        self.box = (min(r[0] for r in rows), heights[0], max(r[2] for r in rows), heights[-1] + self.pitch)
        self.blockages = blockages
        self.macros = macros

    def row_at(self, y):
        index = math.floor((y - self.box[1]) / self.pitch + 1e-9)
        return round(self.box[1] + index * self.pitch, 3)

    def free(self, x, y):
        if any(b[0] <= x < b[2] and b[1] <= y < b[3] for b in self.blockages + self.macros):
            return False
        return any(x0 <= x <= x1 for x0, x1 in self.rows.get(self.row_at(y), []))

    def points(self, step):
        y = self.box[1] + step / 2
        while y < self.box[3]:
            x = self.box[0] + step / 2
            while x < self.box[2]:
                if self.free(x, y):
                    yield x, y
                x += step
            y += step


def text_map(core, centres, far, columns=58, lines=16):
    width = (core.box[2] - core.box[0]) / columns
    height = (core.box[3] - core.box[1]) / lines
    cells = [["." for _ in range(columns)] for _ in range(lines)]

    def cell(x, y):
        column = min(columns - 1, max(0, int((x - core.box[0]) / width)))
        line = min(lines - 1, max(0, int((y - core.box[1]) / height)))
        return line, column

    for line in range(lines):
        for column in range(columns):
            x = core.box[0] + (column + 0.5) * width
            y = core.box[1] + (line + 0.5) * height
            if any(b[0] <= x < b[2] and b[1] <= y < b[3] for b in core.blockages):
                cells[line][column] = "#"
            elif any(b[0] <= x < b[2] and b[1] <= y < b[3] for b in core.macros):
                cells[line][column] = "M"
    for x, y in far:
        line, column = cell(x, y)
        if cells[line][column] == ".":
            cells[line][column] = "!"
    counts = Counter(cell(x, y) for x, y in centres.values())
    for (line, column), count in counts.items():
        cells[line][column] = str(min(count, 9))
    print(f"map of the core, north up, {width:.1f} x {height:.1f} um a character:")
    print("  digit: spare sets centred there, #: keep-out, M: SRAM, !: farther than the reach")
    print("  +" + "-" * columns + "+")
    for line in reversed(range(lines)):
        print("  |" + "".join(cells[line]) + "|")
    print("  +" + "-" * columns + "+")


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def run(args):
    try:
        targets = read_targets(args.targets)["spares"]
    except (KeyError, ValueError) as error:
        raise CheckError(f"targets: {error}")
    share_pct = (targets["share_pct_min"], targets["share_pct_max"])
    reach_um = float(targets["reach_um"])
    columns = targets["columns"]
    bands = targets["bands"]
    register_sets = targets["register_sets"]
    skipped = set(targets.get("skipped", []))

    lef_files = []
    for pattern in args.lef:
        found = sorted(glob.glob(pattern))
        if not found:
            raise CheckError(f"LEF {pattern} not found")
        lef_files.extend(found)
    masters = read_lef(lef_files)
    components, rows, blockages, ports, net_pins, pin_net, supplies = read_def(args.def_file)
    netlist = Netlist(components, masters, ports, net_pins, pin_net)
    failures = Failures()

    missing = sorted({master for master, _, _ in components.values() if master not in masters})
    if missing:
        raise CheckError(f"no LEF for {', '.join(missing[:5])}")

    # Spares by kind
    spares = {name: entry for name, entry in components.items() if SPARE.match(name)}
    kinds = Counter()
    sets = defaultdict(list)
    unknown = []
    for name, (master, x, y) in spares.items():
        kind = kind_of(master)
        if kind is None:
            unknown.append(f"{name} ({master})")
            continue
        kinds[kind] += 1
        width, height = masters[master]["size"]
        sets[SPARE.match(name).group(1)].append((x + width / 2, y + height / 2))
    logic = sum(1 for name, (master, _, _) in components.items()
                if name not in spares and not masters[master]["class"].startswith(("BLOCK", "CORE WELLTAP", "CORE SPACER"))
                and not master.startswith(PHYSICAL))

    print(f"{'kind':<12} {'cells':>5}")
    for kind, _ in KINDS:
        print(f"{kind:<12} {kinds[kind]:5d}")
    print(f"{'total':<12} {len(spares):5d} in {len(sets)} sets, beside {logic} other logic cells")
    for kind, _ in KINDS:
        failures.check(kinds[kind] > 0, f"spare {kind} present ({kinds[kind]})")
    failures.check(not unknown, f"every spare is of a known kind{': ' + ', '.join(unknown[:3]) if unknown else ''}")
    share = 100.0 * len(spares) / logic if logic else 0.0
    failures.check(share_pct[0] <= share <= share_pct[1],
                   f"spares are {share:.2f}% of the logic cells, within {share_pct[0]}% to {share_pct[1]}%")

    # Sets: the grid's first, by band from the south and by column from the
    # west, then those beside the register file and its counters with their
    # extra gates
    grid_sets = columns * bands
    indices = sorted(int(index) for index in sets)
    expected = [index for index in range(grid_sets + register_sets) if index not in skipped]
    failures.check(indices == expected,
                   f"{len(indices)} spare sets, {columns} x {bands} on the grid less {len(skipped)} skipped,"
                   f" and {register_sets} beside the register file and its counters (expected {len(expected)})")
    extras = defaultdict(set)
    for name in spares:
        index, kind = SPARE.match(name).groups()
        if kind in REGISTER_EXTRA:
            extras[int(index)].add(kind)
    misfit = [f"spare_{index:02d}" for index in indices
              if (index >= grid_sets) != (extras.get(index) == REGISTER_EXTRA)]
    failures.check(not misfit, f"extra gates in the register-file sets alone"
                               f" ({len(misfit)} not{': ' + ', '.join(misfit[:3]) if misfit else ''})")

    # Supply pins, listed one by one or as ( * VDD ) when every cell has them
    unpowered = sorted(name for name, (master, _, _) in spares.items()
                       if any(entry["use"] in ("POWER", "GROUND") and not {(name, pin), ("*", pin)} & supplies
                              for pin, entry in masters[master]["pins"].items()))
    failures.check(not unpowered,
                   f"spares on VDD and VSS ({len(unpowered)} not{': ' + ', '.join(unpowered[:3]) if unpowered else ''})")

    # Spares in use: a gate whose output drives a load, a flop whose D is not
    # tied. Only the free ones count as spares from here on.
    used = {}
    for name, (master, _, _) in sorted(spares.items()):
        kind = kind_of(master)
        if kind == "scan flop":
            if not netlist.tied(name, "D"):
                used[name] = kind
        elif kind not in (None, "tie"):
            outputs = [pin for pin, entry in masters[master]["pins"].items()
                       if entry["direction"] == "OUTPUT" and entry["use"] not in ("POWER", "GROUND")]
            if any(pin_net.get((name, pin)) and len(net_pins[pin_net[(name, pin)]]) > 1 for pin in outputs):
                used[name] = kind
    free = Counter(kind_of(master) for name, (master, _, _) in spares.items() if name not in used)
    print(f"{'kind':<12} {'free':>5} {'used':>5}")
    for kind, _ in KINDS:
        print(f"{kind:<12} {free[kind]:5d} {kinds[kind] - free[kind]:5d}")
    for name in sorted(used):
        print(f"in use: {name} ({used[name]})")

    # Free spare gates: inputs tied, outputs open
    loose = []
    for name, (master, _, _) in sorted(spares.items()):
        kind = kind_of(master)
        if kind in (None, "scan flop") or name in used:
            continue
        for pin, entry in masters[master]["pins"].items():
            if entry["use"] in ("POWER", "GROUND"):
                continue
            if entry["direction"] == "INPUT" and not netlist.tied(name, pin):
                loose.append(f"{name}/{pin}")
    failures.check(not loose, f"free spare gate inputs tied, used ones have a load "
                              f"({len(loose)} loose{': ' + ', '.join(loose[:3]) if loose else ''})")

    # Spare flops: tied, clocked and chained
    flops = sorted(name for name, (master, _, _) in spares.items() if kind_of(master) == "scan flop")
    clocks = Counter()
    untied, unclocked, unchained = [], [], []
    for name in flops:
        if name not in used and not netlist.tied(name, "D"):
            untied.append(name)
        clock = netlist.clock_port(name)
        if clock is None:
            unclocked.append(name)
        else:
            clocks[clock] += 1
        scan_in = pin_net.get((name, "SI"))
        scan_out = pin_net.get((name, "QN"))
        if not scan_in or len(netlist.drivers(scan_in)) != 1 or not scan_out or \
                len(netlist.scan_successor(scan_out)) != 1:
            unchained.append(name)
    print("spare flops by clock: " + ", ".join(f"{clock} {clocks[clock]}" for clock in CLOCKS))
    failures.check(not untied, f"free spare flop D tied ({len(untied)} not{': ' + ', '.join(untied[:3]) if untied else ''})")
    failures.check(not unclocked,
                   f"spare flops clocked from clk or reg_clk ({len(unclocked)} not{': ' + ', '.join(unclocked[:3]) if unclocked else ''})")
    failures.check(not unchained,
                   f"spare flops on a scan chain ({len(unchained)} not{': ' + ', '.join(unchained[:3]) if unchained else ''})")
    failures.check(all(clocks[clock] > 0 for clock in CLOCKS), "spare flops on both clocks")

    # Core, its blockages and SRAMs
    macros = []
    for name, (master, x, y) in components.items():
        if masters[master]["class"].startswith("BLOCK"):
            width, height = masters[master]["size"]
            macros.append((x, y, x + width, y + height))
    core = Core(rows, blockages, macros)

    # Each grid set in its own cell of the grid, so that 7 x 4 and 4 x 7 (as
    # many sets) are told apart. A set moved out of its cell to reach a row
    # that can take it fails here too.
    cell_width = (core.box[2] - core.box[0]) / columns
    cell_height = (core.box[3] - core.box[1]) / bands
    astray = []
    for index, points in sets.items():
        if int(index) >= grid_sets:
            continue
        band, column = divmod(int(index), columns)
        x = sum(p[0] for p in points) / len(points)
        y = sum(p[1] for p in points) / len(points)
        if not (core.box[0] + column * cell_width <= x < core.box[0] + (column + 1) * cell_width and
                core.box[1] + band * cell_height <= y < core.box[1] + (band + 1) * cell_height):
            astray.append(f"spare_{index} at ({x:.1f}, {y:.1f})")
    failures.check(not astray, f"grid sets each in their own cell of {cell_width:.1f} x {cell_height:.1f} um"
                               f" ({len(astray)} not{': ' + ', '.join(sorted(astray)[:3]) if astray else ''})")

    # Reach over the core, where a set counts while it has a free gate
    free_sets = {SPARE.match(name).group(1) for name, (master, _, _) in spares.items()
                 if name not in used and kind_of(master) not in (None, "tie", "scan flop")}
    centres = {index: (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
               for index, points in sets.items() if index in free_sets}
    worst = (0.0, None, None)
    far = []
    points = 0
    for x, y in core.points(GRID_UM):
        points += 1
        distance, index = min(((math.hypot(x - cx, y - cy), index) for index, (cx, cy) in centres.items()),
                              default=(math.inf, None))
        if distance > reach_um:
            far.append((x, y))
        if distance > worst[0]:
            worst = (distance, (x, y), index)
    if worst[1] is None:
        raise CheckError("no grid point on the core rows")
    nearest = f"spare_{worst[2]}" if worst[2] is not None else "none"
    print(f"reach: {points} points on a {GRID_UM} um grid, worst ({worst[1][0]:.1f}, {worst[1][1]:.1f}) um "
          f"at {worst[0]:.1f} um from set {nearest}")
    failures.check(not far, f"every core point within {reach_um} um of a spare set "
                            f"({len(far)} farther, worst {worst[0]:.1f} um at ({worst[1][0]:.1f}, {worst[1][1]:.1f}))")
    text_map(core, centres, far)

    # Reach of each kind of free gate, and the core points that lost it
    if used:
        places = defaultdict(lambda: {"free": [], "all": []})
        for name, (master, x, y) in spares.items():
            kind = kind_of(master)
            if kind in (None, "tie"):
                continue
            width, height = masters[master]["size"]
            centre = (x + width / 2, y + height / 2)
            places[kind]["all"].append(centre)
            if name not in used:
                places[kind]["free"].append(centre)
        grid = list(core.points(GRID_UM * 2))
        print(f"reach of each kind over {len(grid)} points on a {GRID_UM * 2} um grid:")
        for kind, _ in KINDS:
            if kind not in places:
                continue
            lost = []
            worst = 0.0
            for x, y in grid:
                now = min((math.hypot(x - px, y - py) for px, py in places[kind]["free"]), default=math.inf)
                before = min(math.hypot(x - px, y - py) for px, py in places[kind]["all"])
                worst = max(worst, now)
                if now > reach_um >= before:
                    lost.append((x, y))
            line = f"  {kind:<12} worst {worst:5.1f} um"
            if lost:
                xs = [p[0] for p in lost]
                ys = [p[1] for p in lost]
                line += (f", lost within {reach_um:.0f} um at {len(lost)} points in "
                         f"x {min(xs):.0f} to {max(xs):.0f}, y {min(ys):.0f} to {max(ys):.0f} um")
            print(line)

    print(f"{failures.passed} passed, {len(failures.items)} failed")
    return 1 if failures.items else 0


def main():
    parser = argparse.ArgumentParser(description="Spare cells of a placed or final DEF.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--targets", required=True, help="the layout's targets (TOML)")
    args = parser.parse_args()
    try:
        return run(args)
    except (OSError, CheckError) as error:
        print(f"check_spares: {args.def_file}: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
