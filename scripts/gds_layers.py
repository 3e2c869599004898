#!/usr/bin/env python3
import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db

# Every layer outside the metal stack counts as a base layer, markers and the boundary included, so that
# nothing but metal and via masks can pass as a metal-only change.
METAL_STACK = ("Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
               "TopVia1", "TopMetal1", "TopVia2", "TopMetal2")

# The stream writes the DEF's vias as cells of their own under these names. Every other cell placed in
# the top cell is a standard cell or macro and is compared as an instance.
ROUTED_CELL = re.compile(r"VIA_")

NUMBER = re.compile(r"(\d+)/(\d+)")


def fail(text):
    sys.exit(f"gds_layers: {text}")


def read_layer_names(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        fail(f"cannot read layer file {path}: {error.strerror}")

    names = {}
    if path.endswith((".lyp", ".lyt")):
        try:
            root = ElementTree.fromstring(text)
        except ElementTree.ParseError as error:
            fail(f"cannot parse layer file {path}: {error}")

        # a technology file points at its layer properties
        if root.tag == "technology":
            properties = root.findtext("layer-properties_file")
            if not properties:
                fail(f"technology file {path} names no layer properties file")
            return read_layer_names(os.path.join(os.path.dirname(path), properties.strip()))

        for entry in root.iter("properties"):
            source = entry.findtext("source") or ""
            number = NUMBER.search(source)
            if number is None:
                continue
            name = (entry.findtext("name") or "").strip() or source[:number.start()].strip()
            if name:
                names.setdefault((int(number.group(1)), int(number.group(2))), name)
    else:
        # LEF/DEF layer map: name, purposes, layer, datatype
        for line in text.splitlines():
            fields = line.split("#", 1)[0].split()
            if len(fields) != 4 or not (fields[2].isdigit() and fields[3].isdigit()):
                continue
            name = fields[1].split("/")[0] if fields[0] == "NAME" else fields[0]
            names.setdefault((int(fields[2]), int(fields[3])), name)
    if not names:
        fail(f"no layer names in layer file {path}")
    return names


def counted(count, noun, verb=""):
    text = f"{count} {noun}" + ("" if count == 1 else "s")
    if verb:
        text += f" {verb}" + ("s" if count == 1 else "")
    return text


def layer_base(name):
    return re.split(r"[.\s]", name, 1)[0]


def shape_key(shape, trans=None):
    if shape.is_text():
        text = shape.text if trans is None else shape.text.transformed(trans)
        return ("text", text.string, text.x, text.y)
    if shape.is_box():
        box = shape.box if trans is None else shape.box.transformed(trans)
        return (box.left, box.bottom, box.right, box.top)
    if shape.is_polygon() or shape.is_path() or shape.is_simple_polygon():
        polygon = shape.polygon if trans is None else shape.polygon.transformed(trans)
        if polygon.is_box():
            box = polygon.bbox()
            return (box.left, box.bottom, box.right, box.top)
        return ("polygon", str(polygon))
    return ("other", str(shape))


def instance_key(name, array):
    if array.is_complex() or array.is_regular_array():
        trans = array.cplx_trans if array.is_complex() else array.trans
        return (name, str(trans), str(array.a), str(array.b), array.na, array.nb)
    trans = array.trans
    return (name, trans.rot, trans.is_mirror(), trans.disp.x, trans.disp.y)


def instance_place(key, dbu):
    if len(key) == 5:
        return f"{key[0]} at ({key[3] * dbu:.3f}, {key[4] * dbu:.3f})"
    return f"{key[0]} {key[1]}"


class Side:
    def __init__(self, path):
        self.path = path
        self.layout = db.Layout()
        try:
            self.layout.read(path)
        except Exception as error:
            fail(f"cannot read layout {path}: {error}")
        tops = self.layout.top_cells()
        if len(tops) != 1:
            fail(f"{path} has {len(tops)} top cells, not one")
        self.top = tops[0]

    def collect(self):
        self.numbers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.numbers[index] = (info.layer, info.datatype)

        # placed cells, kept apart from the vias that the stream wrote
        self.instances = Counter()
        vias = {}
        placed = {}
        self.via_count = 0
        for instance in self.top.each_inst():
            array = instance.cell_inst
            index = array.cell_index
            if index in vias:
                vias[index].append(array)
                self.via_count += 1
                continue
            if index not in placed:
                name = self.layout.cell(index).name
                if ROUTED_CELL.match(name):
                    vias[index] = [array]
                    self.via_count += 1
                    continue
                placed[index] = name
            self.instances[instance_key(placed[index], array)] += 1
        self.library = set(placed)
        for index in placed:
            self.library.update(self.layout.cell(index).called_cells())

        # the top cell's own shapes
        self.shapes = {}
        for index, number in self.numbers.items():
            keys = Counter(shape_key(shape) for shape in self.top.shapes(index).each())
            if keys:
                self.shapes[number] = keys

        # The via shapes are put in place by adding each instance's offset to the shapes of the via turned
        # once per orientation, which keeps the million or so via shapes out of klayout's calls.
        for via_index, arrays in vias.items():
            via = self.layout.cell(via_index)
            if via.child_cells():
                fail(f"via cell {via.name} of {self.path} holds cells of its own")
            shapes = [(number, shape) for index, number in self.numbers.items()
                      for shape in via.shapes(index).each()]
            turned = {}
            for array in arrays:
                if array.is_complex() or array.is_regular_array():
                    for trans in (array.each_cplx_trans() if array.is_complex() else array.each_trans()):
                        for number, shape in shapes:
                            self.shapes.setdefault(number, Counter())[shape_key(shape, trans)] += 1
                    continue
                trans = array.trans
                orientation = trans.rot + (4 if trans.is_mirror() else 0)
                if orientation not in turned:
                    origin = db.Trans(trans.rot, trans.is_mirror(), 0, 0)
                    turned[orientation] = [(self.shapes.setdefault(number, Counter()), shape_key(shape, origin), shape)
                                           for number, shape in shapes]
                displacement = trans.disp
                dx, dy = displacement.x, displacement.y
                for keys, key, shape in turned[orientation]:
                    if len(key) == 4 and isinstance(key[0], int):
                        keys[(key[0] + dx, key[1] + dy, key[2] + dx, key[3] + dy)] += 1
                    else:
                        keys[shape_key(shape, trans)] += 1

    def definition(self, index):
        cell = self.layout.cell(index)
        shapes = {}
        for layer, number in self.numbers.items():
            keys = Counter(shape_key(shape) for shape in cell.shapes(layer).each())
            if keys:
                shapes[number] = keys
        children = Counter(instance_key(self.layout.cell(instance.cell_index).name, instance.cell_inst)
                           for instance in cell.each_inst())
        return shapes, children


def difference(first, second):
    if dict.__eq__(first, second):
        return 0, 0
    return sum((first - second).values()), sum((second - first).values())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", help="GDS of the released layout")
    parser.add_argument("after", help="GDS of the changed layout")
    parser.add_argument("--layers", required=True, help="the kit's layer properties, technology or layer map file")
    parser.add_argument("--report", help="copy of the listing")
    arguments = parser.parse_args()

    names = read_layer_names(arguments.layers)
    for path in (arguments.before, arguments.after):
        try:
            with open(path, "rb"):
                pass
        except OSError as error:
            fail(f"cannot read layout {path}: {error.strerror}")

    before = Side(arguments.before)
    after = Side(arguments.after)
    if before.top.name != after.top.name:
        fail(f"top cells differ: {before.top.name} in {arguments.before}, {after.top.name} in {arguments.after}")
    dbu = before.layout.dbu
    if abs(after.layout.dbu - dbu) > 1e-9:
        fail(f"database units differ: {dbu} um in {arguments.before}, {after.layout.dbu} um in {arguments.after}")
    before.collect()
    after.collect()

    lines = []

    def say(text):
        lines.append(text)
        print(text)

    def name_of(number, where):
        if number not in names:
            fail(f"layer {number[0]}/{number[1]} of {where} is not named in {arguments.layers}")
        return names[number]

    for side, label in ((before, "before"), (after, "after")):
        say(f"{label}: {side.path}, top cell {side.top.name}, {sum(side.instances.values())} cell and macro "
            f"instances, {side.via_count} vias")

    # shapes of the top cell and its vias
    changed = {}
    for number in sorted(set(before.shapes) | set(after.shapes)):
        where = arguments.before if number in before.shapes else arguments.after
        name = name_of(number, where)
        only_before, only_after = difference(before.shapes.get(number, Counter()), after.shapes.get(number, Counter()))
        if only_before or only_after:
            changed[number] = name
            say(f"{name:<20} {number[0]:>3}/{number[1]:<3} {counted(only_before + only_after, 'changed shape'):>22} "
                f"({only_before} only before, {only_after} only after)"
                + ("" if layer_base(name) in METAL_STACK else ", base layer"))

    # placed standard cells and macros
    removed = before.instances - after.instances
    added = after.instances - before.instances
    moved = sum(removed.values()) + sum(added.values())
    examples = [f"{instance_place(min(keys), dbu)} {label}" for keys, label in ((removed, "before"), (added, "after"))
                if keys]
    say(f"instances: {sum(before.instances.values())} before, {sum(after.instances.values())} after, "
        f"{sum(removed.values())} only before, {sum(added.values())} only after"
        + (f", first {' and '.join(examples)}" if examples else ""))

    # The kit's cells are compared by their own shapes and children, once each, since any change in one
    # changes every instance of it.
    before_cells = {before.layout.cell(index).name: index for index in before.library}
    after_cells = {after.layout.cell(index).name: index for index in after.library}
    differing = []
    inside = Counter()
    for cell_name in sorted(set(before_cells) & set(after_cells)):
        first_shapes, first_children = before.definition(before_cells[cell_name])
        second_shapes, second_children = after.definition(after_cells[cell_name])
        if first_children != second_children:
            differing.append(cell_name)
        for number in set(first_shapes) | set(second_shapes):
            only_before, only_after = difference(first_shapes.get(number, Counter()),
                                                 second_shapes.get(number, Counter()))
            if only_before or only_after:
                inside[number] += only_before + only_after
                if cell_name not in differing:
                    differing.append(cell_name)
    unpaired = len(set(before_cells) ^ set(after_cells))
    say(f"cell definitions: {len(set(before_cells) & set(after_cells))} compared, {len(differing)} differ"
        + (f" ({' '.join(differing[:10])})" if differing else "")
        + f", {unpaired} in one layout only")
    for number in sorted(inside):
        name = name_of(number, "the cell definitions")
        changed.setdefault(number, name)
        say(f"{name:<20} {number[0]:>3}/{number[1]:<3} {counted(inside[number], 'changed shape'):>22} "
            f"in cell definitions" + ("" if layer_base(name) in METAL_STACK else ", base layer"))

    layers = []
    for number in sorted(changed):
        base = layer_base(changed[number])
        if base not in layers:
            layers.append(base)
    base_layers = [layer for layer in layers if layer not in METAL_STACK]
    reasons = ([" ".join(base_layers)] if base_layers else []) \
        + ([counted(moved, "instance", "differ")] if moved else []) \
        + ([counted(len(differing), "cell definition", "differ")] if differing else [])
    say(f"layers changed: {' '.join(layers) if layers else 'none'} ({counted(len(layers), 'layer')}, "
        + (f"base layers changed: {', '.join(reasons)})" if reasons else "base layers unchanged)"))

    if arguments.report:
        try:
            with open(arguments.report, "w") as stream:
                stream.write("\n".join(lines) + "\n")
        except OSError as error:
            fail(f"cannot write {arguments.report}: {error.strerror}")


if __name__ == "__main__":
    main()
