import argparse
import sys

import klayout.db as kdb


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Checks that a merged GDS holds its blocks' layout.")
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--instances", type=int, required=True)
    args = parser.parse_args()

    layout = kdb.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        fail(f"{args.gds} can't be read: {error}")

    # CELLS
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        fail(f"{args.gds} has top cells {tops}, not {args.top} alone")
    top = layout.cell(args.top)
    block = layout.cell(args.block)
    if block is None:
        fail(f"{args.gds} has no cell {args.block}")

    # The block cell must hold the block's own layout, not an empty stub
    # left by a merge that found no GDS for it.
    shapes = sum(block.shapes(layer).size() for layer in layout.layer_indexes())
    if shapes == 0 and block.child_cells() == 0:
        fail(f"{args.block} in {args.gds} is empty")

    # INSTANCES
    count = 0
    for instance in top.each_inst():
        if instance.cell_index == block.cell_index():
            count += instance.na * instance.nb if instance.is_regular_array() else 1
    if count != args.instances:
        fail(f"{args.top} holds {count} instances of {args.block}, not {args.instances}")

    box = block.dbbox()
    print(f"GDS {args.gds}: {args.top} holds {count} instances of {args.block} "
          f"({box.width():.3f} x {box.height():.3f} um, {shapes} shapes, {block.child_cells()} child cells)")


if __name__ == "__main__":
    main()
