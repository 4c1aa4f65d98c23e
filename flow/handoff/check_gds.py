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

    # Every shape and label of every layer lies inside the outline: look at the frame around it,
    # and at the notch for the top, one layer at a time
    outline_polygon = db.DPolygon([db.DPoint(x, y) for x, y in outline]).to_itype(dbu)
    inside = db.Region(outline_polygon)
    box = cell.bbox() + inside.bbox()
    report = [f"{args.cell}: GDS box {box.left * dbu:g} {box.bottom * dbu:g} {box.right * dbu:g} {box.top * dbu:g}, "
              f"abstract {width:g} x {height:g} um with {len(outline)} corners"]
    # Probe the frame by strips along the outline's box and by the notch, so that each probe
    # holds only the shapes along one edge
    outer = box.enlarged(1, 1)
    edge = inside.bbox()
    probes = [db.Box(outer.left, outer.bottom, edge.left, outer.top),
              db.Box(edge.right, outer.bottom, outer.right, outer.top),
              db.Box(edge.left, outer.bottom, edge.right, edge.bottom),
              db.Box(edge.left, edge.top, edge.right, outer.top)]
    probes = [probe for probe in probes if not probe.empty() and probe.width() > 0 and probe.height() > 0]
    probes += [polygon.bbox() for polygon in (db.Region(edge) - inside).each()]
    frame = db.Region(outer) - inside
    stray_shapes = 0
    stray_labels = 0
    for index in sorted(layout.layer_indexes(), key=lambda i: (layout.get_info(i).layer, layout.get_info(i).datatype)):
        info = layout.get_info(index)
        shapes = db.Region()
        labels = []
        for probe in probes:
            shapes += db.Region(cell.begin_shapes_rec_overlapping(index, probe))
            iterator = cell.begin_shapes_rec_touching(index, probe)
            iterator.shape_flags = db.Shapes.STexts
            for text in db.Texts(iterator).each():
                if not outline_polygon.inside(text.position()):
                    labels.append(text)
        outside = (shapes & frame).merged()
        labels = {(text.string, text.position().x, text.position().y): text for text in labels}
        if outside.is_empty() and not labels:
            continue
        extent = outside.bbox() if not outside.is_empty() else db.Box()
        for text in labels.values():
            extent += db.Box(text.position(), text.position())
        count = outside.count()
        stray_shapes += count
        stray_labels += len(labels)
        report.append(f"  layer {info.layer}/{info.datatype}: {count} shapes of {outside.area() * dbu * dbu:.1f} um2 "
                      f"and {len(labels)} labels outside, within x {extent.left * dbu:g} to {extent.right * dbu:g} um, "
                      f"y {extent.bottom * dbu:g} to {extent.top * dbu:g} um")
    report.append(f"  shapes outside the outline: {stray_shapes}, labels outside: {stray_labels}")
    if stray_shapes or stray_labels:
        faults.append(f"{stray_shapes} shapes and {stray_labels} labels lie outside the abstract's outline")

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
