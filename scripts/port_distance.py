#!/usr/bin/env python3
"""Distance of the registers at a group of ports, and of each scan chain's last flip-flop, from their pins."""

import argparse
import math
import re
import sys

REGISTER = re.compile(r'sg13g2_s?df')
REPEATER = re.compile(r'sg13g2_(buf|inv)_\d+$')


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit('port_distance: cannot read %s (%s)' % (path, error.strerror))
    for section in ('COMPONENTS', 'PINS', 'NETS'):
        if '\n%s ' % section not in text or 'END %s' % section not in text:
            sys.exit('port_distance: %s has no %s section' % (path, section))
    units = float(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    body = text[text.index('\nCOMPONENTS '):text.index('END COMPONENTS')]
    cells = {}
    for statement in body.split(';')[1:]:
        match = re.search(r'-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', statement, re.S)
        if match:
            cells[match.group(1)] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
    body = text[text.index('\nPINS '):text.index('END PINS')]
    pins = {}
    for statement in body.split(';')[1:]:
        name = re.search(r'-\s+(\S+)\s+\+\s+NET\s+(\S+)', statement)
        place = re.search(r'(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', statement)
        if name and place:
            pins[name.group(1)] = (name.group(2), int(place.group(1)) / units, int(place.group(2)) / units)
    body = text[text.index('\nNETS '):text.index('END NETS')]
    nets = {}
    for statement in body.split(';')[1:]:
        match = re.match(r'\s*-\s+(\S+)', statement)
        if match:
            head = re.split(r'\n\s*\+', statement)[0]
            nets[match.group(1)] = re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head)
    return cells, pins, nets


def registers_at(net, cells, nets, by_cell, depth=0):
    found = set()
    for cell, pin in nets.get(net, []):
        if cell == 'PIN' or cell not in cells:
            continue
        master = cells[cell][0]
        if REGISTER.match(master):
            found.add(cell)
        elif depth < 2 and REPEATER.match(master):
            for other_pin, other_net in by_cell[cell]:
                if other_net != net:
                    found |= registers_at(other_net, cells, nets, by_cell, depth + 1)
    return found


def driver_register(net, cells, nets, by_cell, depth=0):
    for cell, pin in nets.get(net, []):
        if cell == 'PIN' or cell not in cells:
            continue
        master = cells[cell][0]
        if REGISTER.match(master) and pin in ('Q', 'Q_N'):
            return cell
        if depth < 3 and REPEATER.match(master) and pin in ('X', 'Y'):
            inputs = [other for other_pin, other in by_cell[cell] if other_pin == 'A']
            if inputs:
                return driver_register(inputs[0], cells, nets, by_cell, depth + 1)
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('def_file')
    parser.add_argument('--ports', required=True, help='glob of the port group, such as res_*')
    parser.add_argument('--limit', type=float, required=True, help='farthest register from the group, um')
    parser.add_argument('--scan-limit', type=float, required=True, help='farthest last flop from its scan_out pin, um')
    args = parser.parse_args()

    cells, pins, nets = read_def(args.def_file)
    by_cell = {}
    for net, connections in nets.items():
        for cell, pin in connections:
            by_cell.setdefault(cell, []).append((pin, net))
    pattern = re.compile(args.ports.replace('*', '.*') + '$')
    group = [name for name in pins if pattern.match(name)]
    if not group:
        sys.exit('port_distance: no port matches %s' % args.ports)
    faults = 0

    registers = set()
    for name in group:
        registers |= registers_at(pins[name][0], cells, nets, by_cell)
    if not registers:
        sys.exit('port_distance: no register at the ports %s' % args.ports)

    def distance(cell, names):
        return min(math.hypot(cells[cell][1] - pins[name][1], cells[cell][2] - pins[name][2]) for name in names)

    farthest = max(registers, key=lambda cell: distance(cell, group))
    worst = distance(farthest, group)
    print('ports %s: %d pins, %d registers at them, farthest %s at %.1f um (limit %.1f)'
          % (args.ports, len(group), len(registers), farthest, worst, args.limit))
    if worst > args.limit:
        faults += 1
        print('FAULT %s is %.1f um from the nearest %s pin' % (farthest, worst, args.ports))

    outputs = sorted((name for name in pins if name.startswith('scan_out[')), key=lambda name: int(name[9:-1]))
    if not outputs:
        sys.exit('port_distance: no scan_out pin')
    for name in outputs:
        last = driver_register(pins[name][0], cells, nets, by_cell)
        if last is None:
            sys.exit('port_distance: no register drives %s' % name)
        gap = distance(last, [name])
        print('%-12s last flop %s at %.1f um' % (name, last, gap))
        if gap > args.scan_limit:
            faults += 1
            print('FAULT the chain of %s ends %.1f um from its pin (limit %.1f)' % (name, gap, args.scan_limit))

    if faults:
        print('port_distance: FAIL, %d faults' % faults)
        sys.exit(1)
    print('port_distance: passes')


if __name__ == '__main__':
    main()
