#!/usr/bin/env python3
"""Draw the pin shapes of mud_top and of its lanes as metal in the top cell."""

import sys

import klayout.db as db

# IHP layer numbers of the routing metals; pins are on datatype 2, drawn metal on 0
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
          "TopMetal1": 126, "TopMetal2": 134}
PIN, DRAWN = 2, 0


def main():
    source, target = sys.argv[1], sys.argv[2]
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()

    # Copy each pin shape of the top cell, and of every hardened block placed in it, to the
    # drawn metal of its layer, so that the wires of the top reach the pins in the mask data
    for name, number in METALS.items():
        pin = layout.find_layer(number, PIN)
        if pin is None:
            continue
        drawn = layout.layer(number, DRAWN)
        shapes = db.Region(top.shapes(pin))
        blocks = 0
        for inst in top.each_inst():
            cell = inst.cell
            if cell.name.startswith(("sg13g2_", "VIA_", "RM_IHPSG13")):
                continue
            if cell.shapes(pin).is_empty():
                continue
            shapes += db.Region(cell.shapes(pin)).transformed(inst.cplx_trans)
            blocks += 1
        top.shapes(drawn).insert(shapes)
        print(f"pin shapes: {shapes.count()} on {name}, {blocks} blocks")

    layout.write(target)
    print(f"pin shapes: wrote {target}")


if __name__ == "__main__":
    main()
