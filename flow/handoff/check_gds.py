#!/usr/bin/env python3
# GDS of a level against its abstract

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db


def read_lef(path, macro):
    text = Path(path).read_text()
    body = re.search(rf"MACRO {macro}\b(.*?)END {macro}\b", text, re.S).group(1)
    width, height = (float(value) for value in re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body).groups())
    outline = re.search(r"LAYER OVERLAP ;\s+POLYGON ([^;]+);", body)
    points = [float(value) for value in outline.group(1).split()] if outline else [0, 0, 0, height, width, height, width, 0]
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1", body, re.S | re.M):
        if re.search(r"USE (POWER|GROUND)", match.group(2)):
            continue
        layer = re.search(r"LAYER (\S+) ;", match.group(2)).group(1)
        rect = [float(value) for value in re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)",
                                                     match.group(2)).groups()]
        pins[match.group(1)] = (layer, rect)
    return width, height, list(zip(points[0::2], points[1::2])), pins


def read_map(path):
    layers = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 4 and words[1] in ("PIN,LEFPIN", "NET,SPNET,PIN,LEFPIN,VIA"):
            layers.setdefault(words[0], {})["pin" if words[1] == "PIN,LEFPIN" else "drawing"] = (int(words[2]), int(words[3]))
        elif len(words) == 4 and words[0] == "NAME" and words[1].endswith("/PIN"):
            layers.setdefault(words[1][:-4], {})["label"] = (int(words[2]), int(words[3]))
    return layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--layer-map", required=True)
    parser.add_argument("--margin", type=float, default=1.0, help="overhang of cell rows allowed, um")
    parser.add_argument("--boundary", type=int, nargs=2, default=[189, 4], help="boundary marker layer")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    width, height, outline, pins = read_lef(args.lef, args.cell)
    layers = read_map(args.layer_map)
    layout = db.Layout()
    layout.read(args.gds)
    faults = []
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.cell]:
        faults.append(f"top cells {tops}, expected {args.cell} alone")
    cell = layout.cell(args.cell)
    if cell is None:
        sys.exit(f"gds: no cell {args.cell} in {args.gds}")
    dbu = layout.dbu

    # Nothing may stand outside the L: check the bounding box and the part that it leaves out
    box = cell.dbbox()
    overhang = max(-box.left, -box.bottom, box.right - width, box.top - height, 0.0)
    report = [f"{args.cell}: GDS box {box.left:g} {box.bottom:g} {box.right:g} {box.top:g}, "
              f"abstract {width:g} x {height:g} um, overhang {overhang:.2f} um"]
    if overhang > args.margin or box.left > args.margin or box.bottom > args.margin:
        faults.append(f"the GDS box differs from the abstract's size by more than {args.margin} um")

    # Count the shapes that reach into the bounding box's part that is not the block's, beyond
    # the margin. The boundary marker layer is reported on its own, because it covers the box.
    polygon = db.DPolygon([db.DPoint(x, y) for x, y in outline])
    margin = round(args.margin / dbu)
    region = db.Region(db.Box(0, 0, round(width / dbu), round(height / dbu))) - \
        db.Region(polygon.to_itype(dbu)).sized(margin)
    if not region.is_empty():
        stray = 0
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            shapes = db.Region(cell.begin_shapes_rec_overlapping(index, region.bbox())) & region
            if (info.layer, info.datatype) == tuple(args.boundary):
                if not shapes.is_empty():
                    report.append(f"  the boundary layer {info.layer}/{info.datatype} covers the whole box")
                continue
            stray += shapes.count()
        report.append(f"  shapes more than {args.margin} um outside the outline: {stray}")
        if stray:
            faults.append(f"{stray} shapes lie outside the abstract's outline")

    # Every signal pin of the abstract has its shape and label in the GDS
    found = 0
    for name, (layer, rect) in sorted(pins.items()):
        if layer not in layers or "pin" not in layers[layer]:
            faults.append(f"{name}: no GDS layer for {layer}")
            continue
        pin_layer = layout.find_layer(*layers[layer]["pin"])
        label_layer = layout.find_layer(*layers[layer].get("label", layers[layer]["pin"]))
        probe = db.DBox(*rect).to_itype(dbu)
        shape = pin_layer is not None and not db.Region(cell.begin_shapes_rec_touching(pin_layer, probe)).is_empty()
        label = False
        if label_layer is not None:
            texts = db.Texts(cell.begin_shapes_rec_touching(label_layer, probe.enlarged(round(1 / dbu))))
            label = any(text.string == name for text in texts.each())
        if shape and label:
            found += 1
        else:
            faults.append(f"{name}: {'no shape' if not shape else 'no label'} on {layer} at {rect}")
    report.append(f"  {found} of {len(pins)} signal pins with shape and label in the GDS")
    verdict = "FAIL" if faults else "PASS"
    report.append(f"{args.cell} GDS against its abstract: {verdict}")
    report += [f"  {fault}" for fault in faults[:30]]
    Path(args.out).write_text("\n".join(report) + "\n")
    print("\n".join(report))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
