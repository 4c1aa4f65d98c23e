#!/usr/bin/env python3
# Antenna test case for the strict deck

# Two inverters, each with 300 um2 of Metal1 on its input A, about 600 times its gate area.
# The first net has no diode, so every antenna deck must flag it. The second net reaches a
# diode (sg13g2_antennanp) only through Metal2, so the kit's deck passes it and the strict
# deck must flag its Metal1.

import argparse

import klayout.db as db

METAL1, METAL1_PIN, METAL1_LABEL, VIA1, METAL2 = (8, 0), (8, 2), (8, 25), (19, 0), (10, 0)


def pin_box(kit, cell_name, pin_name):
    cell = kit.cell(cell_name)
    labels = [text for text in db.Texts(cell.shapes(kit.find_layer(*METAL1_LABEL))).each() if text.string == pin_name]
    pins = [polygon for polygon in db.Region(cell.shapes(kit.find_layer(*METAL1_PIN))).each()
            if any(polygon.inside(text.position()) for text in labels)]
    if len(pins) != 1:
        raise SystemExit(f"antenna_case: found {len(pins)} Metal1 shapes labelled {pin_name} in {cell_name}")
    return pins[0].bbox()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True, help="the kit's standard-cell GDS")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Copy the inverter and the diode from the kit's GDS
    kit = db.Layout()
    kit.read(args.cells)
    layout = db.Layout()
    layout.dbu = kit.dbu
    top = layout.create_cell("ANTENNA_CASE")
    cells = {}
    for name in ("sg13g2_inv_1", "sg13g2_antennanp"):
        cells[name] = layout.create_cell(name)
        cells[name].copy_tree(kit.cell(name))
    um = round(1 / layout.dbu)
    metal1, via1, metal2 = (layout.layer(*layer) for layer in (METAL1, VIA1, METAL2))
    pin = pin_box(kit, "sg13g2_inv_1", "A")
    width = round(0.3 * um)
    length = 1000 * um

    # Place both inverters, 20 um apart, each with a wire to the left of its input
    ends = []
    for row in range(2):
        origin = db.Vector(0, row * 20 * um)
        top.insert(db.CellInstArray(cells["sg13g2_inv_1"].cell_index(), db.Trans(origin)))
        centre = pin.center() + origin
        bottom = centre.y - width // 2
        top.shapes(metal1).insert(db.Box(centre.x - length, bottom, centre.x, bottom + width))
        ends.append(db.Point(centre.x - length + width, centre.y))

    # Join the second wire to a diode 10 um above it through Metal2 alone
    diode_pin = pin_box(kit, "sg13g2_antennanp", "A")
    target = ends[1] + db.Vector(0, 10 * um)
    top.insert(db.CellInstArray(cells["sg13g2_antennanp"].cell_index(), db.Trans(target - diode_pin.center())))
    cut = round(0.19 * um)
    for point in (ends[1], target):
        top.shapes(via1).insert(db.Box(point.x - cut // 2, point.y - cut // 2, point.x + cut // 2, point.y + cut // 2))
    top.shapes(metal2).insert(db.Box(ends[1].x - width // 2, ends[1].y - width // 2,
                                     ends[1].x + width // 2, target.y + width // 2))
    layout.write(args.out)
    print(f"antenna_case: {args.out}: two inverters with 300 um2 of Metal1 on input A, the second "
          f"joined to a diode through Metal2")


if __name__ == "__main__":
    main()
