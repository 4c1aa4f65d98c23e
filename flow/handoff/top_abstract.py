#!/usr/bin/env python3
# L-shaped abstract of mud_top

import argparse
import re
import sys
from pathlib import Path

BLOCKED = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    points = [int(value) / units for value in re.findall(r"-?\d+", re.search(r"DIEAREA(.*?);", text, re.S).group(1))]
    outline = list(zip(points[0::2], points[1::2]))
    section = re.search(r"\nPINS \d+ ;(.*?)END PINS", text, re.S).group(1)
    straps = {}
    for block in section.split("\n    - ")[1:]:
        use = re.search(r"USE (POWER|GROUND)", block)
        if not use:
            continue
        net = block.split()[0]
        origin = re.search(r"(?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", block)
        x0, y0 = int(origin.group(1)), int(origin.group(2))
        for corners in re.findall(r"LAYER TopMetal2 \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block):
            left, bottom, right, top = (int(value) for value in corners)
            straps.setdefault((net, use.group(1)), []).append(
                ((x0 + left) / units, (y0 + bottom) / units, (x0 + right) / units, (y0 + top) / units))
    return outline, straps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="abstract as the layout tool wrote it")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    outline, straps = read_def(args.def_file)
    if len(outline) < 4:
        sys.exit("abstract: the DEF's die area is no polygon")
    if not straps:
        sys.exit("abstract: no TopMetal2 supply shapes in the DEF")
    lef = Path(args.lef).read_text()
    polygon = " ".join(f"{x:g} {y:g}" for x, y in outline)

    # Replace the bounding box blockages by the L on every layer, with the outline on OVERLAP
    obstructions = ["  OBS", "    LAYER OVERLAP ;", f"      POLYGON {polygon} ;"]
    for layer in BLOCKED:
        obstructions += [f"    LAYER {layer} ;", f"      POLYGON {polygon} ;"]
    obstructions.append("  END")
    lef, count = re.subn(r"\n  OBS\n.*?\n  END\n", "\n" + "\n".join(obstructions) + "\n", lef, flags=re.S)
    if count != 1:
        sys.exit("abstract: expected one OBS section in the layout tool's abstract")

    # Give each supply pin every TopMetal2 strap end at the outline
    for (net, use), shapes in sorted(straps.items()):
        shapes = [shape for shape in set(shapes) if not any(
            other != shape and other[0] <= shape[0] and other[1] <= shape[1] and other[2] >= shape[2]
            and other[3] >= shape[3] for other in shapes)]
        rectangles = "\n".join(f"        RECT {left:g} {bottom:g} {right:g} {top:g} ;"
                               for left, bottom, right, top in sorted(shapes))
        body = (f"  PIN {net}\n    DIRECTION INOUT ;\n    USE {use} ;\n    PORT\n      LAYER TopMetal2 ;\n"
                f"{rectangles}\n    END\n  END {net}\n")
        lef, count = re.subn(rf"  PIN {net}\n.*?\n  END {net}\n", lambda match: body, lef, flags=re.S)
        if count != 1:
            sys.exit(f"abstract: no pin {net} in the layout tool's abstract")
    Path(args.out).write_text(lef)
    print(f"abstract: L outline of {len(outline)} corners, {sum(len(s) for s in straps.values())} supply shapes; "
          f"wrote {args.out}")


if __name__ == "__main__":
    main()
