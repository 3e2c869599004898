#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("gds_file")
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
parser.add_argument("--map", required=True, help="LEF/DEF layer map")
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--cells", action="append", default=[], help="GDS of cells and macros")
parser.add_argument("--allow-empty", default="", help="cells that may have no layout")
args = parser.parse_args()

tech = db.Technology()
tech.load(args.tech)
options = tech.load_layout_options
config = options.lefdef_config
config.map_file = args.map
# Paths in the .lyt count from the DEF's folder, so the LEFs are given in full.
config.lef_files = args.lef
config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"stream: no cell {args.top} in {args.def_file}")

# the abstracts give way to the cells' own layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in args.cells:
    layout.read(gds)

merged = db.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(args.top)
merged_top.copy_tree(top)

errors = 0
allowed = re.compile(args.allow_empty) if args.allow_empty else None
for cell in merged.each_cell():
    if cell.cell_index() != merged_top.cell_index() and cell.is_empty():
        if allowed and allowed.match(cell.name):
            continue
        print(f"stream: cell {cell.name} has no layout")
        errors += 1

# Pin shapes of the block go on the drawn metal as well, so that the checks see the wire reach them.
pins = 0
for number in (8, 10, 30, 50, 67, 126, 134):
    pin_layer = merged.find_layer(number, 2)
    if pin_layer is None:
        continue
    drawn = merged.layer(number, 0)
    shapes = db.Region(merged_top.shapes(pin_layer))
    missing = shapes - db.Region(merged_top.begin_shapes_rec(drawn))
    merged_top.shapes(drawn).insert(missing)
    pins += shapes.count()
print(f"stream: {pins} pin shapes of {args.top}, {len(args.cells)} cell libraries, {errors} cells without layout")

merged.write(args.gds_file)
sys.exit(1 if errors else 0)
