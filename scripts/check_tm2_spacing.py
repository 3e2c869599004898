import argparse
import json
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("layout", help="GDS, or DEF with --lef")
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--top", default="hekla_erc")
arguments = parser.parse_args()

klayout_tech = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech")
layer_map = os.path.join(klayout_tech, "sg13g2.map")
rule_values = os.path.join(klayout_tech, "drc/rule_decks/sg13g2_tech_default.json")

# rule values of TM2.bR
rules = json.load(open(rule_values))["drc_rules"]
space = rules["TM2_bR"]
width = rules["TM2_bR_w"]
run = rules["TM2_bR_cr"]
print(f"TM2.bR: lines wider than {width} um keep {space} um where they run side by side over {run} um")

# drawing layer of TopMetal2 in the layer map
number = None
for line in open(layer_map):
    fields = line.split()
    if len(fields) == 4 and fields[0] == "TopMetal2" and "SPNET" in fields[1].split(","):
        number = (int(fields[2]), int(fields[3]))
if number is None:
    sys.exit(f"check_tm2_spacing: no TopMetal2 line in {layer_map}")

layout = db.Layout()
options = db.LoadLayoutOptions()
if arguments.layout.endswith(".def"):
    options.lefdef_config.map_file = layer_map
    options.lefdef_config.lef_files = arguments.lef
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.produce_blockages = False
try:
    layout.read(arguments.layout, options)
except Exception as error:
    sys.exit(f"check_tm2_spacing: cannot read {arguments.layout}: {error}")
top = layout.cell(arguments.top)
if top is None:
    sys.exit(f"check_tm2_spacing: no cell {arguments.top} in {arguments.layout}")
layer = layout.find_layer(*number)
if layer is None:
    sys.exit(f"check_tm2_spacing: no TopMetal2 shapes ({number[0]}/{number[1]}) in {arguments.layout}")

dbu = layout.dbu
metal = db.Region(top.begin_shapes_rec(layer))
metal.merge()
print(f"layout {arguments.layout}: {metal.count()} TopMetal2 polygons, "
      f"{metal.area() * dbu * dbu:.0f} um2 on {number[0]}/{number[1]}")

# An opening by half the width keeps only the parts wider than the width: a line of exactly 5 um vanishes.
half = round(width / 2 / dbu)
wide = metal.sized(-half).sized(half)
print(f"wide TopMetal2: {wide.count()} polygons")

# Shielding is turned off because the edges of a wide line lie on both layers and would hide each other.
violations = metal.separation_check(wide, round(space / dbu), False, db.Metrics.Euclidian, None,
                                    round(run / dbu) + 1, None, False)
for pair in list(violations.each())[:10]:
    box = pair.bbox()
    print(f"FAULT {pair.distance() * dbu:.3f} um at ({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) "
          f"to ({box.right * dbu:.2f}, {box.top * dbu:.2f})")
if violations.count():
    sys.exit(f"check_tm2_spacing: {violations.count()} TM2.bR violations")
print("check_tm2_spacing: no TM2.bR violation")
