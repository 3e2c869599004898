#!/usr/bin/env python3
"""Picture of a small area of a routed DEF: cells in grey, chosen cells in red, chosen nets' wires by layer."""

import argparse
import re
import subprocess
import sys

import numpy

LAYER_COLOURS = {
    'Metal1': (40, 90, 220),
    'Metal2': (0, 160, 60),
    'Metal3': (230, 140, 0),
    'Metal4': (150, 40, 190),
    'Metal5': (120, 70, 20),
}
CELL = (215, 215, 215)
CELL_EDGE = (170, 170, 170)
FILL = (245, 245, 245)
CHOSEN = (220, 30, 30)
MARKED = (90, 90, 90)


def macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r'\s*MACRO\s+(\S+)', line)
                if match:
                    name = match.group(1)
                    continue
                match = re.match(r'\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', line)
                if match and name:
                    sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def read_def(path, nets):
    """Units, placed components, and the wire segments and vias of the nets named."""
    units = None
    components = []
    wires = {name: [] for name in nets}
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r'UNITS DISTANCE MICRONS (\d+)', line)
                if match:
                    units = int(match.group(1))
            if line.startswith('COMPONENTS '):
                section = 'components'
                continue
            if line.startswith('NETS '):
                section = 'nets'
                continue
            if line.startswith('END '):
                section = None
                continue
            if section == 'components':
                match = re.match(r'\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)', line)
                if match:
                    components.append((match.group(1).replace('\\', ''), match.group(2), int(match.group(3)),
                                       int(match.group(4)), match.group(5)))
            elif section == 'nets':
                match = re.match(r'\s*- (\S+)', line)
                if match:
                    current = match.group(1).replace('\\', '')
                if current not in wires:
                    continue
                match = re.search(r'(?:ROUTED|NEW) (Metal\d)\s+(.*)', line)
                if not match:
                    continue
                layer, rest = match.groups()
                points = re.findall(r'\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)', rest)
                coordinates = []
                for x, y in points:
                    last = coordinates[-1] if coordinates else (None, None)
                    coordinates.append((last[0] if x == '*' else int(x), last[1] if y == '*' else int(y)))
                if 'RECT' in rest or not coordinates:
                    continue
                if len(coordinates) == 1:
                    via = re.search(r'\)\s+(Via\S+)', rest)
                    if via:
                        wires[current].append(('via', layer, coordinates[0]))
                else:
                    for start, end in zip(coordinates, coordinates[1:]):
                        wires[current].append(('wire', layer, start, end))
    if units is None:
        sys.exit(f'changed_area_image: no UNITS line in {path}')
    missing = [name for name, items in wires.items() if not items]
    if missing:
        sys.exit(f'changed_area_image: no wires for {", ".join(missing)} in {path}')
    return units, components, wires


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('def_file')
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--area', nargs=4, type=float, required=True, metavar=('X0', 'Y0', 'X1', 'Y1'))
    parser.add_argument('--net', action='append', default=[])
    parser.add_argument('--cell', action='append', default=[], help='cell drawn in red')
    parser.add_argument('--mark', action='append', default=[], help='cell drawn in dark grey')
    parser.add_argument('--scale', type=float, default=2.5, help='pixels per um')
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    sizes = macro_sizes(arguments.lef)
    units, components, wires = read_def(arguments.def_file, arguments.net)
    x0, y0, x1, y1 = arguments.area
    scale = arguments.scale
    width, height = int((x1 - x0) * scale), int((y1 - y0) * scale)
    image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)

    def box(left, bottom, right, top, colour, edge=None):
        columns = slice(max(int((left - x0) * scale), 0), min(int((right - x0) * scale) + 1, width))
        rows = slice(max(height - int((top - y0) * scale) - 1, 0), min(height - int((bottom - y0) * scale), height))
        image[rows, columns] = colour
        if edge is not None and columns.start < columns.stop and rows.start < rows.stop:
            image[rows.start, columns] = edge
            image[rows.stop - 1, columns] = edge
            image[rows, columns.start] = edge
            image[rows, columns.stop - 1] = edge

    found = set()
    chosen = []
    for name, master, x, y, orient in components:
        if master not in sizes:
            sys.exit(f'changed_area_image: no LEF size for {master}')
        cell_width, cell_height = sizes[master]
        if orient in ('E', 'W', 'FE', 'FW'):
            cell_width, cell_height = cell_height, cell_width
        left, bottom = x / units, y / units
        if left > x1 or bottom > y1 or left + cell_width < x0 or bottom + cell_height < y0:
            continue
        if name in arguments.cell or name in arguments.mark:
            chosen.append((name, left, bottom, left + cell_width, bottom + cell_height))
            found.add(name)
            continue
        if master.startswith('sg13g2_fill'):
            colour, edge = FILL, None
        else:
            colour, edge = CELL, CELL_EDGE
        box(left, bottom, left + cell_width, bottom + cell_height, colour, edge)
    missing = sorted(set(arguments.cell + arguments.mark) - found)
    if missing:
        sys.exit(f'changed_area_image: {", ".join(missing)} not placed in the area')

    # lower layers first, so that upper wires stay visible where they cross
    half = 0.6
    for layer in sorted(LAYER_COLOURS):
        colour = LAYER_COLOURS[layer]
        for items in wires.values():
            for item in items:
                if item[1] != layer:
                    continue
                if item[0] == 'via':
                    x, y = item[2][0] / units, item[2][1] / units
                    box(x - 0.8, y - 0.8, x + 0.8, y + 0.8, (0, 0, 0))
                    continue
                (ax, ay), (bx, by) = item[2], item[3]
                box(min(ax, bx) / units - half, min(ay, by) / units - half, max(ax, bx) / units + half,
                    max(ay, by) / units + half, colour)

    # the chosen cells on top, with a margin so that they show at this scale
    for name, left, bottom, right, top in chosen:
        colour, edge = (CHOSEN, (120, 0, 0)) if name in arguments.cell else (MARKED, (40, 40, 40))
        box(left - 1.0, bottom - 1.0, right + 1.0, top + 1.0, colour, edge)

    ppm = arguments.out + '.ppm'
    with open(ppm, 'wb') as handle:
        handle.write(b'P6 %d %d 255\n' % (width, height))
        handle.write(image.tobytes())
    subprocess.run(['convert', ppm, '-colors', '64', arguments.out], check=True)
    print(f'changed_area_image: {arguments.out}, {width} x {height} pixels, {len(found)} cells marked, '
          f'{sum(len(items) for items in wires.values())} wire pieces of {len(wires)} nets')


if __name__ == '__main__':
    main()
