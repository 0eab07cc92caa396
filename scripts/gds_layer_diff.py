#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gds_layer_diff.py: layers whose shapes differ between two GDS files
# ----------------------------------------------------------------------------

import argparse
import sys

import klayout.db as db

# Metal and cut layers of the kit's GDS map, for the report
NAMES = {(18, 0): "V0", (19, 0): "M1", (20, 0): "M2", (21, 0): "V1", (25, 0): "V2", (30, 0): "M3", (35, 0): "V3",
         (40, 0): "M4", (45, 0): "V4", (50, 0): "M5", (55, 0): "V5", (60, 0): "M6", (65, 0): "V6", (70, 0): "M7",
         (75, 0): "V7", (80, 0): "M8", (85, 0): "V8", (90, 0): "M9"}
CELL_SUFFIXES = ("_ASAP7_75t_L", "_ASAP7_75t_R", "_ASAP7_75t_SL", "fakeregfile_64x64")


def layer_name(info):
    return NAMES.get((info.layer, info.datatype), f"{info.layer}/{info.datatype}")


def main():
    parser = argparse.ArgumentParser(description="Layers whose shapes differ between two GDS files.")
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    args = parser.parse_args()

    before = db.Layout()
    before.read(args.before)
    after = db.Layout()
    after.read(args.after)
    if abs(before.dbu - after.dbu) > 1e-12:
        sys.exit("gds_layer_diff: database units differ")

    # The library cells must be the same, or the top's shapes tell nothing
    cells_before = {cell.name for cell in before.each_cell()}
    cells_after = {cell.name for cell in after.each_cell()}
    if cells_before != cells_after:
        print(f"FAIL cells differ: {len(cells_before ^ cells_after)} names")
        return 1
    top_before = before.top_cell()
    top_after = after.top_cell()
    # Library cells by name and place; the via cells of the wiring may differ
    def placed_cells(top):
        return sorted((inst.cell.name, str(inst.trans)) for inst in top.each_inst()
                      if inst.cell.name.endswith(CELL_SUFFIXES))
    instances_before = placed_cells(top_before)
    instances_after = placed_cells(top_after)
    same_instances = instances_before == instances_after
    print(f"library cells of the top: {len(instances_before)} before, {len(instances_after)} after, "
          f"{'the same cells in the same places' if same_instances else 'DIFFERENT'}")

    # Flat shapes of every layer, compared by XOR
    layers = {}
    for layout, side in ((before, 0), (after, 1)):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.setdefault((info.layer, info.datatype), [None, None])[side] = index
    changed = []
    print(f"{'layer':<12} {'GDS':>7} {'shapes before':>14} {'after':>8} {'XOR area um2':>13}")
    for key in sorted(layers):
        index_before, index_after = layers[key]
        region_before = db.Region(top_before.begin_shapes_rec(index_before)) if index_before is not None else db.Region()
        region_after = db.Region(top_after.begin_shapes_rec(index_after)) if index_after is not None else db.Region()
        difference = region_before ^ region_after
        area = difference.area() * before.dbu * before.dbu
        info = db.LayerInfo(*key)
        if not difference.is_empty():
            changed.append(layer_name(info))
        print(f"{layer_name(info):<12} {key[0]:>4}/{key[1]:<2} {region_before.count():>14} {region_after.count():>8} "
              f"{area:>13.4f}")
    print(f"layers that differ: {', '.join(changed) if changed else 'none'}")
    return 0 if same_instances else 1


if __name__ == "__main__":
    sys.exit(main())
