import argparse
import csv
import glob
import os
import re
import sys
from collections import defaultdict

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("ir_folder", help="folder of the IR analysis, with a NET.current.csv for each supply")
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--lef", action="append", default=[], help="cell or macro LEF, for the supply pins")
parser.add_argument("--top", default="hekla_erc")
arguments = parser.parse_args()

currents = sorted(glob.glob(os.path.join(arguments.ir_folder, "*.current.csv")))
if not currents:
    sys.exit(f"check_current_density: no NET.current.csv in {arguments.ir_folder}; run the ir check of sign-off first")

# limits from the technology LEF, in mA per um of width or per cut
layers = []
kinds = {}
limits = {}
layer = None
for number, line in enumerate(open(arguments.tech_lef), 1):
    line = line.split("#")[0].strip()
    words = line.replace(";", " ").split()
    if not words:
        continue
    if words[0] == "LAYER" and len(words) == 2:
        layer = words[1]
    elif words[0] == "END" and len(words) == 2 and words[1] == layer:
        layer = None
    elif layer and words[0] == "TYPE":
        kinds[layer] = words[1]
        if words[1] in ("ROUTING", "CUT"):
            layers.append(layer)
    elif layer and words[0] == "DCCURRENTDENSITY":
        if len(words) != 3 or words[1] != "AVERAGE":
            sys.exit(f"check_current_density: {arguments.tech_lef}:{number}: cannot read '{line}'")
        limits[layer] = float(words[2])
print(f"limits from {arguments.tech_lef}: " + ", ".join(f"{name} {limits[name]:g}" for name in layers if name in limits))

# GDS numbers of the drawing layers
layer_map = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map")
numbers = {}
for line in open(layer_map):
    fields = line.split()
    if len(fields) == 4 and fields[0] in layers and "VIA" in fields[1].split(",") and fields[0] not in numbers:
        numbers[fields[0]] = (int(fields[2]), int(fields[3]))

layout = db.Layout()
options = db.LoadLayoutOptions()
options.lefdef_config.map_file = layer_map
# The reader takes relative LEF paths from the DEF's folder.
options.lefdef_config.lef_files = [os.path.abspath(path) for path in [arguments.tech_lef] + arguments.lef]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_routing = False
options.lefdef_config.produce_blockages = False
try:
    layout.read(arguments.def_file, options)
except Exception as error:
    sys.exit(f"check_current_density: cannot read {arguments.def_file}: {error}")
top = layout.cell(arguments.top)
if top is None:
    sys.exit(f"check_current_density: no cell {arguments.top} in {arguments.def_file}")
dbu = layout.dbu
index = {name: layout.find_layer(*numbers[name]) for name in layers if name in numbers}
print(f"supply shapes from {arguments.def_file} and the pins of {len(arguments.lef)} cell and macro LEF files")


# Boxes of each layer, flattened once into buckets of 10 um for the point look-ups.
BUCKET = round(10 / dbu)
buckets = {}
for name, layer_index in index.items():
    if layer_index is None:
        continue
    grid = buckets[name] = defaultdict(list)
    shapes = top.begin_shapes_rec(layer_index)
    while not shapes.at_end():
        shape = shapes.shape()
        if shape.is_box() or shape.is_path() or (shape.is_polygon() and shape.polygon.is_box()):
            box = shape.bbox().transformed(shapes.trans())
            edges = (box.left, box.bottom, box.right, box.top)
            for column in range(box.left // BUCKET, box.right // BUCKET + 1):
                for row in range(box.bottom // BUCKET, box.top // BUCKET + 1):
                    grid[(column, row)].append(edges)
        shapes.next()


def holding(name, x, y):
    return [box for box in buckets.get(name, {}).get((x // BUCKET, y // BUCKET), ())
            if box[0] <= x <= box[2] and box[1] <= y <= box[3]]


# A straight segment carries its current across the box that holds it whole. The solver also draws
# slanted segments from a rail into the pins of the cells on it, and sends rail current along them,
# so such a segment is taken at the width of the widest box at its ends, which is the rail.
def wire_width(name, x0, y0, x1, y1):
    first, second = holding(name, x0, y0), holding(name, x1, y1)
    if x0 != x1 and y0 == y1:
        across = [box[3] - box[1] for box in first if box in second]
    elif x0 == x1 and y0 != y1:
        across = [box[2] - box[0] for box in first if box in second]
    else:
        across = []
    if across:
        return max(across) * dbu
    if first or second:
        return max(min(box[2] - box[0], box[3] - box[1]) for box in first + second) * dbu
    return None


# A via carries its current through the cuts where the metals at its two ends overlap. The ends may
# lie apart, on a rail and in a cell pin, so the boxes at either end count on both layers.
def via_cuts(cut, lower, upper, x0, y0, x1, y1):
    below = set(holding(lower, x0, y0) + holding(lower, x1, y1))
    above = set(holding(upper, x0, y0) + holding(upper, x1, y1))
    overlaps = [(max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3])) for a in below for b in above]
    overlaps = [box for box in overlaps if box[0] < box[2] and box[1] < box[3]]
    cuts = set()
    grid = buckets.get(cut, {})
    for left, bottom, right, top_edge in overlaps:
        for column in range(left // BUCKET, right // BUCKET + 1):
            for row in range(bottom // BUCKET, top_edge // BUCKET + 1):
                for box in grid.get((column, row), ()):
                    if left <= box[0] and box[2] <= right and bottom <= box[1] and box[3] <= top_edge:
                        cuts.add(box)
    return len(cuts)


faults = 0
for path in currents:
    worst = {}
    segments = 0
    try:
        stream = open(path)
    except OSError as error:
        sys.exit(f"check_current_density: cannot read {path}: {error}")
    with stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if header is None or len(header) < 7 or not re.search(r"current", header[6], re.I):
            sys.exit(f"check_current_density: {path} has no header with a current column")
        for number, row in enumerate(rows, 2):
            try:
                lower, upper = row[0], row[3]
                x0, y0, x1, y1 = (round(float(value) / dbu) for value in (row[1], row[2], row[4], row[5]))
                milliamps = abs(float(row[6])) * 1e3
            except (IndexError, ValueError):
                sys.exit(f"check_current_density: {path}:{number}: cannot read {row}")
            if lower not in layers or upper not in layers:
                sys.exit(f"check_current_density: {path}:{number}: unknown layer in {row}")
            segments += 1
            if lower == upper:
                width = wire_width(lower, x0, y0, x1, y1)
                if width is None:
                    sys.exit(f"check_current_density: {path}:{number}: no {lower} shape holds the segment {row}")
                layer_name, density, unit = lower, milliamps / width, "mA/um"
            else:
                first, second = sorted((layers.index(lower), layers.index(upper)))
                if second - first != 2 or kinds[layers[first + 1]] != "CUT":
                    sys.exit(f"check_current_density: {path}:{number}: no single cut layer between {lower} and {upper}")
                layer_name = layers[first + 1]
                cuts = via_cuts(layer_name, lower, upper, x0, y0, x1, y1)
                if cuts == 0:
                    sys.exit(f"check_current_density: {path}:{number}: no {layer_name} cut under the via {row}")
                density, unit = milliamps / cuts, "mA/cut"
            if layer_name not in limits:
                sys.exit(f"check_current_density: {layer_name} has no DCCURRENTDENSITY in {arguments.tech_lef}")
            share = density / limits[layer_name]
            if share > worst.get(layer_name, (0,))[0]:
                worst[layer_name] = (share, density, unit, row[:6])
            if share > 1:
                faults += 1
                if faults <= 10:
                    print(f"FAULT {layer_name} {density:.3f} {unit} over {limits[layer_name]:g} at {row[:6]}")
    if segments == 0:
        sys.exit(f"check_current_density: {path} holds no segment")
    print(f"{path}: {segments} segments")
    for name in layers:
        if name in worst:
            share, density, unit, where = worst[name]
            print(f"  {name:10} worst {density:8.4f} {unit:6} of {limits[name]:5g} ({100 * share:5.1f}%) "
                  f"at ({where[1]}, {where[2]})")

if faults:
    sys.exit(f"check_current_density: {faults} segments over their limit")
print("check_current_density: every segment within its limit")
