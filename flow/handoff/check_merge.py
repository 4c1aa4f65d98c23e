#!/usr/bin/env python3
# Merged GDS of the top against its sources

# Each cell that the top's GDS reaches is compared, shape by shape, with its source: below each
# macro, the macro's own GDS; elsewhere, the top's stream with the macros empty. The trees are
# walked side by side, since the merge may rename a cell. The top cell's drawn metal may in
# addition hold exactly the pin shapes of the top and of the lanes.

import argparse
import hashlib
import sys
from collections import Counter
from pathlib import Path

import klayout.db as db

METALS = {8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5", 126: "TopMetal1", 134: "TopMetal2"}
PIN, DRAWN = 2, 0


def shape_key(layout, shape):
    if shape.is_text():
        text = shape.text
        key = f"T {text.string!r} {text.trans} {text.size} {text.halign} {text.valign}"
    else:
        key = f"P {shape.polygon}"
    if shape.prop_id:
        key += f" {sorted(layout.properties(shape.prop_id))}"
    return key


def layer_shapes(layout, cell):
    found = {}
    for index in layout.layer_indexes():
        shapes = cell.shapes(index)
        if shapes.is_empty():
            continue
        info = layout.get_info(index)
        found.setdefault((info.layer, info.datatype), []).extend(shape_key(layout, s) for s in shapes.each())
    return {layer: Counter(keys) for layer, keys in found.items()}


def placement(array):
    return (str(array.cplx_trans), array.na, array.nb, str(array.a), str(array.b))


# One GDS file, with a digest of each cell's content and of everything below it
class Tree:

    def __init__(self, path, stop=()):
        self.path = path
        self.layout = db.Layout()
        self.layout.read(path)
        self.stop = set(stop)
        self.digests = {}

    def cell(self, name):
        return self.layout.cell(name)

    def digest(self, index):
        if index in self.digests:
            return self.digests[index]
        cell = self.layout.cell(index)
        if cell.name in self.stop:
            value = f"macro {cell.name}"
        else:
            text = []
            for layer, keys in sorted(layer_shapes(self.layout, cell).items()):
                text.append(f"L {layer} " + "|".join(sorted(keys.elements())))
            for inst in sorted((placement(i.cell_inst), self.digest(i.cell_index)) for i in cell.each_inst()):
                text.append(f"I {inst}")
            value = hashlib.sha256("\n".join(text).encode()).hexdigest()
        self.digests[index] = value
        return value


# Differences found: each is counted, the first few are described
class Faults(list):

    def __init__(self, limit=12):
        super().__init__()
        self.limit = limit
        self.count = 0

    def add(self, text):
        self.count += 1
        if len(self) < self.limit:
            self.append(text)


def compare(merged, source, merged_index, source_index, where, faults, seen, skip_top_layers=None):
    if (merged_index, source_index) in seen:
        return
    seen.add((merged_index, source_index))
    if skip_top_layers is None and merged.digest(merged_index) == source.digest(source_index):
        return
    mcell, scell = merged.layout.cell(merged_index), source.layout.cell(source_index)
    mshapes, sshapes = layer_shapes(merged.layout, mcell), layer_shapes(source.layout, scell)
    for layer in sorted(set(mshapes) | set(sshapes)):
        if skip_top_layers is not None and layer in skip_top_layers:
            continue
        more = mshapes.get(layer, Counter()) - sshapes.get(layer, Counter())
        fewer = sshapes.get(layer, Counter()) - mshapes.get(layer, Counter())
        if more or fewer:
            faults.add(f"{where}: layer {layer[0]}/{layer[1]}: {sum(more.values())} shapes more and "
                          f"{sum(fewer.values())} fewer than in {Path(source.path).name} ({scell.name})")
    minsts = sorted((placement(i.cell_inst), merged.digest(i.cell_index), i.cell_index) for i in mcell.each_inst())
    sinsts = sorted((placement(i.cell_inst), source.digest(i.cell_index), i.cell_index) for i in scell.each_inst())
    mby, sby = {}, {}
    for place, _, index in minsts:
        mby.setdefault(place, []).append(index)
    for place, _, index in sinsts:
        sby.setdefault(place, []).append(index)
    for place in sorted(set(mby) | set(sby)):
        mlist, slist = mby.get(place, []), sby.get(place, [])
        if len(mlist) != len(slist):
            names = sorted(merged.layout.cell(i).name for i in mlist) + sorted(source.layout.cell(i).name for i in slist)
            faults.add(f"{where}: {len(mlist)} instances at {place[0]}, {len(slist)} in the source ({' '.join(names[:4])})")
            continue
        # Instances at one place: pair those of equal content first, then the rest by name
        mrest = [i for i in mlist]
        srest = []
        for s in slist:
            match = next((m for m in mrest if merged.digest(m) == source.digest(s)), None)
            if match is None:
                srest.append(s)
            else:
                mrest.remove(match)
        for m, s in zip(sorted(mrest, key=lambda i: merged.layout.cell(i).name),
                        sorted(srest, key=lambda i: source.layout.cell(i).name)):
            compare(merged, source, m, s, f"{where}/{merged.layout.cell(m).name}", faults, seen)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True, help="the top's merged GDS")
    parser.add_argument("--stream", required=True, help="the top's stream from its DEF, macros empty")
    parser.add_argument("--cell", required=True)
    parser.add_argument("--macro", action="append", default=[], metavar="NAME=GDS")
    parser.add_argument("--block", action="append", default=[], help="a macro whose pins the GDS step draws as metal")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    macros = dict(item.split("=", 1) for item in args.macro)
    merged = Tree(args.gds)
    merged_top = Tree(args.gds, stop=macros)
    stream = Tree(args.stream, stop=macros)
    faults = []
    total = 0
    report = [f"{args.cell}: merged GDS {Path(args.gds).name}, {merged.layout.cells()} cells, "
              f"against its stream and {len(macros)} macro layouts"]

    # Each macro's tree against its own GDS
    for name, path in sorted(macros.items()):
        cell = merged.cell(name)
        source = Tree(path)
        if cell is None or source.cell(name) is None:
            faults.append(f"{name}: no cell of this name in {'the merged GDS' if cell is None else path}")
            continue
        found = Faults()
        compare(merged, source, cell.cell_index(), source.cell(name).cell_index(), name, found, set())
        cells = len(list(cell.called_cells())) + 1
        report.append(f"  {name}: {cells} cells against {Path(path).name}: "
                      f"{'same' if not found.count else f'{found.count} differences'}")
        faults += found

    # The top's own cells against the stream, macros standing for themselves
    top, stream_top = merged_top.cell(args.cell), stream.cell(args.cell)
    if top is None or stream_top is None:
        sys.exit(f"merge: no cell {args.cell} in both files")
    drawn = {(number, DRAWN) for number in METALS}
    found = Faults()
    compare(merged_top, stream, top.cell_index(), stream_top.cell_index(), args.cell, found, set(),
            skip_top_layers=drawn)
    report.append(f"  {args.cell}: its cells against the stream: "
                  f"{'same' if not found.count else f'{found.count} differences'}")
    faults += found

    # The top cell's drawn metal: the stream's shapes, and the pin shapes drawn as metal
    layout = merged.layout
    mshapes = layer_shapes(layout, top)
    sshapes = layer_shapes(stream.layout, stream_top)
    for number, name in sorted(METALS.items()):
        layer = (number, DRAWN)
        missing = sshapes.get(layer, Counter()) - mshapes.get(layer, Counter())
        if missing:
            faults.append(f"{args.cell}: {name}: {sum(missing.values())} shapes of the stream missing")
        added = db.Region()
        drawn_index = layout.find_layer(number, DRAWN)
        if drawn_index is not None:
            extra = mshapes.get(layer, Counter()) - sshapes.get(layer, Counter())
            for shape in top.shapes(drawn_index).each():
                key = shape_key(layout, shape)
                if extra.get(key, 0) > 0:
                    extra[key] -= 1
                    added.insert(shape.polygon)
        pins = db.Region()
        pin_index = layout.find_layer(number, PIN)
        if pin_index is not None:
            pins += db.Region(top.shapes(pin_index))
            for inst in top.each_inst():
                if inst.cell.name in args.block:
                    pins += db.Region(inst.cell.shapes(pin_index)).transformed(inst.cplx_trans)
        surplus = (added ^ pins).merged()
        if not surplus.is_empty():
            faults.append(f"{args.cell}: {name}: the drawn shapes beyond the stream's differ from the pin shapes "
                          f"by {surplus.area() * layout.dbu ** 2:.3f} um2")
        report.append(f"  {args.cell}: {name}: {added.count()} pin shapes drawn as metal")

    verdict = "FAIL" if faults else "PASS"
    report.append(f"{args.cell} merged GDS against its sources: {verdict}")
    report += [f"  {fault}" for fault in faults[:30]]
    Path(args.out).write_text("\n".join(report) + "\n")
    print("\n".join(report))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
