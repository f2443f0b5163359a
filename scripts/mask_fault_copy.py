#!/usr/bin/env python3
# ----------------------------------------------------------------
# mask_fault_copy.py
# GDS copy with one shape of a layer moved
# ----------------------------------------------------------------

import argparse
import os
import sys

import klayout.db as db

TOP = "umtata_rpi"
TRIES = 20


def fail(message):
    sys.exit(f"mask_fault_copy: {message}")


# A region made from an iterator reads the layout when it is used, so
# the shapes are merged into a region of its own at once.
def window_region(top, layer, box):
    return db.Region(top.begin_shapes_rec_touching(layer, box)).merged()


# ----------------------------------------------------------------
# Candidates
# ----------------------------------------------------------------

def candidates(layout, top, layer):
    """Shapes of the layer in the top cell, else single instances of cells that hold it."""
    centre = top.bbox().center()

    def distance(box):
        return box.center().distance(centre)

    shapes = [shape for shape in top.shapes(layer).each() if not shape.is_text()]
    if shapes:
        return [("shape", shape) for shape in sorted(shapes, key=lambda shape: distance(shape.bbox()))]

    holders = {cell.cell_index() for cell in layout.each_cell()
               if cell.shapes(layer).size() and cell.child_cells() == 0}
    instances = [instance for instance in top.each_inst()
                 if instance.cell_index in holders and not instance.is_regular_array()]
    return [("instance", instance) for instance in sorted(instances, key=lambda instance: distance(instance.bbox()))]


# ----------------------------------------------------------------
# Fault
# ----------------------------------------------------------------

# A via cell is placed many times, so the instance is replaced by its
# shapes and only the cut on the faulted layer moves. Its metal stays
# where it was, and no other layer changes.
def move(layout, top, layer, kind, item, shift):
    if kind == "shape":
        item.transform(shift)
        return
    cell = layout.cell(item.cell_index)
    trans = item.cplx_trans
    for index in layout.layer_indexes():
        for shape in cell.shapes(index).each():
            placed = top.shapes(index).insert(shape)
            placed.transform(trans)
            if index == layer:
                placed.transform(shift)
    item.delete()


def main():
    parser = argparse.ArgumentParser(description="GDS copy with one shape of a layer moved")
    parser.add_argument("--gds", required=True, help="GDS to copy")
    parser.add_argument("--out", required=True, help="faulty copy to write")
    parser.add_argument("--layer", required=True, help="layer/datatype of the shape to move, such as 55/0")
    parser.add_argument("--shift-um", nargs=2, type=float, required=True, metavar=("DX", "DY"))
    parser.add_argument("--top", default=TOP)
    args = parser.parse_args()

    if not os.path.isfile(args.gds):
        fail(f"no file {args.gds}")
    try:
        number, datatype = (int(part) for part in args.layer.split("/"))
    except ValueError:
        fail(f"layer {args.layer} is not layer/datatype")
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        fail(f"{args.gds} has no cell {args.top}")
    layer = layout.find_layer(number, datatype)
    if layer is None:
        fail(f"{args.gds} has no layer {args.layer}")

    dx, dy = (round(value / layout.dbu) for value in args.shift_um)
    if dx == 0 and dy == 0:
        fail("the shift is below one database unit")
    shift = db.Trans(dx, dy)

    # The moved shape must change the layer, not land on a copy of itself.
    # A move that leaves the merged layer as it was stays in the copy,
    # which is harmless to an XOR.
    for kind, item in candidates(layout, top, layer)[:TRIES]:
        box = item.bbox()
        where = box.center().to_dtype(layout.dbu)
        window = box.enlarged(abs(dx) + abs(dy) + 1, abs(dx) + abs(dy) + 1)
        before = window_region(top, layer, window)
        name = layout.cell(item.cell_index).name if kind == "instance" else "top-level shape"
        move(layout, top, layer, kind, item, shift)
        after = window_region(top, layer, window)
        if not (before ^ after).is_empty():
            break
        print(f"mask_fault_copy: {name} at ({where.x:.3f}, {where.y:.3f}) um gives no change, next one")
    else:
        fail(f"no shape on {args.layer} could be moved to a new place")

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    layout.write(args.out)
    print(f"mask_fault_copy: {args.layer} of {name} at ({where.x:.3f}, {where.y:.3f}) um moved by "
          f"({args.shift_um[0]:g}, {args.shift_um[1]:g}) um, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
