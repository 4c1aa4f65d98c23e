#!/usr/bin/env python3
# GDS with one shared via cell changed

# The first via cell, by name, with Metal2 that every other file defines too gets its first
# Metal2 shape widened by 50 nm, so that it keeps its name and differs from the others.

import argparse

import klayout.db as db

METAL2 = (10, 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True, help="the GDS to change")
    parser.add_argument("--names-from", nargs="+", required=True, help="GDS files that define the cell too")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lane = db.Layout()
    lane.read(args.gds)
    others = []
    for path in args.names_from:
        others.append(db.Layout())
        others[-1].read(path)
    metal2 = lane.find_layer(*METAL2)
    shared = sorted(cell.name for cell in lane.each_cell()
                    if cell.name.startswith("VIA_") and all(other.cell(cell.name) is not None for other in others)
                    and not cell.shapes(metal2).is_empty())
    if not shared:
        raise SystemExit("doctored_via: no via cell with Metal2 in every file")
    cell = lane.cell(shared[0])
    shapes = cell.shapes(metal2)
    shape = next(iter(shapes.each()))
    box = shape.bbox()
    shapes.erase(shape)
    shapes.insert(db.Box(box.left, box.bottom, box.right + round(0.05 / lane.dbu), box.top))
    lane.write(args.out)
    print(f"doctored_via: {args.out}: {cell.name} has its Metal2 widened by 50 nm")


if __name__ == "__main__":
    main()
