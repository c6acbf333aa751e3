#!/usr/bin/env python3
"""A routed GDS without its Metal2 fill inside one 800 um window, a bad input of the density margins.

Every fill cell whose instance overlaps the window is taken out, so the window keeps only the
routes' and cells' own Metal2.
"""

import argparse
import sys

import klayout.db as kdb

METAL2_FILL = (10, 22)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--top", default="wewak_chip")
    parser.add_argument("--window", required=True, help="lower left corner X,Y in um")
    parser.add_argument("--size", type=float, default=800.0)
    args = parser.parse_args()

    layout = kdb.Layout()
    layout.read(args.input)
    top = layout.cell(args.top)
    fill = layout.find_layer(*METAL2_FILL)
    if top is None or fill is None:
        print(f"{args.input} has no cell {args.top} or no Metal2 fill", file=sys.stderr)
        return 1

    left, bottom = (float(value) for value in args.window.split(","))
    window = kdb.DBox(left, bottom, left + args.size, bottom + args.size).to_itype(layout.dbu)

    # cells that hold Metal2 fill and nothing else
    fill_cells = set()
    for cell in layout.each_cell():
        layers = [index for index in layout.layer_indexes() if not cell.shapes(index).is_empty()]
        if layers == [fill] and cell.child_cells() == 0:
            fill_cells.add(cell.cell_index())

    for instance in list(top.each_overlapping_inst(window)):
        if instance.cell_index in fill_cells and instance.is_regular_array():
            instance.explode()
    removed = [instance for instance in top.each_overlapping_inst(window) if instance.cell_index in fill_cells]
    area = sum(instance.dbbox().area() for instance in removed)
    for instance in removed:
        instance.delete()

    shapes = top.shapes(fill)
    inside = [shape for shape in shapes.each_overlapping(window)]
    for shape in inside:
        shapes.erase(shape)

    if not removed and not inside:
        print(f"no Metal2 fill overlaps the window {args.window}", file=sys.stderr)
        return 1
    layout.write(args.output)
    print(f"{args.output}: {len(removed) + len(inside)} Metal2 fill shapes ({area:.0f} um2) taken out of "
          f"({left:g},{bottom:g})-({left + args.size:g},{bottom + args.size:g})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
