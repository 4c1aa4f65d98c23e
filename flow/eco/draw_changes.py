#!/usr/bin/env python3
# Layout picture of an ECO's changes

import argparse
import collections
import hashlib
import os
import re
import sys
import time

import klayout.db as db
import klayout.lay as lay

FILL = re.compile(r"sg13g2_fill_")
PHYSICAL = re.compile(r"sg13g2_(fill_|decap_|antenna)|tap", re.IGNORECASE)
ROUTING_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


def fail(message):
    sys.exit(f"draw_changes: {message}")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        try:
            stream = open(path)
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        macro = None
        with stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                    kind = "CORE"
                    size = None
                elif macro and len(words) >= 2 and words[0] == "CLASS":
                    kind = words[1].rstrip(";")
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    size = (float(words[1]), float(words[3].rstrip(";")))
                elif macro and words == ["END", macro]:
                    if size:
                        sizes[macro] = size + (kind,)
                    macro = None
    return sizes


def statements(stream, path, section):
    words = []
    for line in stream:
        if not words and line.startswith("END "):
            return
        words.extend(line.split())
        if words and words[-1] == ";":
            yield words
            words = []
        elif words and words[-1].endswith(";"):
            words[-1] = words[-1][:-1]
            words.append(";")
            yield words
            words = []
    fail(f"{path} ends inside its {section} section")


def read_component(words):
    name = words[1].replace("\\", "")
    master = words[2]
    for keyword in ("PLACED", "FIXED", "COVER"):
        if keyword in words:
            index = words.index(keyword)
            return name, master, (int(words[index + 2]), int(words[index + 3])), words[index + 5]
    return name, master, None, None


# Wiring of one net as a set of wires, vias and patches, whatever the order and splitting of its statements
def read_wiring(words):
    shapes = set()
    runs = collections.defaultdict(list)
    index = 0
    count = len(words)
    while index < count and words[index] not in ROUTING_KEYWORDS:
        index += 1
    layer = None
    point = None
    while index < count:
        word = words[index]
        if word in ROUTING_KEYWORDS or word == "NEW":
            layer = words[index + 1]
            point = None
            index += 2
            continue
        if word == "+":
            if index + 1 < count and words[index + 1] in ROUTING_KEYWORDS:
                index += 1
                continue
            break
        if word == ";":
            break
        if word in ("TAPER", "MASK"):
            index += 2 if word == "MASK" else 1
            continue
        if word in ("TAPERRULE", "STYLE"):
            index += 2
            continue
        if word == "VIRTUAL":
            point = (int(words[index + 2]), int(words[index + 3]))
            index += 5
            continue
        if word == "RECT":
            deltas = [int(value) for value in words[index + 2:index + 6]]
            shapes.add(("rect", layer, point[0] + deltas[0], point[1] + deltas[1],
                        point[0] + deltas[2], point[1] + deltas[3]))
            index += 7
            continue
        if word == "(":
            end = words.index(")", index)
            values = words[index + 1:end]
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) > 2 else 0
            if point is not None and x != point[0] and y != point[1]:
                shapes.add(("diagonal", layer, point[0], point[1], x, y))
            elif point is not None and (x, y) != point[:2]:
                if y == point[1]:
                    low, high = sorted(((point[0], point[2]), (x, extension)))
                    runs[(layer, "h", y)].append((low[0] - low[1], high[0] + high[1]))
                else:
                    low, high = sorted(((point[1], point[2]), (y, extension)))
                    runs[(layer, "v", x)].append((low[0] - low[1], high[0] + high[1]))
            point = (x, y, extension)
            index = end + 1
            continue

        # Any other word is a via at the current point, after which the wire goes on above or below
        shapes.add(("via", word, point[0], point[1]))
        layer = f"{layer}+{word}"
        index += 1
        if index < count and words[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
            index += 1

    # Merge touching runs on one track, so that a wire split at other points still compares equal
    for (layer, direction, track), spans in runs.items():
        spans.sort()
        start, end = spans[0]
        for low, high in spans[1:]:
            if low <= end:
                end = max(end, high)
                continue
            shapes.add(("wire", layer, direction, track, start, end))
            start, end = low, high
        shapes.add(("wire", layer, direction, track, start, end))
    return frozenset(shapes)


# Components, and a digest of every net's wiring. The wiring itself is kept only for the nets that
# keep(name, digest) picks, because all of it takes several times the size of the file in memory.
def read_def(path, keep):
    try:
        stream = open(path, errors="replace")
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    started = time.time()
    design = {"path": path, "components": {}, "digests": {}, "wiring": {}, "outline": None, "units": None}
    with stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "DESIGN" and len(words) >= 2:
                design["design"] = words[1]
            elif keyword == "UNITS" and len(words) >= 4:
                design["units"] = int(words[3])
            elif keyword == "DIEAREA":
                values = [int(word) for word in words if word.lstrip("-").isdigit()]
                design["outline"] = list(zip(values[0::2], values[1::2]))
            elif keyword == "COMPONENTS":
                for statement in statements(stream, path, keyword):
                    name, master, origin, orient = read_component(statement)
                    design["components"][name] = (master, origin, orient)
            elif keyword == "NETS":
                for statement in statements(stream, path, keyword):
                    name = statement[1].replace("\\", "")
                    wiring = read_wiring(statement)
                    digest = hashlib.blake2b(repr(sorted(wiring)).encode(), digest_size=16).digest()
                    design["digests"][name] = digest
                    if keep(name, digest):
                        design["wiring"][name] = wiring
    if design["units"] is None or design["outline"] is None:
        fail(f"{path} is not a DEF file with UNITS and DIEAREA")
    if not design["components"] or not design["digests"]:
        fail(f"{path} has no components or no nets")
    if len(design["outline"]) == 2:
        (left, bottom), (right, top) = design["outline"]
        design["outline"] = [(left, bottom), (left, top), (right, top), (right, bottom)]
    print(f"draw_changes: read {path}: {len(design['components']):,} components, "
          f"{len(design['digests']):,} nets in {time.time() - started:.0f} s")
    return design


def compare(start, final):
    start_cells = start["components"]
    final_cells = final["components"]
    added = [name for name, cell in final_cells.items() if name not in start_cells and not FILL.match(cell[0])]
    removed = [name for name, cell in start_cells.items() if name not in final_cells and not FILL.match(cell[0])]
    moved = [name for name, cell in final_cells.items()
             if name in start_cells and cell != start_cells[name] and not FILL.match(cell[0])]

    start_nets = start["digests"]
    final_nets = final["digests"]
    rerouted = [name for name, digest in final_nets.items() if name in start_nets and digest != start_nets[name]]
    new_nets = [name for name in final_nets if name not in start_nets]
    deleted_nets = [name for name in start_nets if name not in final_nets]
    return added, removed, moved, rerouted, new_nets, deleted_nets


def cell_box(cell, sizes, units):
    master, origin, orient = cell
    if origin is None:
        return None
    width, height = sizes[master][:2]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    left = origin[0] / units
    bottom = origin[1] / units
    return db.DBox(left, bottom, left + width, bottom + height)


def wire_boxes(wiring, units):
    boxes = []
    for shape in wiring:
        if shape[0] != "wire":
            continue
        _, _, direction, track, start, end = shape
        if direction == "h":
            boxes.append((start / units, track / units, end / units, track / units))
        else:
            boxes.append((track / units, start / units, track / units, end / units))
    return boxes


class Canvas:
    # Shapes are placed in image pixels, with y running up from the bottom of the image
    def __init__(self, design):
        self.view = lay.LayoutView()
        self.index = self.view.create_layout(False)
        self.layout = self.view.cellview(self.index).layout()
        self.layout.dbu = 0.01
        self.top = self.layout.create_cell(design)
        self.layers = 0

    def layer(self, fill, frame=None, dither=0, width=None):
        self.layers += 1
        properties = lay.LayerPropertiesNode()
        properties.source = f"{self.layers}/0@1"
        properties.fill_color = fill
        properties.frame_color = fill if frame is None else frame
        properties.dither_pattern = dither
        if width is not None:
            properties.width = width
        self.view.insert_layer(self.view.end_layers(), properties)
        return self.layout.layer(self.layers, 0)

    def shape(self, layer, shape):
        self.top.shapes(layer).insert(shape)

    def text(self, layer, string, x, y, size, align="left", valign="bottom"):
        text = db.DText(string, db.DTrans(db.DVector(x, y)), size, HERSHEY_SANS)
        text.halign = {"left": db.DText.HAlignLeft, "center": db.DText.HAlignCenter,
                       "right": db.DText.HAlignRight}[align]
        text.valign = {"bottom": db.DText.VAlignBottom, "center": db.DText.VAlignCenter,
                       "top": db.DText.VAlignTop}[valign]
        self.top.shapes(layer).insert(text)

    def save(self, path, width, height):
        self.view.select_cell(self.top.cell_index(), self.index)
        self.view.max_hier()
        for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"),
                           ("grid-show-ruler", "false"), ("text-visible", "true"),
                           ("apply-text-trans", "true"), ("text-color", "#202020")):
            self.view.set_config(key, value)
        # Half-size pixels double the strokes and the smallest cells, which keeps both legible
        self.view.save_image_with_options(path, width, height, 0, 1, 0.5, db.DBox(0, 0, width, height), False)


class Panel:
    # Maps a window of the layout in microns onto a rectangle of the image, clipping to the window
    def __init__(self, window, left, bottom, scale):
        self.window = window
        self.left = left
        self.bottom = bottom
        self.scale = scale
        self.frame = db.DBox(left, bottom, left + window.width() * scale, bottom + window.height() * scale)

    def point(self, x, y):
        return (self.left + (x - self.window.left) * self.scale, self.bottom + (y - self.window.bottom) * self.scale)

    def box(self, box, smallest=0.0):
        clipped = box & self.window
        if clipped.empty():
            return None
        left, bottom = self.point(clipped.left, clipped.bottom)
        right, top = self.point(clipped.right, clipped.top)
        result = db.DBox(left, bottom, right, top)
        grow_x = max(0.0, (smallest - result.width()) / 2)
        grow_y = max(0.0, (smallest - result.height()) / 2)
        return result.enlarged(grow_x, grow_y)

    def polygon(self, polygon):
        region = db.Region(polygon.to_itype(0.001)) & db.Region(self.window.to_itype(0.001))
        transform = db.DCplxTrans(self.scale, 0, False, self.left - self.window.left * self.scale,
                                  self.bottom - self.window.bottom * self.scale)
        return [transform * shape.to_dtype(0.001) for shape in region.each()]


HERSHEY_SANS = 2
INK = 0x202020
MACRO_FILL = 0xE6E8F0
MACRO_FRAME = 0x6A6A7A
CELL_GREY = 0xC4C4C4
ADDED = 0xD62728
REMOVED = 0x1F4FD0
WIRES = 0xFF9A1F
WIRES_DELETED = 0xFFD9A8
MARGIN = 24


def nice_step(span, parts):
    for step in (2000, 1000, 500, 200, 100, 50, 20, 10, 5, 2, 1):
        if step <= span / parts:
            return step
    return 1


def main():
    parser = argparse.ArgumentParser(description="draw the cells and wiring that an ECO changed")
    parser.add_argument("start", help="routed DEF before the ECO")
    parser.add_argument("final", help="routed DEF after the ECO")
    parser.add_argument("picture", help="PNG to write")
    parser.add_argument("--lef", nargs="+", action="extend", default=[],
                        help="LEF files with the sizes of every cell and macro")
    parser.add_argument("--width", type=int, default=1600)
    arguments = parser.parse_args()

    # Read and compare
    for path in (arguments.start, arguments.final, *arguments.lef):
        if not os.path.isfile(path):
            fail(f"{path} does not exist")
    sizes = read_lef_sizes(arguments.lef)
    start = read_def(arguments.start, lambda name, digest: False)
    final = read_def(arguments.final, lambda name, digest: start["digests"].get(name) != digest)
    if start["units"] != final["units"]:
        fail("the two DEF files have different units")
    units = final["units"]
    added, removed, moved, rerouted, new_nets, deleted_nets = compare(start, final)
    changed_nets = len(rerouted) + len(new_nets) + len(deleted_nets)
    print(f"draw_changes: {len(added)} cells added, {len(removed)} removed, {len(moved)} moved or resized "
          f"(fill cells left out)")
    print(f"draw_changes: {changed_nets} nets with changed wiring: {len(rerouted)} routed again, "
          f"{len(new_nets)} new, {len(deleted_nets)} removed")

    # Read the start again for the wiring of the nets that the ECO removed
    if deleted_nets:
        wanted = set(deleted_nets)
        print(f"draw_changes: reading the start again for the wiring of {len(wanted)} removed nets")
        start["wiring"] = read_def(arguments.start, lambda name, digest: name in wanted)["wiring"]

    # Every placed master needs a size
    masters = {cell[0] for design in (start, final) for cell in design["components"].values() if cell[1]}
    missing = sorted(masters - set(sizes))
    if missing:
        fail(f"no LEF size for {len(missing)} masters ({', '.join(missing[:5])}); give their LEF files with --lef")
    placed = {name: cell for name, cell in final["components"].items() if cell[1]}
    macros = {name: cell for name, cell in placed.items() if sizes[cell[0]][2] == "BLOCK"}
    cells = [(name, cell) for name, cell in placed.items() if name not in macros and not PHYSICAL.search(cell[0])]
    print(f"draw_changes: {len(macros)} macros, {len(cells):,} standard cells without fill, decap, tap or diode")

    # Shapes in microns
    outline = db.DPolygon([db.DPoint(x / units, y / units) for x, y in final["outline"]])
    die = outline.bbox()
    added_boxes = [cell_box(final["components"][name], sizes, units) for name in added + moved]
    removed_boxes = [cell_box(start["components"][name], sizes, units) for name in removed]
    wires = [box for name in rerouted + new_nets for box in wire_boxes(final["wiring"][name], units)]
    old_wires = [box for name in deleted_nets for box in wire_boxes(start["wiring"][name], units)]
    changes = db.DBox()
    for box in added_boxes + removed_boxes:
        if box:
            changes += box
    for left, bottom, right, top in wires + old_wires:
        changes += db.DBox(left, bottom, right, top)
    if changes.empty():
        fail("the two layouts have no change to draw")
    margin = max(20.0, 0.02 * max(changes.width(), changes.height()))
    zoom_window = changes.enlarged(margin, margin) & die.enlarged(margin, margin)

    # Overview of the die at the top left, zoom on the changes across the full width below it
    width = arguments.width
    die_scale = 0.5 * width / max(die.width(), die.height())
    axis_band = 44
    zoom_scale = min((width - 2 * MARGIN - axis_band) / zoom_window.width(), 0.6 * width / zoom_window.height())
    zoom = Panel(zoom_window, MARGIN + axis_band, MARGIN + axis_band, zoom_scale)
    overview = Panel(die.enlarged(1, 1), MARGIN, zoom.frame.top + 2 * MARGIN + 30, die_scale)
    height = int(round(overview.frame.top + MARGIN))
    canvas = Canvas(final.get("design", "top"))

    # Layers, each drawn over the ones before it
    macro_layer = canvas.layer(MACRO_FILL, MACRO_FRAME)
    cell_layer = canvas.layer(CELL_GREY)
    old_wire_layer = canvas.layer(WIRES_DELETED, width=0)
    wire_layer = canvas.layer(WIRES, width=0)
    removed_layer = canvas.layer(0xFFFFFF, REMOVED, dither=1, width=1)
    added_layer = canvas.layer(ADDED)
    outline_layer = canvas.layer(0xFFFFFF, INK, dither=1)
    frame_layer = canvas.layer(0xFFFFFF, 0x404040, dither=1, width=2)
    ink = canvas.layer(INK, 0xFFFFFF)

    # Legend beside the overview
    x = overview.frame.right + 2 * MARGIN
    y = overview.frame.top - 4
    canvas.text(ink, f"{final.get('design', 'top')}, changes of the ECO", x, y, 20, valign="top")
    y -= 34
    for label, path in (("start", arguments.start), ("final", arguments.final)):
        canvas.text(ink, f"{label}: {path}", x, y, 10, valign="top")
        y -= 18
    y -= 16
    rows = [
        (added_layer, "cells added", f"{len(added)}", "in the final layout only"),
        (removed_layer, "cells removed", f"{len(removed)}", "in the start layout only, drawn as outlines"),
        (wire_layer, "nets with changed wiring", f"{changed_nets}",
         f"{len(rerouted)} routed again and {len(new_nets)} new, as routed in the final layout"),
        (old_wire_layer, "  of them removed", f"{len(deleted_nets)}", "as routed in the start layout"),
        (cell_layer, "standard cells", f"{len(cells):,}", "of the final layout"),
        (macro_layer, "macros", f"{len(macros)}", ", ".join(sorted({cell[0] for cell in macros.values()}))),
    ]
    if moved:
        rows.insert(2, (added_layer, "cells moved or resized", f"{len(moved)}", "drawn as added"))
    for layer, label, count, note in rows:
        canvas.shape(layer, db.DBox(x, y - 15, x + 15, y))
        canvas.text(ink, label, x + 26, y, 13, valign="top")
        canvas.text(ink, count, width - MARGIN, y, 13, align="right", valign="top")
        canvas.text(ink, note, x + 26, y - 19, 10, valign="top")
        y -= 42
    y -= 6
    note = [
        "Fill cells are left out of the counts, and fill, decap, tap and",
        "antenna cells out of the drawing. A net counts as changed when",
        "its wires, vias or patches differ, compared as merged runs on",
        "each track. Changes are enlarged to at least 3 pixels in the",
        "overview and drawn to scale in the zoom and the detail.",
    ]
    for line in note:
        canvas.text(ink, line, x, y, 10, valign="top")
        y -= 17

    # Detail below the legend, on the window that holds the most changed cells
    detail_frame = db.DBox(x, overview.frame.bottom, width - MARGIN, y - 58)
    if detail_frame.height() < 120:
        fail("no room for the detail below the legend; draw a wider picture")
    detail_scale = max(5.0, 3 * zoom_scale)
    half = db.DVector(detail_frame.width() / detail_scale / 2, detail_frame.height() / detail_scale / 2)
    centres = [box.center() for box in added_boxes + removed_boxes if box]
    if not centres:
        centres = [db.DBox(*box).center() for box in wires + old_wires]

    def near(centre):
        return [other for other in centres if abs(other.x - centre.x) <= half.x and abs(other.y - centre.y) <= half.y]

    cluster = near(max(centres, key=lambda centre: len(near(centre))))
    middle = db.DPoint(sum(point.x for point in cluster) / len(cluster),
                       sum(point.y for point in cluster) / len(cluster))
    detail_window = db.DBox(middle - half, middle + half)
    detail = Panel(detail_window, detail_frame.left, detail_frame.bottom, detail_scale)

    # Die, macros, cells and wires in every panel
    for panel, smallest in ((overview, 3.0), (zoom, 1.0), (detail, 1.0)):
        for polygon in panel.polygon(outline):
            canvas.shape(outline_layer, polygon)
        for name, cell in macros.items():
            box = panel.box(cell_box(cell, sizes, units))
            if box:
                canvas.shape(macro_layer, box)
        for name, cell in cells:
            box = panel.box(cell_box(cell, sizes, units))
            if box:
                canvas.shape(cell_layer, box)
        for layer, boxes in ((old_wire_layer, old_wires), (wire_layer, wires)):
            for left, bottom, right, top in boxes:
                box = panel.box(db.DBox(left, bottom, right, top).enlarged(0.01, 0.01), 1.0)
                if box:
                    canvas.shape(layer, box)
        for layer, boxes in ((removed_layer, removed_boxes), (added_layer, added_boxes)):
            for box in boxes:
                shape = panel.box(box, smallest) if box else None
                if shape:
                    canvas.shape(layer, shape)
    for panel in (zoom, detail):
        canvas.shape(frame_layer, panel.frame)

    # Macro names in the overview
    for name, cell in macros.items():
        box = overview.box(cell_box(cell, sizes, units))
        label = name.removesuffix(".u_macro")
        size = min(13.0, 0.9 * box.width() / (0.86 * len(label)))
        if size >= 7:
            canvas.text(ink, label, box.center().x, box.center().y, size, align="center", valign="center")

    # Windows of the zoom and the detail
    for panel, window, label in ((overview, zoom_window, "zoom"), (zoom, detail_window, "detail")):
        frame = panel.box(window)
        canvas.shape(frame_layer, frame)
        canvas.text(ink, label, frame.left, frame.top + 3, 11)

    # Axes of the zoom in microns
    step = nice_step(zoom_window.width(), 8)
    value = step * int(zoom_window.left // step + 1)
    while value < zoom_window.right:
        x, _ = zoom.point(value, zoom_window.bottom)
        canvas.shape(ink, db.DBox(x - 0.5, zoom.frame.bottom - 6, x + 0.5, zoom.frame.bottom))
        canvas.text(ink, f"{value:g}", x, zoom.frame.bottom - 9, 11, align="center", valign="top")
        value += step
    step = nice_step(zoom_window.height(), 3)
    value = step * int(zoom_window.bottom // step + 1)
    while value < zoom_window.top:
        _, y = zoom.point(zoom_window.left, value)
        canvas.shape(ink, db.DBox(zoom.frame.left - 6, y - 0.5, zoom.frame.left, y + 0.5))
        canvas.text(ink, f"{value:g}", zoom.frame.left - 9, y, 11, align="right", valign="center")
        value += step
    canvas.text(ink, f"Zoom on the changes, x and y in um ({zoom_window.width():.0f} x {zoom_window.height():.0f} um)",
                zoom.frame.left, zoom.frame.top + 8, 13)

    # Scale bars of the overview and the detail
    canvas.text(ink, f"Detail of the densest changes (x {detail_window.left:.0f} to {detail_window.right:.0f} um, "
                f"y {detail_window.bottom:.0f} to {detail_window.top:.0f} um)", detail.frame.left,
                detail.frame.top + 8, 11)
    for panel, window, y in ((overview, die, overview.frame.bottom - 18),
                             (detail, detail_window, detail.frame.top + 34)):
        length = nice_step(window.width(), 5)
        x = panel.frame.left
        canvas.shape(ink, db.DBox(x, y - 3, x + length * panel.scale, y + 3))
        canvas.text(ink, f"{length} um", x + length * panel.scale + 8, y, 11, valign="center")

    # Write the picture and make sure that it is there
    if os.path.exists(arguments.picture):
        os.remove(arguments.picture)
    try:
        canvas.save(arguments.picture, width, height)
    except RuntimeError as error:
        fail(f"could not write {arguments.picture}: {error}")
    if not os.path.isfile(arguments.picture) or os.path.getsize(arguments.picture) == 0:
        fail(f"could not write {arguments.picture}")
    for label, window in (("zoom", zoom_window), ("detail", detail_window)):
        print(f"draw_changes: {label} on x {window.left:.0f} to {window.right:.0f} um, "
              f"y {window.bottom:.0f} to {window.top:.0f} um")
    print(f"draw_changes: wrote {arguments.picture} ({width} x {height})")


if __name__ == "__main__":
    main()
