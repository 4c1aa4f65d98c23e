#!/usr/bin/env python3
# Top GDS with each macro filled from its own GDS

# The top's stream leaves each macro (mud_lane, the SRAMs) an empty cell of its name. A GDS
# reader adds the shapes of a cell whose name it already holds to that cell, so reading the
# macros' files into the stream would give shared cells the shapes of two or three files.
# Here each cell below a macro is copied once: under its own name if the name is free, not at
# all if the top holds a cell of that name with the same content, and as MACRO__NAME otherwise.

import sys

import klayout.db as db


def shape_key(layout, shape):
    if shape.is_text():
        text = shape.text
        key = f"T {text.string!r} {text.trans} {text.size} {text.halign} {text.valign}"
    else:
        key = f"P {shape.polygon}"
    if shape.prop_id:
        key += f" {sorted(layout.properties(shape.prop_id))}"
    return key


def own_shapes(layout, cell):
    found = {}
    for index in layout.layer_indexes():
        shapes = cell.shapes(index)
        if shapes.is_empty():
            continue
        info = layout.get_info(index)
        found[(info.layer, info.datatype)] = sorted(shape_key(layout, s) for s in shapes.each())
    return found


def instance_key(inst_array, child):
    return (child, str(inst_array.trans), str(inst_array.cplx_trans), inst_array.na, inst_array.nb,
            str(inst_array.a), str(inst_array.b))


def instances(cell, child_of):
    return sorted(instance_key(inst.cell_inst, child_of(inst.cell_index)) for inst in cell.each_inst())


class Merger:
    def __init__(self, target):
        self.target = target
        self.renamed = []

    def layer(self, source, index):
        info = source.get_info(index)
        return self.target.layer(info.layer, info.datatype)

    def copy_content(self, source, cell, into, mapping):
        for index in source.layer_indexes():
            if cell.shapes(index).is_empty():
                continue
            target_shapes = into.shapes(self.layer(source, index))
            for shape in cell.shapes(index).each():
                target_shapes.insert(shape)
        for inst in cell.each_inst():
            array = inst.cell_inst.dup()
            array.cell_index = mapping[inst.cell_index]
            into.insert(array)

    def merge(self, macro, path):
        source = db.Layout()
        source.read(path)
        if abs(source.dbu - self.target.dbu) > 1e-12:
            sys.exit(f"merge: {path} has a database unit of {source.dbu}, the top {self.target.dbu}")
        root = source.cell(macro)
        if root is None:
            sys.exit(f"merge: {path} has no cell {macro}")
        placeholder = self.target.cell(macro)
        if placeholder is None:
            sys.exit(f"merge: the top's stream has no cell {macro}")
        if not placeholder.is_empty():
            sys.exit(f"merge: the top's cell {macro} is not empty; it is filled from {path} alone")

        # Copy children before parents, so that each cell's children are mapped when it is compared
        mapping = {}
        copied = reused = 0
        called = set(root.called_cells())
        for index in [i for i in source.each_cell_bottom_up() if i in called]:
            cell = source.cell(index)
            existing = self.target.cell(cell.name)
            if existing is not None:
                same = (own_shapes(source, cell) == own_shapes(self.target, existing)
                        and instances(cell, mapping.__getitem__) == instances(existing, lambda i: i))
                if same:
                    mapping[index] = existing.cell_index()
                    reused += 1
                    continue
                name = f"{macro}__{cell.name}"
                if self.target.cell(name) is not None:
                    sys.exit(f"merge: cannot rename {cell.name} of {path}: {name} is taken")
                self.renamed.append((macro, cell.name, name))
            else:
                name = cell.name
            new = self.target.create_cell(name)
            self.copy_content(source, cell, new, mapping)
            mapping[index] = new.cell_index()
            copied += 1
        self.copy_content(source, root, placeholder, mapping)
        if placeholder.is_empty():
            sys.exit(f"merge: {macro} of {path} is empty")
        print(f"merge: {macro} from {path}: {copied} cells copied, {reused} of the top's cells serve")


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: merge_macros.py STREAM.gds OUT.gds MACRO=MACRO.gds ...")
    stream, target_path = sys.argv[1], sys.argv[2]
    target = db.Layout()
    target.read(stream)
    merger = Merger(target)
    for item in sys.argv[3:]:
        macro, _, path = item.partition("=")
        merger.merge(macro, path)
    for macro, old, new in merger.renamed:
        print(f"merge: {macro}: {old} differs from the top's cell of its name, copied as {new}")
    target.write(target_path)
    print(f"merge: wrote {target_path}, {target.cells()} cells, {len(merger.renamed)} renamed")


if __name__ == "__main__":
    main()
