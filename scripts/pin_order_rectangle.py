#!/usr/bin/env python3
import re
import sys

import pin_order

# pin_order.py reads the L-shaped die of the earlier layouts and stops on any other. It is left as it
# is, so that their hand-offs keep their sums, and runs here with a reader that takes a rectangle.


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
    if units is None or len(die) != 2 or die[0] != (0.0, 0.0):
        sys.exit(f"pin_order: {path} has no units or no rectangular die area from the origin")
    width, height = die[1]
    # The corners go round as in an L, so the notch edges of its table stay empty.
    corners = [(0.0, 0.0), (0.0, height), (width, height), (width, 0.0)]
    return units, corners, [p for p in pins if p["signal"]]


if __name__ == "__main__":
    pin_order.read_pins = read_pins
    pin_order.main()
