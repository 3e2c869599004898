#!/usr/bin/env python3
import argparse
import csv
import re
import sys

EDGES = ("west", "south", "east", "north", "notch west", "notch south")

# Pins stand up to 1.2 um into the die from the edge that they sit on.
TOLERANCE = 1.5


def read_pins(path):
    units = None
    die = []
    pins = []
    pin = None
    in_pins = False
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(n) for n in re.findall(r"-?\d+", line)]
                die = list(zip(numbers[0::2], numbers[1::2]))
            elif words[0] == "PINS":
                in_pins = True
            elif in_pins and words[:2] == ["END", "PINS"]:
                break
            elif in_pins and words[0] == "-":
                pin = {"name": words[1], "signal": "USE POWER" not in line and "USE GROUND" not in line}
                pins.append(pin)
            elif in_pins and "LAYER" in words and "layer" not in pin:
                numbers = [float(n) for n in re.findall(r"-?\d+", line.split("LAYER")[1])]
                pin["layer"] = words[words.index("LAYER") + 1]
                pin["box"] = tuple(numbers[:4])
                pin["offset"] = ((numbers[0] + numbers[2]) / 2, (numbers[1] + numbers[3]) / 2)
            elif in_pins and ("FIXED" in words or "PLACED" in words):
                numbers = [float(n) for n in re.findall(r"-?\d+", line)]
                pin["origin"] = (numbers[0], numbers[1])
                pin["orient"] = words[-2] if words[-1] == ";" else words[-1].rstrip(";")
    if units is None or len(die) != 6:
        sys.exit(f"pin_order: {path} has no units or no six-corner die area")
    return units, die, [p for p in pins if p["signal"]]


def edge_of(x, y, width, height, notch_x, notch_y):
    if abs(x) < TOLERANCE:
        return "west"
    if abs(y) < TOLERANCE:
        return "south"
    if abs(x - width) < TOLERANCE:
        return "east"
    if abs(y - height) < TOLERANCE:
        return "north"
    if abs(x - notch_x) < TOLERANCE and y > notch_y - TOLERANCE:
        return "notch west"
    if abs(y - notch_y) < TOLERANCE and x > notch_x - TOLERANCE:
        return "notch south"
    return None


def pin_rows(path):
    units, die, pins = read_pins(path)
    xs = sorted({x for x, _ in die})
    ys = sorted({y for _, y in die})
    width, height = xs[-1] / units, ys[-1] / units
    notch_x, notch_y = xs[1] / units, ys[1] / units

    rows = {edge: [] for edge in EDGES}
    shapes = {}
    faults = []
    for pin in pins:
        if pin.get("orient") != "N" or "layer" not in pin:
            faults.append(f"{pin['name']}: not a placed pin of orientation N")
            continue
        x = (pin["origin"][0] + pin["offset"][0]) / units
        y = (pin["origin"][1] + pin["offset"][1]) / units
        edge = edge_of(x, y, width, height, notch_x, notch_y)
        if edge is None:
            faults.append(f"{pin['name']}: ({x:.3f}, {y:.3f}) is on no edge of the die")
            continue
        rows[edge].append((pin["name"], pin["layer"], x, y))
        shapes[pin["name"]] = (pin["layer"], pin["origin"], pin["box"])
    if faults:
        sys.exit("pin_order: " + "\npin_order: ".join(faults))

    # order runs south to north on the vertical edges and west to east on the horizontal ones
    table = []
    for edge in EDGES:
        vertical = edge in ("west", "east", "notch west")
        ordered = sorted(rows[edge], key=lambda row: (row[3], row[2]) if vertical else (row[2], row[3]))
        for order, (name, layer, x, y) in enumerate(ordered, 1):
            table.append([edge, order, name, layer, f"{x:.3f}", f"{y:.3f}"])
    counts = {edge: len(rows[edge]) for edge in EDGES}
    return table, shapes, counts


def moved_pins(table, shapes, reference_table, reference_shapes):
    now = {row[2]: row for row in table}
    before = {row[2]: row for row in reference_table}
    changes = []
    for name in sorted(set(now) | set(before)):
        if name not in now:
            changes.append(f"{name}: missing, was {' '.join(map(str, before[name]))}")
        elif name not in before:
            changes.append(f"{name}: new at {' '.join(map(str, now[name]))}")
        elif now[name] != before[name] or shapes[name] != reference_shapes[name]:
            changes.append(f"{name}: {' '.join(map(str, before[name]))} became {' '.join(map(str, now[name]))}")
    return changes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("csv_file")
    parser.add_argument("--frozen", metavar="DEF", help="fail if any pin differs from this layout's")
    args = parser.parse_args()

    table, shapes, counts = pin_rows(args.def_file)
    with open(args.csv_file, "w", newline="") as out:
        writer = csv.writer(out, lineterminator="\n")
        writer.writerow(["edge", "order", "pin", "layer", "x_um", "y_um"])
        writer.writerows(table)
    print(f"pin_order: {len(table)} signal pins, " + ", ".join(f"{edge} {counts[edge]}" for edge in EDGES))

    if args.frozen:
        changes = moved_pins(table, shapes, *pin_rows(args.frozen)[:2])
        for change in changes[:20]:
            print(f"pin_order: {change}")
        if changes:
            sys.exit(f"pin_order: {len(changes)} pins differ from {args.frozen}")
        print(f"pin_order: every pin, its shape and its place equal those of {args.frozen}")


if __name__ == "__main__":
    main()
