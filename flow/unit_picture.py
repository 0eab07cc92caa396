#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# unit_picture.py: final layout picture with cells colored by unit
# ----------------------------------------------------------------------------

import argparse
import collections
import math
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# ----------------------------------------------------------------------------
# Classes and colors
# ----------------------------------------------------------------------------

UNITS = [
    ("u_ingress",  "ingress",    0xff8c1a),
    ("u_align",    "alignment",  0xffe135),
    ("u_syndrome", "syndrome",   0x3cc84b),
    ("u_locate",   "locator",    0x2ee6e6),
    ("u_correct",  "correction", 0x4a7dff),
    ("u_return",   "return",     0xc080ff),
    ("u_encode",   "encoder",    0xff3c50),
    ("u_regs",     "registers",  0xff9ed2),
]
CLOCK_TREE = "clock tree"
PHYSICAL = "fill and taps"
SPARE = "spare cells"
USED_SPARE = "spares in use"
MARKED = "cells of the change"
OTHER = "other"
NEUTRAL_COLORS = {CLOCK_TREE: 0x9a9a9a, PHYSICAL: 0x262626, SPARE: 0xff00ff, USED_SPARE: 0x00ff00, OTHER: 0xffffff,
                  MARKED: 0x00ff00}
USED_MARK_UM = 0.8
TIE_NET = re.compile(r"^spare_\d+_low$")
PHYSICAL_MASTERS = ("FILLER", "DECAP", "TAPCELL")

SRAM_NAME = re.compile(r"^u_align\.u_sram_(\d+)\.u_macro$")

# ----------------------------------------------------------------------------
# LEF and DEF reading
# ----------------------------------------------------------------------------


def read_lef(paths):
    sizes = {}
    outputs = collections.defaultdict(set)
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif pin and words[:2] == ["DIRECTION", "OUTPUT"]:
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    if not sizes:
        sys.exit("no MACRO with a SIZE in the LEF files")
    return sizes, outputs


def read_def(path, require_placed=True):
    die = None
    units = None
    components = {}
    pins = {}
    keepouts = []
    nets = []
    section = None
    record = []

    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue

            if section is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    die = [int(words[i]) for i in (2, 3, 6, 7)]
                elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1] == section:
                section = None
                continue

            # Wiring lines after the first are skipped
            if words[0] == "-":
                record = words
            elif words[0] != "NEW":
                record.extend(words)
            if words[-1] != ";":
                continue

            if section == "NETS":
                nets.append(read_net(record))
            elif section == "COMPONENTS" and not require_placed and not placed(record):
                components[record[1]] = (record[2], None, None, None)
            elif section == "COMPONENTS":
                place = placement(record)
                components[record[1]] = (record[2], int(record[place + 2]), int(record[place + 3]), record[place + 5])
            elif section == "PINS" and "POWER" not in record and "GROUND" not in record:
                place = placement(record)
                pins[record[1]] = (int(record[place + 2]), int(record[place + 3]))
            elif section == "BLOCKAGES" and record[1] == "PLACEMENT":
                keepouts.append([int(record[i]) for i in (4, 5, 8, 9)])

    if die is None or units is None or not components or not nets:
        sys.exit(f"{path}: no DIEAREA, UNITS, COMPONENTS or NETS")
    if section is not None:
        sys.exit(f"{path}: section {section} has no END")
    return units, die, components, pins, keepouts, nets


def placed(words):
    return any(word in ("PLACED", "FIXED") for word in words)


def placement(words):
    for i, word in enumerate(words):
        if word in ("PLACED", "FIXED"):
            return i
    sys.exit(f"{words[1]}: not placed")


def read_net(words):
    use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
    end = words.index("+") if "+" in words else len(words)
    connections = []
    for i in range(2, end):
        if words[i] == "(":
            if words[i + 3] != ")":
                raise ValueError(f"net {words[1]}: unread connection {' '.join(words[i:i + 4])}")
            connections.append((words[i + 1], words[i + 2]))
    return words[1], use, connections


# ----------------------------------------------------------------------------
# Unit assignment
# ----------------------------------------------------------------------------

# A cell named under a unit instance (u_syndrome.value_q) belongs to that
# unit. Any other logic cell takes the unit of the nearest named cells in its
# output cone. The search runs breadth-first from the named cells back through
# the signal nets, and a cell reached by several units at the same level takes
# the unit of most of the loads that reached it. Cells whose output cone reaches
# no named cell, such as output port buffers, then take the unit of their
# input cone in the same way. Unnamed cells that drive a clock net form the
# clock tree, and fill, decap and tap cells a class of their own. A logic cell
# that neither search reaches is counted as other.


def spread(labels, neighbours, frontier, rank):
    reached = 0
    while frontier:
        votes = collections.defaultdict(collections.Counter)
        for cell in frontier:
            for other in neighbours[cell]:
                if other not in labels:
                    votes[other][labels[cell]] += 1
        found = {cell: max(count, key=lambda unit: (count[unit], -rank[unit])) for cell, count in votes.items()}
        labels.update(found)
        reached += len(found)
        frontier = list(found)
    return reached


def assign_units(components, nets, outputs):
    unit_names = {prefix: name for prefix, name, color in UNITS}
    rank = {name: i for i, (prefix, name, color) in enumerate(UNITS)}
    labels = {}
    fixed = {}
    logic = set()

    # A spare is in use once its output has a load, or a flop's D its own net
    used = set()
    for name, use, connections in nets:
        for cell, pin in connections:
            if cell.startswith("spare_") and ((pin == "Y" and len(connections) > 1) or
                                              (pin == "D" and not TIE_NET.match(name))):
                used.add(cell)

    for cell, (master, x, y, orient) in components.items():
        prefix = cell.split(".", 1)[0]
        if master.startswith(PHYSICAL_MASTERS):
            fixed[cell] = PHYSICAL
        elif cell.startswith("spare_"):
            fixed[cell] = USED_SPARE if cell in used else SPARE
        elif prefix in unit_names and "." in cell:
            labels[cell] = unit_names[prefix]
        else:
            logic.add(cell)
    named = len(labels)

    # Signal graph, both directions
    fanout = collections.defaultdict(set)
    fanin = collections.defaultdict(set)
    for name, use, connections in nets:
        drivers = []
        sinks = []
        for cell, pin in connections:
            if cell == "PIN":
                continue
            if cell not in components:
                sys.exit(f"net {name}: no component {cell}")
            if pin in outputs[components[cell][0]]:
                drivers.append(cell)
            else:
                sinks.append(cell)
        if use == "CLOCK":
            for cell in drivers:
                if cell in logic:
                    fixed[cell] = CLOCK_TREE
                    logic.discard(cell)
            continue
        for driver in drivers:
            fanout[driver].update(sinks)
            for sink in sinks:
                fanin[sink].add(driver)

    # Fixed classes are never reached by the spread
    for cell in fixed:
        labels[cell] = fixed[cell]
    by_output = spread(labels, fanin, [cell for cell in labels if cell not in fixed], rank)
    by_input = spread(labels, fanout, [cell for cell in labels if cell not in fixed], rank)
    for cell in logic:
        labels.setdefault(cell, OTHER)

    print(f"named {named}, by output cone {by_output}, by input cone {by_input}")
    return labels


# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

PIN_GROUPS = [
    (r"phy_[ab]_rd_", "PHY read"),
    (r"phy_[ab]_wr_", "PHY write"),
    (r"host_rd_", "host read return"),
    (r"host_wr_", "host write"),
    (r"axi_|reg_irq", "AXI4-Lite"),
    (r"clk$|reg_clk$|rst_n$|reg_rst_n$", "clocks, resets"),
    (r"scan_", "scan"),
]


def pin_groups(pins, die):
    groups = collections.defaultdict(list)
    for name, (x, y) in pins.items():
        label = next((label for pattern, label in PIN_GROUPS if re.match(pattern, name)), re.sub(r"\[\d+\]$", "", name))
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        groups[(label, min(distances, key=distances.get))].append((x, y))
    return groups


# ----------------------------------------------------------------------------
# Label layout
# ----------------------------------------------------------------------------

TICK_UM = 1.2
BORDER_PX = 8
GAP_PX = 6
LABEL_SPACE_PX = 16
ROW_SPACE_PX = 4
LEGEND_SPACE_PX = 16
LEGEND_ROW_PX = 23
SWATCH_PX = 14


def new_view(layout, styles):
    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    view.show_layout(layout, False)
    view.clear_layers()
    for number, color, fill, frame, line_width in styles:
        style = lay.LayerPropertiesNode()
        style.source = f"{number}/0@1"
        style.fill_color = color
        style.frame_color = frame
        style.dither_pattern = fill
        style.width = line_width
        view.insert_layer(view.end_layers(), style)
    view.max_hier()
    return view


# Texts are drawn in a pixel font whatever the zoom, so each label is drawn
# alone at one pixel per micron and its extent around the anchor is read back.
def measure_labels(strings):
    layout = db.Layout()
    shapes = layout.create_cell("measure").shapes(layout.layer(1, 0))
    view = new_view(layout, [(1, 0xffffff, 1, 0xffffff, 0)])
    extents = {}
    for string in strings:
        shapes.clear()
        label = db.Text(string, db.Trans(0, 0))
        label.halign = db.HAlign.HAlignCenter
        label.valign = db.VAlign.VAlignCenter
        shapes.insert(label)

        # A cell holding only a text at the origin has an empty box and is not drawn
        shapes.insert(db.Box(10 ** 9, 10 ** 9, 10 ** 9 + 1, 10 ** 9 + 1))

        width = 16 * len(string) + 32
        height = 64
        area = db.DBox(-width / 2, -height / 2, width / 2, height / 2)
        pixels = view.get_pixels_with_options(width, height, 0, 1, 0, area)
        hits = [(x, y) for y in range(height) for x in range(width) if pixels.pixel(x, y) & 0xffffff]
        if not hits:
            sys.exit(f"label {string!r} draws no pixel")
        xs, ys = zip(*hits)
        extents[string] = (min(xs) - width // 2, max(xs) + 1 - width // 2,
                           min(ys) - height // 2, max(ys) + 1 - height // 2)
    return extents


# Labels of one row are set edge to edge in clusters, each cluster centered
# on the mean of its labels' ideal positions and kept inside the span.
def spread_row(items, low, high, space):
    def fit(members):
        offsets = []
        position = 0
        for center, length, key in members:
            offsets.append(position)
            position += length + space
        total = position - space
        starts = [center - length / 2 - offset for (center, length, key), offset in zip(members, offsets)]
        start = sum(starts) / len(starts)
        return min(max(start, low), high - total), total, offsets

    clusters = []
    for item in items:
        members = [item]
        while clusters:
            start, total, offsets = fit(members)
            previous_start, previous_total, previous_offsets = fit(clusters[-1])
            if previous_start + previous_total + space <= start:
                break
            members = clusters.pop() + members
        clusters.append(members)

    positions = {}
    for members in clusters:
        start, total, offsets = fit(members)
        for (center, length, key), offset in zip(members, offsets):
            positions[key] = start + offset
    return positions


# Labels that do not fit side by side are dealt in turn to extra rows
def arrange_rows(items, low, high, space):
    items = sorted(items)
    for count in range(1, len(items) + 1):
        rows = [items[row::count] for row in range(count)]
        if all(sum(length + space for center, length, key in row) - space <= high - low for row in rows):
            return [spread_row(row, low, high, space) for row in rows]
    if items:
        names = ", ".join(key for center, length, key in items)
        sys.exit(f"labels do not fit along the {high - low:.0f} pixel edge: {names}")
    return []


# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------


def draw(path, width, units, die, components, sizes, labels, pins, keepouts):
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("picture")
    styles = []

    def layer(color, fill=0, frame=None, width=0):
        index = layout.layer(len(styles) + 1, 0)
        styles.append((len(styles) + 1, color, fill, color if frame is None else frame, width))
        return top.shapes(index)

    def text(shapes, string, x, y, halign=db.HAlign.HAlignCenter, valign=db.VAlign.VAlignCenter):
        label = db.Text(string, db.Trans(int(x), int(y)))
        label.halign = halign
        label.valign = valign
        shapes.insert(label)

    # Cells by class, fill and taps at the bottom
    names = [PHYSICAL] + [name for prefix, name, color in UNITS] + [CLOCK_TREE, SPARE, OTHER, USED_SPARE, MARKED]
    colors = dict(NEUTRAL_COLORS, **{name: color for prefix, name, color in UNITS})
    cell_layers = {name: layer(colors[name]) for name in names}
    srams = {}
    for cell, (master, x, y, orient) in components.items():
        cell_width, cell_height = (round(size * units) for size in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        box = db.Box(x, y, x + cell_width, y + cell_height)
        match = SRAM_NAME.match(cell)
        if match:
            srams[int(match.group(1))] = box
        elif labels[cell] in (USED_SPARE, MARKED):
            cell_layers[labels[cell]].insert(box.enlarged(round(USED_MARK_UM * units)))
        else:
            cell_layers[labels[cell]].insert(box)
    if not srams or sorted(srams) != list(range(len(srams))):
        sys.exit(f"expected SRAMs u_sram_0 onwards, found {sorted(srams)}")

    sram_layer = layer(colors["alignment"], fill=5, frame=0xffffff, width=1)
    outline_layer = layer(0x707070, fill=1)
    keepout_layer = layer(0xffffff, fill=1, width=2)
    pin_layer = layer(0xd0d0d0)
    text_layer = layer(0xffffff, fill=1)

    for index, box in srams.items():
        sram_layer.insert(box)
        text(text_layer, str(index), box.center().x, box.center().y)
    outline_layer.insert(db.Box(*die))
    if not keepouts:
        sys.exit("no placement blockage for the monitor keep-out")
    for box in keepouts:
        keepout_layer.insert(db.Box(*box))
        text(text_layer, "monitor keep-out", (box[0] + box[2]) / 2, (box[1] + box[3]) / 2)

    # Pins as ticks outside the die edge, one label per group and side
    tick = TICK_UM * units
    half = 0.04 * units
    middles = collections.defaultdict(list)
    groups = pin_groups(pins, die)
    for (label, side), points in groups.items():
        for x, y in points:
            if side == "north":
                pin_layer.insert(db.Box(x - half, die[3], x + half, die[3] + tick))
            elif side == "south":
                pin_layer.insert(db.Box(x - half, die[1] - tick, x + half, die[1]))
            elif side == "east":
                pin_layer.insert(db.Box(die[2], y - half, die[2] + tick, y + half))
            else:
                pin_layer.insert(db.Box(die[0] - tick, y - half, die[0], y + half))
        along = [x if side in ("north", "south") else y for x, y in points]
        middles[side].append(((min(along) + max(along)) / 2, label))

    # Legend entries, the read path in order on the first line
    legend = [[name for prefix, name, color in UNITS[:6]],
              [name for prefix, name, color in UNITS[6:]] + [CLOCK_TREE, PHYSICAL, SPARE],
              [OTHER] + [name for name in (USED_SPARE, MARKED) if not cell_layers[name].is_empty()] + ["SRAM (alignment)"]]

    # Label sizes in pixels, every label on one baseline
    extents = measure_labels({label for label, side in groups} | {name for line in legend for name in line})
    text_top = min(extent[2] for extent in extents.values())
    text_height = max(extent[3] for extent in extents.values()) - text_top
    row_height = text_height + ROW_SPACE_PX

    def label_width(string):
        return extents[string][1] - extents[string][0]

    # Scale from the margins that the west and east labels need; a column of
    # labels too tall for the die edge adds a column outward, which narrows the die.
    die_width = (die[2] - die[0]) / units
    die_height = (die[3] - die[1]) / units
    widest = {side: max((label_width(label) for middle, label in middles[side]), default=0)
              for side in ("west", "east")}
    columns = {"west": 1, "east": 1}
    while True:
        margins = {}
        for side in columns:
            labels_width = columns[side] * (widest[side] + LABEL_SPACE_PX) - LABEL_SPACE_PX + GAP_PX
            margins[side] = BORDER_PX + (labels_width if widest[side] else 0)
        scale = (width - margins["west"] - margins["east"]) / (die_width + 2 * TICK_UM)
        if scale <= 0:
            sys.exit("west and east labels leave no room for the die")
        side_rows = {}
        for side in columns:
            items = [((die[3] - middle) / units * scale, text_height, label) for middle, label in middles[side]]
            side_rows[side] = arrange_rows(items, 0, die_height * scale, ROW_SPACE_PX)
        found = {side: max(len(rows), 1) for side, rows in side_rows.items()}
        if found == columns:
            break
        columns = found

    tick_px = TICK_UM * scale
    die_left = margins["west"] + tick_px
    die_right = die_left + die_width * scale
    for side in ("north", "south"):
        items = [(die_left + (middle - die[0]) / units * scale, label_width(label), label)
                 for middle, label in middles[side]]
        side_rows[side] = arrange_rows(items, BORDER_PX, width - BORDER_PX, LABEL_SPACE_PX)
    north_height = len(side_rows["north"]) * row_height - ROW_SPACE_PX + GAP_PX if side_rows["north"] else 0
    south_height = len(side_rows["south"]) * row_height - ROW_SPACE_PX + GAP_PX if side_rows["south"] else 0
    die_top = BORDER_PX + north_height + tick_px
    die_bottom = die_top + die_height * scale
    legend_top = die_bottom + tick_px + south_height + LEGEND_SPACE_PX
    height = math.ceil(legend_top + len(legend) * LEGEND_ROW_PX + BORDER_PX)

    # Pixels to layout units, y downward from the image top
    def to_layout(x, y):
        return die[0] + (x - die_left) / scale * units, die[3] - (y - die_top) / scale * units

    def put_label(string, left, top):
        text(text_layer, string, *to_layout(left - extents[string][0], top - text_top))

    for row, positions in enumerate(side_rows["north"]):
        for label, left in positions.items():
            put_label(label, left, die_top - tick_px - GAP_PX - text_height - row * row_height)
    for row, positions in enumerate(side_rows["south"]):
        for label, left in positions.items():
            put_label(label, left, die_bottom + tick_px + GAP_PX + row * row_height)
    for column, positions in enumerate(side_rows["west"]):
        right = die_left - tick_px - GAP_PX - column * (widest["west"] + LABEL_SPACE_PX)
        for label, top in positions.items():
            put_label(label, right - label_width(label), die_top + top)
    for column, positions in enumerate(side_rows["east"]):
        left = die_right + tick_px + GAP_PX + column * (widest["east"] + LABEL_SPACE_PX)
        for label, top in positions.items():
            put_label(label, left, die_top + top)

    # Legend columns as wide as their longest entry, spread over the die width where it is wider
    count = max(len(line) for line in legend)
    needs = []
    for column in range(count):
        longest = max(label_width(line[column]) for line in legend if column < len(line))
        needs.append(SWATCH_PX + GAP_PX + longest + LABEL_SPACE_PX)
    span = max(die_width * scale, sum(needs))
    start = min(die_left, width - BORDER_PX - span + LABEL_SPACE_PX)
    if start < BORDER_PX:
        sys.exit(f"legend of {sum(needs)} pixels wider than the picture")
    steps = [need + (span - sum(needs)) / count for need in needs]
    for row, line in enumerate(legend):
        middle = legend_top + row * LEGEND_ROW_PX + max(text_height, SWATCH_PX) / 2
        for column, name in enumerate(line):
            left = start + sum(steps[:column])
            shapes = sram_layer if name.startswith("SRAM") else cell_layers[name]
            low_x, low_y = to_layout(left, middle + SWATCH_PX / 2)
            high_x, high_y = to_layout(left + SWATCH_PX, middle - SWATCH_PX / 2)
            shapes.insert(db.Box(int(low_x), int(low_y), int(high_x), int(high_y)))
            put_label(name, left + SWATCH_PX + GAP_PX, middle - text_height / 2)

    view = new_view(layout, styles)
    area = db.DBox(die[0] / units - die_left / scale, die[3] / units - (height - die_top) / scale,
                   die[0] / units + (width - die_left) / scale, die[3] / units + die_top / scale)
    view.save_image_with_options(path, width, height, 0, 1, 0, area, False)
    return height


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=960)
    parser.add_argument("--mark", help="file naming cells to mark, one a line (an ECO's cells)")
    parser.add_argument("--labels", help="file to write each cell's unit to, one 'cell unit' a line")
    args = parser.parse_args()

    # A failed run must not leave an older picture in place
    if os.path.exists(args.output):
        os.remove(args.output)

    sizes, outputs = read_lef(args.lef)
    units, die, components, pins, keepouts, nets = read_def(args.def_file)
    missing = sorted({master for master, x, y, orient in components.values() if master not in sizes})
    if missing:
        sys.exit(f"masters not in the LEF files: {' '.join(missing)}")
    labels = assign_units(components, nets, outputs)
    if args.mark:
        marked = [line.split()[0] for line in open(args.mark) if line.strip()]
        unknown = [cell for cell in marked if cell not in components]
        if unknown:
            sys.exit(f"cells to mark not in the DEF: {' '.join(unknown[:5])}")
        for cell in marked:
            labels[cell] = MARKED

    counts = collections.Counter("SRAM" if SRAM_NAME.match(cell) else labels[cell] for cell in components)
    names = [name for prefix, name, color in UNITS] + [CLOCK_TREE, PHYSICAL, SPARE, OTHER, "SRAM"]
    slvt = collections.Counter(labels[cell] for cell, (master, x, y, orient) in components.items()
                               if master.endswith("_ASAP7_75t_SL"))
    print(f"{'unit':<16} {'cells':>7} {'SLVT':>7} {'share':>7}")
    for name in names:
        share = 100.0 * slvt[name] / counts[name] if counts[name] else 0.0
        print(f"{name:<16} {counts[name]:>7} {slvt[name]:>7} {share:6.1f}%")

    if args.labels:
        with open(args.labels, "w") as handle:
            for cell in sorted(components):
                unit = "SRAM" if SRAM_NAME.match(cell) else labels[cell]
                handle.write(f"{cell} {unit.replace(' ', '_')}\n")

    height = draw(args.output, args.width, units, die, components, sizes, labels, pins, keepouts)
    print(f"wrote {args.output}, {args.width} x {height} pixels")


if __name__ == "__main__":
    main()
