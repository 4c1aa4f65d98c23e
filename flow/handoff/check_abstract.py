#!/usr/bin/env python3
# Abstracts as the layout tool read them

import argparse
import sys
from collections import Counter
from pathlib import Path

STEP = 0.001


def inside(boxes, x, y):
    return any(left <= x <= right and bottom <= y <= top for left, bottom, right, top in boxes)


def sides(boxes, width, height, pin):
    """Outline edges that the pin shape lies on, by the side on which the outline ends"""
    left, bottom, right, top = pin
    middle_x, middle_y = (left + right) / 2, (bottom + top) / 2
    found = []
    for name, x, y in (("bottom", middle_x, bottom - STEP), ("top", middle_x, top + STEP),
                       ("left", left - STEP, middle_y), ("right", right + STEP, middle_y)):
        if not inside(boxes, x, y):
            notch = (name == "top" and y < height - 1) or (name == "right" and x < width - 1)
            found.append(f"notch {name}" if notch else name)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--readback", required=True, help="what the layout tool wrote of each block")
    parser.add_argument("--libraries", type=int, required=True, help="timing views that must have been read")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    macros = {}
    libraries = 0
    for line in Path(args.readback).read_text().splitlines():
        words = line.split()
        if words[0] == "LIBERTY":
            libraries += 1
        elif words[0] == "MACRO":
            current = macros.setdefault(words[1], {"size": (float(words[2]), float(words[3])),
                                                   "outline": [], "blocked": set(), "pins": {}})
        elif words[0] == "OBS":
            box = tuple(float(value) for value in words[2:6])
            if words[1] == "OVERLAP":
                current["outline"].append(box)
            else:
                current["blocked"].add(words[1])
        elif words[0] == "PIN":
            name, direction, use, layer = words[1:5]
            current["pins"].setdefault(name, []).append((direction, use, layer, tuple(float(v) for v in words[5:9])))

    faults = []
    report = []
    if libraries != args.libraries:
        faults.append(f"{libraries} timing views read, {args.libraries} expected")
    if not macros:
        faults.append("no block was read")
    for name, macro in sorted(macros.items()):
        width, height = macro["size"]
        outline = macro["outline"] or [(0.0, 0.0, width, height)]
        area = sum((right - left) * (top - bottom) for left, bottom, right, top in outline)
        report.append(f"{name}: {width:g} x {height:g} um, outline of {len(outline)} rectangles, "
                      f"{area / 1e6:.3f} mm2, blockages on {' '.join(sorted(macro['blocked']))}")
        placed = Counter()
        supplies = Counter()
        for pin, shapes in sorted(macro["pins"].items()):
            use = shapes[0][1]
            if use in ("POWER", "GROUND"):
                supplies[use, shapes[0][2]] += len(shapes)
                continue
            edges = set()
            for direction, use, layer, box in shapes:
                if not (inside(outline, box[0], box[1]) and inside(outline, box[2], box[3])):
                    faults.append(f"{name}/{pin}: shape on {layer} outside the outline")
                edges.update(sides(outline, width, height, box))
            if not edges:
                faults.append(f"{name}/{pin}: no shape on the outline's edge")
            for edge in edges:
                placed[edge, shapes[0][2]] += 1
        for (edge, layer), count in sorted(placed.items()):
            report.append(f"  {count:4d} signal pins on the {edge} edge, {layer}")
        for (use, layer), count in sorted(supplies.items()):
            report.append(f"  {count:4d} {use.lower()} shapes on {layer}")
        if not supplies:
            faults.append(f"{name}: no supply pins")
        for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5"):
            if layer not in macro["blocked"]:
                faults.append(f"{name}: no blockage on {layer}")

    verdict = "FAIL" if faults else "PASS"
    report.append(f"abstracts and {libraries} timing views read by the layout tool: {verdict}")
    report += [f"  {fault}" for fault in faults[:30]]
    Path(args.out).write_text("\n".join(report) + "\n")
    print("\n".join(report))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
