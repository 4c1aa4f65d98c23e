#!/usr/bin/env python3
# GDS with one stray shape outside its top cell

import argparse

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--layer", type=int, nargs=2, default=[8, 0], help="GDS layer and datatype")
    parser.add_argument("--box", type=float, nargs=4, default=[10.0, -0.5, 12.0, -0.1], help="um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Add the shape below the cell's bottom edge
    layout = db.Layout()
    layout.read(args.gds)
    cell = layout.cell(args.cell)
    layer = layout.layer(*args.layer)
    cell.shapes(layer).insert(db.DBox(*args.box))
    layout.write(args.out)
    print(f"stray_shape: {args.out} has layer {args.layer[0]}/{args.layer[1]} at {args.box} in {args.cell}")


if __name__ == "__main__":
    main()
