#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

# edge of each interface's pins
INTERFACES = [
    ("pix_*", "west"),
    ("map_*", "north"),
    ("res_*", "east"),
    ("apb_*", "south"),
    ("scan_*", "south"),
    ("clk", "south"),
    ("pclk", "south"),
    ("rst_n", "south"),
    ("presetn", "south"),
    ("test_mode", "south"),
]
MACRO_ORIENTS = {"N": "R0", "FS": "MX"}
ORIENT_NAMES = {"N": "R0", "W": "R90", "S": "R180", "E": "R270", "FN": "MY", "FE": "MYR90", "FS": "MX", "FW": "MXR90"}
TOLERANCE = 5e-4

POINT = r"\(\s*(-?\d+)\s+(-?\d+)\s*\)"
PLACED = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+" + POINT + r"\s+(\w+)")
SHAPE = re.compile(r"\+\s+LAYER\s+(\S+)(?:\s+\+\s+\w+\s+\S+)*\s+" + POINT + r"\s+" + POINT)


def read_lef(paths):
    masters = {}
    name = None
    for path in paths:
        with open(path) as stream:
            for line in stream:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "size": None}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and not masters[name]["class"]:
                    masters[name]["class"] = words[1]
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and words[1:] == [name]:
                    name = None
    return masters


def statements(lines, section):
    current = []
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("END " + section):
            return
        if stripped.startswith("- ") and current:
            yield " ".join(current)
            current = []
        current.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(current)
            current = []


def turn(x, y, orient):
    return {
        "N": (x, y), "W": (-y, x), "S": (-x, -y), "E": (y, -x),
        "FN": (-x, y), "FE": (-y, -x), "FS": (x, -y), "FW": (y, x),
    }[orient]


def read_def(path, masters):
    units = 1000.0
    die = None
    rows = []
    macros = []
    pins = {}
    with open(path) as stream:
        lines = iter(stream)
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "DIEAREA":
                die = [(int(x) / units, int(y) / units) for x, y in re.findall(POINT, line)]
            elif words[0] == "ROW":
                x, y, count, step = int(words[3]) / units, int(words[4]) / units, int(words[7]), int(words[11]) / units
                rows.append((x, y, x + count * step, y))
            elif words[0] == "COMPONENTS":
                for text in statements(lines, "COMPONENTS"):
                    fields = text.split()
                    master = masters.get(fields[2])
                    if master is None or master["class"] != "BLOCK":
                        continue
                    placed = PLACED.search(text)
                    if placed is None:
                        macros.append((fields[1].replace("\\", ""), None, None))
                        continue
                    x, y = int(placed.group(1)) / units, int(placed.group(2)) / units
                    width, height = master["size"]
                    if placed.group(3) in ("W", "E", "FW", "FE"):
                        width, height = height, width
                    macros.append((fields[1].replace("\\", ""), placed.group(3), (x, y, x + width, y + height)))
            elif words[0] == "PINS":
                for text in statements(lines, "PINS"):
                    if re.search(r"\+\s+USE\s+(POWER|GROUND)", text):
                        continue
                    boxes = []
                    for port in re.split(r"\+\s+PORT\b", text):
                        placed = PLACED.search(port)
                        if placed is None:
                            continue
                        px, py, orient = int(placed.group(1)), int(placed.group(2)), placed.group(3)
                        for shape in SHAPE.finditer(port):
                            corners = [turn(int(shape.group(2)), int(shape.group(3)), orient),
                                       turn(int(shape.group(4)), int(shape.group(5)), orient)]
                            xs = [(px + cx) / units for cx, _ in corners]
                            ys = [(py + cy) / units for _, cy in corners]
                            boxes.append((min(xs), min(ys), max(xs), max(ys)))
                    name = text.split()[1]
                    pins[name] = None if not boxes else (min(b[0] for b in boxes), min(b[1] for b in boxes),
                                                         max(b[2] for b in boxes), max(b[3] for b in boxes))
                break
    return die, rows, macros, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True, help="LEF of the macros")
    parser.add_argument("--halo", type=float, required=True, help="um kept clear around every macro")
    arguments = parser.parse_args()

    try:
        masters = read_lef(arguments.lef)
        die, rows, macros, pins = read_def(arguments.def_file, masters)
    except (OSError, ValueError, IndexError) as error:
        sys.exit(f"check_compact_floorplan: cannot read the layout: {error}")
    if not die or not rows or not macros or not pins:
        sys.exit(f"check_compact_floorplan: {arguments.def_file} lacks an outline, rows, macros or pins")

    faults = []

    def fault(text):
        faults.append(text)
        print(f"FAULT {text}")

    # outline
    corners = sorted(set(die))
    if len(corners) == 2:
        (x0, y0), (x1, y1) = corners
        corners = [(x0, y0), (x0, y1), (x1, y0), (x1, y1)]
    die_x0, die_y0 = min(x for x, _ in corners), min(y for _, y in corners)
    die_x1, die_y1 = max(x for x, _ in corners), max(y for _, y in corners)
    core_x0 = min(row[0] for row in rows)
    core_y0 = min(row[1] for row in rows)
    core_x1 = die_x1 - (core_x0 - die_x0)
    core_y1 = die_y1 - (core_y0 - die_y0)
    print(f"layout {arguments.def_file}: outline {die_x1 - die_x0:.2f} x {die_y1 - die_y0:.2f} um with "
          f"{len(corners)} corners, core ({core_x0:.2f}, {core_y0:.2f}) to ({core_x1:.2f}, {core_y1:.2f}) um")
    if corners != sorted([(die_x0, die_y0), (die_x0, die_y1), (die_x1, die_y0), (die_x1, die_y1)]):
        fault(f"the outline has {len(corners)} corners and is no rectangle")

    # macros
    halo = arguments.halo
    placed = []
    for name, orient, box in macros:
        if box is None:
            fault(f"macro {name} is not placed")
            continue
        if orient not in MACRO_ORIENTS:
            fault(f"macro {name} is {ORIENT_NAMES.get(orient, orient)}, not R0 or MX")
        kept = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
        placed.append((name, orient, box, kept))
        print(f"macro {name}: {ORIENT_NAMES.get(orient, orient)} at ({box[0]:.2f}, {box[1]:.2f}) to "
              f"({box[2]:.2f}, {box[3]:.2f}) um")

    # pins by edge
    def edge_of(box):
        if box[0] <= die_x0 + TOLERANCE:
            return "west"
        if box[2] >= die_x1 - TOLERANCE:
            return "east"
        if box[1] <= die_y0 + TOLERANCE:
            return "south"
        if box[3] >= die_y1 - TOLERANCE:
            return "north"
        return "inside"

    on_edge = {"west": [], "north": [], "east": [], "south": []}
    for name, box in sorted(pins.items()):
        wanted = next((edge for pattern, edge in INTERFACES if fnmatch.fnmatchcase(name, pattern)), None)
        if wanted is None:
            fault(f"pin {name} belongs to no interface")
            continue
        if box is None:
            fault(f"pin {name} is not placed")
            continue
        edge = edge_of(box)
        if edge == "inside":
            fault(f"pin {name} lies on no edge, it belongs on the {wanted} edge")
        elif edge != wanted:
            fault(f"pin {name} is on the {edge} edge, not the {wanted} edge")
        else:
            on_edge[edge].append((name, box))
    print("pins on their edges: " + ", ".join(f"{edge} {len(found)}" for edge, found in on_edge.items()))

    # south pins clear of the macros
    south = on_edge["south"]
    if south:
        span = (min(box[0] for _, box in south), max(box[2] for _, box in south))
        print(f"south pins: {len(south)} from x = {span[0]:.2f} to {span[1]:.2f} um")
        above = []
        for name, _, box, kept in placed:
            if kept[0] < span[1] and span[0] < kept[2]:
                above.append((kept[1] - core_y0, name))
                if kept[1] < core_y0 + TOLERANCE:
                    fault(f"macro {name} touches the south pins' span, its halo reaches y = {kept[1]:.2f} um")
        if above:
            clearance, name = min(above)
            print(f"south pins: the lowest macro over their span is {name}, its halo {clearance:.2f} um above "
                  f"the core's south edge")

    # corridor between the north macros' halos
    middle = (die_x0 + die_x1) / 2
    north = [(name, box, kept) for name, _, box, kept in placed if kept[3] >= core_y1 - TOLERANCE]
    west = [entry for entry in north if (entry[1][0] + entry[1][2]) / 2 < middle]
    east = [entry for entry in north if (entry[1][0] + entry[1][2]) / 2 >= middle]
    if not west or not east:
        fault(f"{len(west)} macros touch the north edge in the west and {len(east)} in the east, so there is "
              f"no corridor")
        left = right = None
    else:
        left_name, _, left_kept = max(west, key=lambda entry: entry[2][2])
        right_name, _, right_kept = min(east, key=lambda entry: entry[2][0])
        left, right = left_kept[2], right_kept[0]
        print(f"corridor: {left:.2f} to {right:.2f} um ({right - left:.2f} um), between the halos of "
              f"{left_name} and {right_name}")
        if right <= left:
            fault(f"the north macros' halos meet, the corridor runs from {left:.2f} to {right:.2f} um")

    map_pins = sorted(on_edge["north"], key=lambda entry: entry[1][0])
    if left is not None:
        print(f"{'map pin':<16} {'x (um)':>8} {'from west':>10} {'from east':>10}")
        for name, box in map_pins:
            x = (box[0] + box[2]) / 2
            print(f"{name:<16} {x:8.2f} {box[0] - left:10.2f} {right - box[2]:10.2f}")
            if box[0] < left - TOLERANCE or box[2] > right + TOLERANCE:
                over = [macro for macro, _, kept in north if kept[0] < box[2] and box[0] < kept[2]]
                fault(f"map pin {name} at x = {x:.2f} um lies outside the corridor {left:.2f} to {right:.2f} um"
                      + (f", over {' and '.join(over)}" if over else ""))

    if faults:
        print(f"check_compact_floorplan: fails with {len(faults)} faults")
        sys.exit(1)
    print(f"check_compact_floorplan: passes, a {die_x1 - die_x0:.2f} x {die_y1 - die_y0:.2f} um rectangle, "
          f"{len(placed)} macros R0 or MX, {len(map_pins)} map pins within the corridor {left:.2f} to {right:.2f} um")


if __name__ == "__main__":
    main()
