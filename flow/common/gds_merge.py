# ---------------------------------------------------------------------
# gds_merge.py    Stream a routed DEF and merge the kit's GDS
# ---------------------------------------------------------------------

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="the kit's KLayout technology (.lyt)")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # DEF with its LEFs. The LEF and map paths are made whole, because the
    # technology would look for them beside the DEF and drop the vias.
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = arguments.lef
    map_file = options.lefdef_config.map_file
    if map_file and not os.path.isabs(map_file):
        options.lefdef_config.map_file = os.path.join(os.path.dirname(os.path.abspath(arguments.tech)), map_file)
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"gds_merge: no cell {arguments.top} in {arguments.def_file}")

    # Cell views from the kit replace the LEF outlines
    masters = lef_macros(arguments.lef)
    placed = {layout.cell(index).name for index in top.called_cells()} & masters
    replaced = set()
    for gds_file in arguments.gds:
        library = db.Layout()
        library.read(gds_file)
        for cell in library.each_cell():
            if cell.name not in placed or cell.name in replaced:
                continue
            target = layout.cell(cell.name)
            target.clear()
            target.copy_tree(cell)
            replaced.add(cell.name)

    # Every placed master must come from the kit
    missing = sorted(placed - replaced)
    if missing:
        sys.exit(f"gds_merge: no GDS for {len(missing)} masters, first {missing[:5]}")

    # No timestamps, so that the same layout always gives the same file
    save_options = db.SaveLayoutOptions()
    save_options.gds2_write_timestamps = False
    layout.write(arguments.out, save_options)
    print(f"gds_merge: {arguments.out}, {len(replaced)} masters from the kit")


def lef_macros(lef_files):
    names = set()
    for lef_file in lef_files:
        with open(lef_file) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    names.add(words[1])
    return names


if __name__ == "__main__":
    main()
