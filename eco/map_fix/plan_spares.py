#!/usr/bin/env python3
"""Chooses the places of the spare clusters on a routed layout.

Each macro channel gets clusters of its own about every 300 um along it. The rest are chosen greedily,
each where it reaches the most cells still out of reach, until every standard cell lies within the
reach of a cluster's centre. A centre needs room in the rows around it and keeps clear of the pins.
"""

import argparse
import math
import re

import numpy

BIN = 10.0


def read_sizes(lef_files):
    sizes = {}
    macro = None
    for path in lef_files:
        with open(path) as handle:
            for line in handle:
                match = re.match(r'\s*MACRO\s+(\S+)', line)
                if match:
                    macro = match.group(1)
                    continue
                match = re.match(r'\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', line)
                if match and macro:
                    sizes[macro] = (float(match.group(1)), float(match.group(2)))
    return sizes


def read_def(path):
    units = 1000.0
    components = []
    rows = []
    pins = []
    die = None
    section = None
    with open(path) as handle:
        text = handle.read()
    match = re.search(r'UNITS DISTANCE MICRONS (\d+)', text)
    if match:
        units = float(match.group(1))
    match = re.search(r'DIEAREA ((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);', text)
    points = [(int(x) / units, int(y) / units) for x, y in re.findall(r'\(\s*(-?\d+)\s+(-?\d+)\s*\)', match.group(1))]
    die = points
    for line in text.split('\n'):
        if line.startswith('ROW '):
            words = line.split()
            x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
            rows.append((x / units, y / units, (x + count * step) / units))
    body = text[text.index('\nCOMPONENTS'):text.index('END COMPONENTS')]
    for statement in body.split(';')[1:]:
        match = re.search(r'-\s+(\S+)\s+(\S+)\s.*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)',
                          statement, re.S)
        if match:
            components.append((match.group(1), match.group(2), int(match.group(4)) / units,
                               int(match.group(5)) / units, match.group(6)))
    body = text[text.index('\nPINS'):text.index('END PINS')]
    for statement in body.split(';')[1:]:
        if 'USE POWER' in statement or 'USE GROUND' in statement:
            continue
        match = re.search(r'\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', statement)
        if match:
            pins.append((int(match.group(1)) / units, int(match.group(2)) / units))
    return die, rows, components, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('def_file')
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--reach', type=float, default=140.0, help='reach of a cluster centre in um')
    parser.add_argument('--channel-pitch', type=float, default=300.0)
    parser.add_argument('--pin-clearance', type=float, default=45.0)
    parser.add_argument('--room', type=float, default=0.7, help='highest row use around a centre')
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    die, rows, components, pins = read_def(args.def_file)
    width = max(x for x, _ in die)
    height = max(y for _, y in die)
    columns = int(math.ceil(width / BIN))
    lines = int(math.ceil(height / BIN))

    # row area and cell area in each bin
    row_area = numpy.zeros((columns, lines))
    for x0, y, x1 in rows:
        row = int(y / BIN)
        for column in range(int(x0 / BIN), int(math.ceil(x1 / BIN))):
            left = max(x0, column * BIN)
            right = min(x1, (column + 1) * BIN)
            if right > left:
                row_area[column, row] += (right - left) * 3.78
    cell_area = numpy.zeros((columns, lines))
    cells = []
    macros = []
    for name, master, x, y, orient in components:
        if master not in sizes:
            raise SystemExit('plan_spares: no LEF size for %s' % master)
        w, h = sizes[master]
        if orient in ('E', 'W', 'FE', 'FW'):
            w, h = h, w
        if master.startswith('RM_IHPSG13'):
            macros.append((x, y, x + w, y + h))
            continue
        if not master.startswith('sg13g2_fill'):
            cells.append((x + w / 2, y + h / 2))
            cell_area[min(int((x + w / 2) / BIN), columns - 1), min(int((y + h / 2) / BIN), lines - 1)] += w * h
    cells = numpy.array(cells)

    # room around each candidate: use of the rows in a 40 um square
    kernel = 2
    use = numpy.full((columns, lines), 1.0)
    for column in range(columns):
        for row in range(lines):
            window = (slice(max(0, column - kernel), column + kernel + 1), slice(max(0, row - kernel), row + kernel + 1))
            area = row_area[window].sum()
            if area > 0.5 * (2 * kernel + 1) ** 2 * BIN * BIN:
                use[column, row] = cell_area[window].sum() / area
    centres = numpy.array([[(column + 0.5) * BIN, (row + 0.5) * BIN] for column in range(columns) for row in range(lines)])
    allowed = (use.reshape(-1) <= args.room)
    if pins:
        pin_points = numpy.array(pins)
        for index, (x, y) in enumerate(centres):
            if allowed[index] and numpy.min(numpy.hypot(pin_points[:, 0] - x, pin_points[:, 1] - y)) < args.pin_clearance:
                allowed[index] = False
    # the rows next to the die edge take the pins' wires: keep clear of the outermost rows everywhere
    for index, (x, y) in enumerate(centres):
        if allowed[index] and min(x, y, width - x, height - y) < 30.0:
            allowed[index] = False

    # macro channels: pairs of macros one above the other with rows between them
    channels = []
    for a in macros:
        for b in macros:
            if a is b or b[1] <= a[3]:
                continue
            gap = b[1] - a[3]
            overlap = min(a[2], b[2]) - max(a[0], b[0])
            if 20.0 <= gap <= 150.0 and overlap > 100.0:
                if not any(m is not a and m is not b and m[1] < b[1] and m[3] > a[3] and min(m[2], a[2]) > max(m[0], a[0])
                           for m in macros):
                    channels.append((max(a[0], b[0]), a[3], min(a[2], b[2]), b[1]))
    chosen = []
    kinds = []
    for x0, y0, x1, y1 in channels:
        count = max(1, int(round((x1 - x0) / args.channel_pitch)))
        for index in range(count):
            x = x0 + (x1 - x0) * (index + 0.5) / count
            y = (y0 + y1) / 2
            # the emptiest place within 60 um along the channel, since some stretches are nearly full
            inside = [i for i, (cx, cy) in enumerate(centres)
                      if abs(cx - x) <= 60.0 and y0 + 15.0 < cy < y1 - 15.0 and x0 < cx < x1]
            if not inside:
                raise SystemExit('plan_spares: no row in the channel at (%.0f, %.0f)' % (x, y))
            best = min(inside, key=lambda i: (round(use.reshape(-1)[i], 1), abs(centres[i][0] - x)))
            chosen.append(tuple(centres[best]))
            kinds.append('channel')

    # a triangular lattice whose spacing reaches every point, each node moved to the nearest place with
    # room, in the phase that needs the fewest clusters; greedy picks then reach what is left
    allowed_points = centres[allowed]
    spacing = args.reach * math.sqrt(3.0) * 0.97
    best_lattice = None
    for phase_x in numpy.arange(0.0, spacing, spacing / 4):
        for phase_y in numpy.arange(0.0, spacing * math.sqrt(3.0), spacing * math.sqrt(3.0) / 4):
            nodes = []
            for line, y in enumerate(numpy.arange(phase_y - spacing, height + spacing, spacing * math.sqrt(3.0) / 2)):
                shift = spacing / 2 if line % 2 else 0.0
                for x in numpy.arange(phase_x - spacing + shift, width + spacing, spacing):
                    if numpy.any(numpy.hypot(cells[:, 0] - x, cells[:, 1] - y) <= args.reach):
                        distance = numpy.hypot(allowed_points[:, 0] - x, allowed_points[:, 1] - y)
                        if distance.min() <= 40.0:
                            nodes.append(tuple(allowed_points[numpy.argmin(distance)]))
            if best_lattice is None or len(nodes) < len(best_lattice):
                best_lattice = nodes
    points = chosen + best_lattice
    reached = numpy.zeros(len(cells), dtype=bool)
    for x, y in points:
        reached |= numpy.hypot(cells[:, 0] - x, cells[:, 1] - y) <= args.reach
    chosen = chosen + best_lattice
    kinds = kinds + ['area'] * len(best_lattice)

    # greedy cover of the rest, counted on the bins and confirmed on the cells
    cell_bins = numpy.minimum((cells / BIN).astype(int), [columns - 1, lines - 1])
    radius = int((args.reach - BIN) / BIN)
    offsets = [(dx, dy) for dx in range(-radius, radius + 1) for dy in range(-radius, radius + 1)
               if math.hypot(dx, dy) <= radius]
    while not reached.all():
        waiting = numpy.zeros((columns, lines))
        numpy.add.at(waiting, (cell_bins[~reached, 0], cell_bins[~reached, 1]), 1)
        score = numpy.zeros((columns, lines))
        for dx, dy in offsets:
            shifted = numpy.zeros((columns, lines))
            shifted[max(0, -dx):columns - max(0, dx), max(0, -dy):lines - max(0, dy)] = \
                waiting[max(0, dx):columns - max(0, -dx), max(0, dy):lines - max(0, -dy)]
            score += shifted
        score[~allowed.reshape(columns, lines)] = 0
        best = numpy.unravel_index(numpy.argmax(score), score.shape)
        if score[best] == 0:
            left = cells[~reached]
            raise SystemExit('plan_spares: %d cells are out of reach of every place with room, first at (%.1f, %.1f)'
                             % (len(left), left[0][0], left[0][1]))
        x, y = (best[0] + 0.5) * BIN, (best[1] + 0.5) * BIN
        chosen.append((x, y))
        kinds.append('area')
        reached |= numpy.hypot(cells[:, 0] - x, cells[:, 1] - y) <= args.reach

    # clusters whose every cell another cluster reaches as well are dropped, the channels' kept
    reach_sets = [numpy.hypot(cells[:, 0] - x, cells[:, 1] - y) <= args.reach for x, y in chosen]
    counts = numpy.sum(reach_sets, axis=0)
    for index in sorted(range(len(chosen)), key=lambda i: reach_sets[i].sum()):
        if kinds[index] == 'area' and numpy.all(counts[reach_sets[index]] >= 2):
            counts = counts - reach_sets[index]
            kinds[index] = 'dropped'
    chosen = [point for point, kind in zip(chosen, kinds) if kind != 'dropped']
    kinds = [kind for kind in kinds if kind != 'dropped']

    points = numpy.array(chosen)
    farthest = max(numpy.min(numpy.hypot(points[:, 0] - x, points[:, 1] - y)) for x, y in cells)
    with open(args.out, 'w') as handle:
        handle.write('cluster,kind,x_um,y_um\n')
        for index, ((x, y), kind) in enumerate(zip(chosen, kinds)):
            handle.write('c%02d,%s,%.2f,%.2f\n' % (index, kind, x, y))
    print('plan_spares: %d clusters (%d in %d macro channels), %d cells, farthest from a centre %.1f um'
          % (len(chosen), kinds.count('channel'), len(channels), len(cells), farthest))


if __name__ == '__main__':
    main()
