#!/usr/bin/env python3
"""A gate with a long Metal1 wire and no diode, a bad input of the strict antenna deck.

The gate is 0.5 um square and the wire 0.5 um by 150 um, a ratio of 300 against the kit's 200.
"""

import argparse

import klayout.db as kdb

# kit layers (layer, datatype)
ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", required=True)
    parser.add_argument("--top", default="long_wire")
    args = parser.parse_args()

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(args.top)

    def box(layer, left, bottom, right, top_edge):
        index = layout.layer(*layer)
        top.shapes(index).insert(kdb.DBox(left, bottom, right, top_edge))

    box(ACTIV, 0.0, 0.0, 2.0, 0.5)
    box(GATPOLY, 0.75, -0.5, 1.25, 1.5)
    box(CONT, 0.92, 1.1, 1.08, 1.26)
    box(METAL1, 0.75, 1.0, 150.75, 1.5)
    layout.write(args.output)
    print(f"{args.output}: gate 0.25 um2, Metal1 75 um2 on it")


if __name__ == "__main__":
    main()
