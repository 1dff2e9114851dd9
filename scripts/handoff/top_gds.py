# ---------------------------------------------------------------------
# top_gds.py    Top-level GDS with the hardened blocks left empty
# ---------------------------------------------------------------------

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--merged", required=True, help="GDS with the blocks merged in")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", required=True, help="hardened block to leave empty")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.merged)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"top_gds: no cell {arguments.top} in {arguments.merged}")

    # Each block keeps its name and its placements, so that the block's own
    # GDS can be merged into it, and the cells that only the block used go.
    for block_name in arguments.block:
        block = layout.cell(block_name)
        if block is None:
            sys.exit(f"top_gds: no cell {block_name} in {arguments.merged}")
        if block.is_empty():
            sys.exit(f"top_gds: cell {block_name} in {arguments.merged} is empty already")
        block.prune_subcells()
        block.clear()
    layout.cleanup()

    save_options = db.SaveLayoutOptions()
    save_options.gds2_write_timestamps = False
    layout.write(arguments.out, save_options)
    print(f"top_gds: {arguments.out}, {layout.cells()} cells, {', '.join(arguments.block)} empty")


if __name__ == "__main__":
    main()
