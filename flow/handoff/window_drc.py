#!/usr/bin/env python3
# Kit's DRC deck on windows of a GDS

# Cuts a square window of the layout, flattened, round each place where a DRC report has a
# marker of the given rules, runs the kit's main deck on the windows side by side, and counts
# every marker inside each window. Clipping cuts wires at the window's edge, so markers within
# 1 um of that edge are listed but not counted.

import argparse
import os
import subprocess
import sys
from pathlib import Path

import klayout.db as db
import klayout.rdb as rdb


def marker_places(path, rules):
    report = rdb.ReportDatabase("")
    report.load(path)
    places = []
    for item in report.each_item():
        rule = report.category_by_id(item.category_id()).name()
        if rule not in rules:
            continue
        for value in item.each_value():
            shape = value.to_s()
            box = db.DBox()
            if value.is_edge_pair():
                box = value.edge_pair().bbox()
            elif value.is_polygon():
                box = value.polygon().bbox()
            elif value.is_box():
                box = value.box()
            else:
                sys.exit(f"window_drc: cannot place marker {shape}")
            places.append((rule, box.center()))
    return places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--markers", required=True, help="a DRC report whose markers place the windows")
    parser.add_argument("--rules", nargs="+", required=True)
    parser.add_argument("--size", type=float, default=20.0, help="window side in um")
    parser.add_argument("--edge", type=float, default=1.0, help="um along the window's edge in which markers are not counted")
    parser.add_argument("--deck", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Group the markers into places at least a window apart
    places = marker_places(args.markers, set(args.rules))
    if not places:
        sys.exit(f"window_drc: {args.markers} has no marker of {' '.join(args.rules)}")
    centres = []
    for _, point in places:
        if not any(point.distance(centre) < args.size / 2 for centre in centres):
            centres.append(db.DPoint(round(point.x, 1), round(point.y, 1)))
    print(f"window_drc: {len(places)} markers at {len(centres)} places")

    # Clip each window, flatten it and place it beside the others
    source = db.Layout()
    source.read(args.gds)
    cell = source.cell(args.cell)
    if cell is None:
        sys.exit(f"window_drc: no cell {args.cell} in {args.gds}")
    windows = db.Layout()
    windows.dbu = source.dbu
    top = windows.create_cell("WINDOWS")
    pitch = args.size * 3
    offsets = []
    for number, centre in enumerate(centres):
        box = db.DBox(centre, centre).enlarged(args.size / 2, args.size / 2)
        clip = source.clip(cell.cell_index(), box.to_itype(source.dbu))
        source.cell(clip).flatten(True)
        # Move by whole microns, so that the shapes stay on the manufacturing grid
        offset = db.DVector(round(number * pitch - centre.x), round(-centre.y))
        offsets.append(offset)
        for index in source.layer_indexes():
            shapes = source.cell(clip).shapes(index)
            if shapes.is_empty():
                continue
            info = source.get_info(index)
            target = top.shapes(windows.layer(info.layer, info.datatype))
            for shape in shapes.each():
                target.insert(shape.dpolygon.moved(offset) if not shape.is_text() else shape.dtext.moved(offset))
    # The deck resolves relative paths against the input's folder
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    windows_gds = work / "windows.gds"
    windows.write(str(windows_gds))

    # Run the back-end rules of the kit's main deck, as on the whole layout
    report_path = work / "windows.lyrdb"
    command = ["klayout", "-b", "-r", args.deck, "-rd", f"input={windows_gds}", "-rd", f"report={report_path}",
               "-rd", "topcell=WINDOWS", "-rd", "run_mode=flat", "-rd", f"threads={args.threads}",
               "-rd", "no_feol=true", "-rd", "no_recommended=false"]
    print("window_drc: " + " ".join(command))
    with open(work / "windows.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=dict(os.environ))
    if result.returncode != 0 or not report_path.exists():
        sys.exit(f"window_drc: the deck ended with {result.returncode}; see {work / 'windows.log'}")

    # Count the markers near each window's centre
    report = rdb.ReportDatabase("")
    report.load(str(report_path))
    near, away = [], []
    for item in report.each_item():
        rule = report.category_by_id(item.category_id()).name()
        for value in item.each_value():
            box = value.edge_pair().bbox() if value.is_edge_pair() else (
                value.polygon().bbox() if value.is_polygon() else value.box() if value.is_box() else None)
            if box is None:
                sys.exit(f"window_drc: cannot place marker {value.to_s()}")
            point = box.center()
            number = min(range(len(centres)), key=lambda n: abs(point.x - centres[n].x - offsets[n].x))
            where = point - offsets[number]
            distance = max(abs(where.x - centres[number].x), abs(where.y - centres[number].y))
            (near if distance < args.size / 2 - args.edge else away).append((rule, number, where, distance))

    lines = [f"{args.cell}: kit's DRC deck on {len(centres)} windows of {args.size:g} um round the markers "
             f"of {' '.join(args.rules)} in {Path(args.markers).name}, on {Path(args.gds).name}"]
    for number, centre in enumerate(centres):
        count = sum(1 for marker in near if marker[1] == number)
        lines.append(f"  window at {centre.x:.3f} {centre.y:.3f}: {count} markers")
    for rule, number, where, distance in near:
        lines.append(f"  counted: {rule} at {where.x:.3f} {where.y:.3f}")
    lines.append(f"  at the windows' cut edges, not counted: {len(away)} markers")
    verdict = "FAIL" if near else "PASS"
    lines.append(f"{args.cell} kit's DRC round the markers: {len(near)} markers inside the windows: {verdict}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if near else 0


if __name__ == "__main__":
    sys.exit(main())
