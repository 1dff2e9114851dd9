#!/usr/bin/env python3
# ---------------------------------------------------------------------
# tm2_spacing.py    TopMetal2 spacing beside wide lines (TM2.bR)
# ---------------------------------------------------------------------

import os
import sys

import klayout.db as db

WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0

# TopMetal2 drawing and fill in the kit's GDS map
GDS_LAYERS = ((134, 0), (134, 22))


def load(layout_file, lef_files):
    layout = db.Layout()
    options = db.LoadLayoutOptions()
    if layout_file.endswith(".def"):
        kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech")
        config = options.lefdef_config
        config.map_file = os.path.join(kit, "sg13g2.map")
        config.lef_files = [os.path.abspath(name) for name in lef_files]
        config.read_lef_with_def = False
        config.produce_cell_outlines = False
        config.produce_placement_blockages = False
        config.produce_routing_blockages = False
    layout.read(layout_file, options)
    return layout


def main(layout_file, lef_files):
    for name in [layout_file] + lef_files:
        if not os.access(name, os.R_OK):
            print(f"tm2_spacing: cannot read '{name}'")
            return 1

    layout = load(layout_file, lef_files)
    top = layout.top_cell()
    metal = db.Region()
    for layer, datatype in GDS_LAYERS:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            metal.insert(db.Region(top.begin_shapes_rec(index)))
    metal.merge()
    if metal.is_empty():
        print(f"tm2_spacing: no TopMetal2 shapes in {layout_file}")
        return 1

    dbu = layout.dbu
    half = round(WIDE_UM / 2 / dbu)
    wide = metal.sized(-half).sized(half) & metal
    widest = max((min(polygon.bbox().width(), polygon.bbox().height()) for polygon in metal.each() if polygon.is_box()),
                 default=0)

    # Close pairs with a long common run, then those where one side is wide.
    # The wide part is grown by one unit so that its own edges fall inside it.
    pairs = metal.space_check(round(SPACE_UM / dbu), False, db.Metrics.Projection, None, round(RUN_UM / dbu) + 1, None)
    grown = wide.sized(1)
    found = []
    for pair in pairs.each():
        for edge in (pair.first, pair.second):
            inside = db.Edges([edge]).inside_part(grown)
            if inside.length() > RUN_UM / dbu:
                found.append(pair)
                break

    print(f"tm2_spacing: {metal.count()} TopMetal2 shapes, widest straight line {widest * dbu:.2f} um, "
          f"{wide.count()} parts wider than {WIDE_UM:g} um, {len(found)} pairs closer than {SPACE_UM:g} um "
          f"over more than {RUN_UM:g} um")
    for pair in found[:5]:
        box = pair.bbox()
        print(f"tm2_spacing: {pair.distance() * dbu:.2f} um at ({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) "
              f"to ({box.right * dbu:.2f}, {box.top * dbu:.2f})")
    return 1 if found else 0


if __name__ == "__main__":
    if len(sys.argv) < 2:
        print("usage: tm2_spacing.py LAYOUT.def|LAYOUT.gds [LEF ...]")
        print("FAIL")
        sys.exit(1)
    status = main(sys.argv[1], sys.argv[2:])
    print("FAIL" if status else "PASS")
    sys.exit(status)
