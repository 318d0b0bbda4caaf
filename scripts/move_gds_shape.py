#!/usr/bin/env python3
# ============================================================================
# move_gds_shape.py
# GDS copy with one shape of one placed cell moved
# ============================================================================
"""Usage: move_gds_shape.py --gds IN.gds --out OUT.gds [--layer 1/0] [--cell NAME] [--shift 0.1]

Gives the layer comparison a known fault. The instance of the top cell nearest
the die's centre whose cell has shapes on the layer, and whose moved shape
changes the merged layer around it, gets a private copy of its cell, in which
the first shape on the layer is moved right by the shift. Every other instance
of that cell keeps the original.
"""

import argparse
import sys

import klayout.db as db


def main(argv):
    parser = argparse.ArgumentParser(description="GDS copy with one shape of one placed cell moved.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--layer", default="1/0", help="layer/datatype of the moved shape")
    parser.add_argument("--cell", help="only instances of this cell")
    parser.add_argument("--shift", type=float, default=0.1, help="move to the right in um")
    args = parser.parse_args(argv[1:])

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    layer = layout.find_layer(*[int(number) for number in args.layer.split("/")])
    if layer is None:
        print(f"move_gds_shape: ERROR {args.gds} has no layer {args.layer}")
        return 2

    # Instance nearest the centre whose moved shape changes the merged layer.
    # A shape that abutting cells cover on the same layer moves unseen, so such
    # an instance is passed over.
    centre = top.bbox().center()
    candidates = [instance for instance in top.each_inst()
                  if not instance.is_regular_array() and not instance.cell.shapes(layer).is_empty()
                  and (args.cell is None or instance.cell.name == args.cell)]
    if not candidates:
        print(f"move_gds_shape: ERROR no single instance with shapes on {args.layer}")
        return 2
    candidates.sort(key=lambda instance: instance.bbox().center().distance(centre))
    shift = int(round(args.shift / layout.dbu))
    chosen = None
    for instance in candidates[:200]:
        original = instance.cell
        window = instance.bbox().enlarged(shift * 20, shift * 20)
        merged = db.Region(top.begin_shapes_rec_touching(layer, window)) & db.Region(window)
        copy = layout.create_cell(original.name + "_moved")
        copy.copy_tree(original)
        shape = next(iter(copy.shapes(layer).each()))
        before = shape.dbbox()
        shape.transform(db.Trans(shift, 0))
        instance.cell_index = copy.cell_index()
        moved = db.Region(top.begin_shapes_rec_touching(layer, window)) & db.Region(window)
        if not (merged ^ moved).is_empty():
            chosen = instance
            break
        instance.cell_index = original.cell_index()
        layout.delete_cell(copy.cell_index())
    if chosen is None:
        print(f"move_gds_shape: ERROR no instance near the centre whose moved shape on {args.layer} changes the layer")
        return 2
    layout.write(args.out)

    position = chosen.dtrans.disp
    print(f"move_gds_shape: {original.name} at ({position.x:.3f}, {position.y:.3f}) um now places {copy.name}, "
          f"its shape {before} on {args.layer} moved {args.shift:g} um right, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
