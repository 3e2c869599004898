#!/usr/bin/env python3
"""Power of a sign-off run by unit and by cell class, from the power analysis's instance table."""

import argparse
import csv
import json
import math
import os
import re
import sys
from collections import defaultdict

COLUMNS = ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']
CLASSES = ['flops', 'clock', 'sram', 'other']
TITLES = {'flops': 'flip-flops', 'clock': 'clock gates and tree', 'sram': 'SRAMs', 'other': 'other logic'}
HEADINGS = {'flops': 'flops', 'clock': 'clock', 'sram': 'SRAMs', 'other': 'other'}

FLOP = re.compile(r'sg13g2_\w*df')
GATE = re.compile(r'sg13g2_s?lgcp_\d+$')
SRAM = re.compile(r'RM_IHPSG13')
FILL = re.compile(r'sg13g2_(fill|decap)_\d+$')
ANTENNA = re.compile(r'sg13g2_antenna')
REPEATER = re.compile(r'sg13g2_(buf|inv)_\d+$')
OUTPUT_PINS = {'X', 'Y', 'Z', 'Q', 'Q_N', 'GCLK', 'L_HI', 'L_LO'}
MACRO_OUTPUT = re.compile(r'A_DOUT\[')
GENERATE = re.compile(r'g_\w+\[(\d+)\]\.(u_\w+)\.')
PIN = re.compile(r'\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^(){}\s]*)\s*\)')
BIT = re.compile(r'\\\S+|[^\s,{}]+')
CONSTANT = re.compile(r"\d*'[bodh]", re.I)
TOLERANCE_MW = 1e-6


class InputError(Exception):
    pass


def read_report(path):
    try:
        handle = open(path, newline='')
    except OSError as error:
        raise InputError('%s: cannot be read (%s)' % (path, error.strerror))

    rows = []
    with handle:
        header = handle.readline().rstrip('\r\n').split('\t')
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            raise InputError('%s:1: column %s missing from the header' % (path, ', '.join(missing)))
        if header != COLUMNS:
            raise InputError('%s:1: header is %s, expected %s' % (path, ' '.join(header), ' '.join(COLUMNS)))

        for number, line in enumerate(handle, 2):
            fields = line.rstrip('\r\n').split('\t')
            if len(fields) != len(COLUMNS):
                raise InputError('%s:%d: %d fields, expected %d' % (path, number, len(fields), len(COLUMNS)))
            try:
                power = [float(field) for field in fields[2:]]
            except ValueError:
                raise InputError('%s:%d: power is not a number: %s' % (path, number, ' '.join(fields[2:])))
            if not all(math.isfinite(value) for value in power) or not fields[0] or not fields[1]:
                raise InputError('%s:%d: row does not parse: %s' % (path, number, line.strip()))

            # the analysis adds in single precision, so a row's parts can miss its total by about 1e-7 of its size
            parts = power[0] + power[1] + power[2]
            if abs(power[3] - parts) > 1e-6 * sum(abs(value) for value in power[:3]) + 1e-18:
                raise InputError('%s:%d: total_w %r of %s is not internal + switching + leakage (%r)'
                                 % (path, number, power[3], fields[0], parts))
            rows.append((fields[0], fields[1], power[3]))

    if not rows:
        raise InputError('%s: no instances' % path)
    return rows


def read_netlist(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise InputError('%s: cannot be read (%s)' % (path, error.strerror))

    instances = {}
    ports = set()
    for statement in text.split(';'):
        statement = statement.strip()
        keyword = statement.split(None, 1)[0] if statement else ''
        if keyword == 'output':
            declaration = re.match(r'output\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.*)$', statement, re.S)
            for port in re.split(r'\s*,\s*', declaration.group(3).strip()):
                port = unescape(port)
                if declaration.group(1) is None:
                    ports.add(port)
                    continue
                low, high = sorted((int(declaration.group(1)), int(declaration.group(2))))
                ports.update('%s[%d]' % (port, bit) for bit in range(low, high + 1))
            continue
        if keyword in ('', 'module', 'endmodule', 'input', 'inout', 'wire'):
            continue
        if keyword == 'assign':
            raise InputError('%s: assign statements are not followed: %s' % (path, statement[:120]))
        match = re.match(r'(\w+)\s+(\\\S+|[\w$]+)\s*\((.*)\)$', statement, re.S)
        if not match:
            raise InputError('%s: statement does not parse: %s' % (path, statement[:120]))

        # bus pins of the macros become one pin per bit (A_DIN[63] .. A_DIN[0])
        pins = {}
        for pin, connection in PIN.findall(match.group(3)):
            connection = connection.strip()
            if connection.startswith('{'):
                bits = BIT.findall(connection[1:-1])
                for index, net in enumerate(bits):
                    if not CONSTANT.match(net):
                        pins['%s[%d]' % (pin, len(bits) - 1 - index)] = unescape(net)
            elif connection and not CONSTANT.match(connection):
                pins[pin] = unescape(connection)
        instances[unescape(match.group(2))] = (match.group(1), pins)

    if not instances:
        raise InputError('%s: no instances' % path)
    return instances, ports


def unescape(name):
    return name[1:] if name.startswith('\\') else name


def is_output(cell, pin):
    if SRAM.match(cell):
        return bool(MACRO_OUTPUT.match(pin))
    return pin in OUTPUT_PINS


def clock_tree(instances):
    driver = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if is_output(cell, pin):
                driver[net] = name

    # walk back from every register, macro and gate clock pin through buffers and inverters
    tree = {name for name, (cell, pins) in instances.items() if GATE.match(cell)}
    pending = []
    for name, (cell, pins) in instances.items():
        clock_pin = 'A_CLK' if SRAM.match(cell) else 'CLK'
        if (FLOP.match(cell) or SRAM.match(cell) or GATE.match(cell)) and clock_pin in pins:
            pending.append(pins[clock_pin])
    while pending:
        name = driver.get(pending.pop())
        if name is None or name in tree:
            continue
        cell, pins = instances[name]
        if REPEATER.match(cell) and 'A' in pins:
            tree.add(name)
            pending.append(pins['A'])
    return tree


def reverse_order(successors, kind):
    remaining = {node: len(following) for node, following in successors.items()}
    predecessors = defaultdict(list)
    for node, following in successors.items():
        for other in following:
            predecessors[other].append(node)

    ready = [node for node, count in remaining.items() if count == 0]
    order = []
    while ready:
        node = ready.pop()
        order.append(node)
        for other in predecessors[node]:
            remaining[other] -= 1
            if remaining[other] == 0:
                ready.append(other)
    if len(order) != len(successors):
        stuck = sorted(node for node, count in remaining.items() if count)
        raise InputError('%s loop in the netlist, reached from %s (%d cells)' % (kind, stuck[0], len(stuck)))
    return order


def attribution(instances, ports, tree):
    loads = defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if not is_output(cell, pin):
                loads[net].append(name)

    def fanout(name):
        cell, pins = instances[name]
        return [net for pin, net in pins.items() if is_output(cell, pin)]

    # clock sinks behind every tree cell, counted per unit
    following = {name: {load for net in fanout(name) for load in loads[net] if load in tree} for name in tree}
    sinks = {}
    for name in reverse_order(following, 'clock'):
        count = defaultdict(int)
        for net in fanout(name):
            for load in loads[net]:
                cell, pins = instances[load]
                if load in tree:
                    for unit, number in sinks[load].items():
                        count[unit] += number
                elif (FLOP.match(cell) and pins.get('CLK') == net) or (SRAM.match(cell) and pins.get('A_CLK') == net):
                    count[unit_of(load, 'flops')] += 1
        sinks[name] = count

    # enable logic of a clock gate goes to the units behind the gate
    def reached_from(nets):
        units = set()
        logic = set()
        for net in nets:
            if net in ports:
                units.add('ports')
            for load in loads[net]:
                cell = instances[load][0]
                if FLOP.match(cell) or SRAM.match(cell):
                    units.add(unit_of(load, 'flops'))
                elif load in tree:
                    units.update(sinks[load])
                else:
                    logic.add(load)
        return units, logic

    # logic cells, outputs first
    terminals = {}
    following = {}
    for name, (cell, pins) in instances.items():
        if name not in tree and not FLOP.match(cell) and not SRAM.match(cell):
            terminals[name], following[name] = reached_from(fanout(name))
    reach = {}
    shared = {}
    for name in reverse_order(following, 'combinational'):
        units = frozenset(terminals[name].union(*(reach[load] for load in following[name])))
        reach[name] = shared.setdefault(units, units)

    # antenna diodes drive nothing and go with the net they sit on
    for name, (cell, pins) in instances.items():
        if ANTENNA.match(cell):
            units, logic = reached_from(pins.values())
            reach[name] = frozenset(units.union(*(reach[load] for load in logic if load != name)))
    return sinks, reach


def shares(instance, kind, sinks, reach):
    count = sinks.get(instance)
    if kind == 'clock' and count:
        total = sum(count.values())
        return [(unit, number / total) for unit, number in count.items()]
    if kind == 'other' and reach.get(instance):
        return [(unit, 1.0 / len(reach[instance])) for unit in reach[instance]]
    return [(unit_of(instance, kind), 1.0)]


def read_power(path):
    try:
        with open(path) as handle:
            figures = json.load(handle)['figures']
        power = float(figures['power_mw'])
    except OSError as error:
        raise InputError('%s: cannot be read (%s)' % (path, error.strerror))
    except (ValueError, KeyError, TypeError):
        raise InputError('%s: no figures.power_mw' % path)
    if not math.isfinite(power):
        raise InputError('%s: power_mw is %r' % (path, power))
    return power


def run_path(report, path, name):
    if path:
        return path
    return os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(report))), name)


def cell_class(cell, instance, tree):
    if FLOP.match(cell):
        return 'flops'
    if GATE.match(cell) or instance in tree:
        return 'clock'
    if SRAM.match(cell):
        return 'sram'
    return 'other'


def unit_of(instance, kind):
    lane = GENERATE.match(instance)
    if lane:
        return '%s[%s]' % (lane.group(2), lane.group(1))
    if '.' in instance:
        return instance.split('.', 1)[0]
    return 'clock tree' if kind == 'clock' else 'top'


def summarize(report, netlist, summary, attributed):
    rows = read_report(report)
    signoff = read_power(summary)
    instances, ports = read_netlist(netlist)
    tree = clock_tree(instances)

    # the netlist must be this layout's, or the clock tree would be wrong
    names = {instance for instance, cell, power in rows}
    absent = sorted(set(instances) - names)
    if absent:
        raise InputError('%s: cell %s of %s is not in the report (%d in all)'
                         % (report, absent[0], netlist, len(absent)))
    extra = sorted(instance for instance, cell, power in rows
                   if instance not in instances and not FILL.match(cell))
    if extra:
        raise InputError('%s: cell %s is not in %s (%d in all)' % (report, extra[0], netlist, len(extra)))

    # power in mW by unit and class, with the chip under 'total'
    sinks, reach = attribution(instances, ports, tree) if attributed else ({}, {})
    empty = dict.fromkeys(CLASSES + ['total'], 0.0)
    units = {'total': dict(empty)}
    for instance, cell, power in rows:
        kind = cell_class(cell, instance, tree)
        units['total'][kind] += power * 1e3
        units['total']['total'] += power * 1e3
        for unit, share in shares(instance, kind, sinks, reach):
            row = units.setdefault(unit, dict(empty))
            row[kind] += power * 1e3 * share
            row['total'] += power * 1e3 * share

    # every split must still add up to sign-off's figure
    chip = units['total']
    for kind in CLASSES:
        spread = math.fsum(row[kind] for unit, row in units.items() if unit != 'total')
        if abs(spread - chip[kind]) > TOLERANCE_MW:
            raise InputError('%s: %s add up to %.9f mW over the units and %.9f mW over the cells'
                             % (report, TITLES[kind], spread, chip[kind]))
    totals = [math.fsum(power for instance, cell, power in rows) * 1e3,
              math.fsum(chip[kind] for kind in CLASSES),
              math.fsum(row['total'] for unit, row in units.items() if unit != 'total')]
    for total in totals:
        if abs(total - signoff) > TOLERANCE_MW:
            raise InputError('%s: power adds up to %.9f mW, sign-off reports %.9f mW in %s'
                             % (report, total, signoff, summary))
    return units


def ordered(units, key='total'):
    return sorted((unit for unit in units if unit != 'total'), key=lambda unit: (-units[unit][key], unit))


def unit_heading(attributed):
    if attributed:
        return 'Power by unit (mW), clock tree and logic shared among the units they serve'
    return 'Power by unit (mW)'


def print_single(units, report, attributed):
    chip = units['total']
    print('Power by class, %s (mW)' % report)
    print()
    print('%-22s %10s %7s' % ('class', 'power', 'share'))
    for kind in CLASSES:
        print('%-22s %10.3f %6.1f%%' % (TITLES[kind], chip[kind], 100 * chip[kind] / chip['total']))
    print('%-22s %10.3f %6.1f%%' % ('total', chip['total'], 100.0))
    print()

    print(unit_heading(attributed))
    print()
    headings = ''.join('%9s' % HEADINGS[kind] for kind in CLASSES)
    print('%-20s%s%9s %7s' % ('unit', headings, 'total', 'share'))
    for unit in ordered(units) + ['total']:
        row = units[unit]
        print('%-20s' % unit + ''.join('%9.3f' % row[kind] for kind in CLASSES)
              + '%9.3f %6.1f%%' % (row['total'], 100 * row['total'] / chip['total']))


def print_comparison(before, after, before_path, after_path, attributed):
    print('Power by class (mW)')
    print('  before: %s' % before_path)
    print('  after:  %s' % after_path)
    print()
    print('%-22s %10s %10s %10s' % ('class', 'before', 'after', 'change'))
    for kind in CLASSES + ['total']:
        old = before['total'][kind]
        new = after['total'][kind]
        print('%-22s %10.3f %10.3f %+10.3f' % (TITLES.get(kind, kind), old, new, new - old))
    print()

    print('%s, difference by class' % unit_heading(attributed))
    print()
    print('%-20s %9s %9s %9s' % ('unit', 'before', 'after', 'change')
          + ''.join('%9s' % HEADINGS[kind] for kind in CLASSES))
    empty = dict.fromkeys(CLASSES + ['total'], 0.0)
    merged = {unit: after.get(unit, empty) for unit in set(before) | set(after)}
    for unit in ordered(merged) + ['total']:
        old = before.get(unit, empty)
        new = after.get(unit, empty)
        print('%-20s %9.3f %9.3f %+9.3f' % (unit, old['total'], new['total'], new['total'] - old['total'])
              + ''.join('%+9.3f' % (new[kind] - old[kind]) for kind in CLASSES))


def write_single(units, path):
    with open(path, 'w', newline='') as handle:
        writer = csv.writer(handle)
        writer.writerow(['unit'] + ['%s_mw' % kind for kind in CLASSES] + ['total_mw'])
        for unit in ordered(units) + ['total']:
            writer.writerow([unit] + ['%.6f' % units[unit][kind] for kind in CLASSES + ['total']])


def write_comparison(before, after, path):
    empty = dict.fromkeys(CLASSES + ['total'], 0.0)
    merged = {unit: after.get(unit, empty) for unit in set(before) | set(after)}
    with open(path, 'w', newline='') as handle:
        writer = csv.writer(handle)
        writer.writerow(['unit', 'class', 'before_mw', 'after_mw', 'difference_mw'])
        for unit in ordered(merged) + ['total']:
            for kind in CLASSES + ['total']:
                old = before.get(unit, empty)[kind]
                new = after.get(unit, empty)[kind]
                writer.writerow([unit, kind, '%.6f' % old, '%.6f' % new, '%.6f' % (new - old)])


def main():
    parser = argparse.ArgumentParser(
        description='Power of a sign-off run by unit and by class (flip-flops, clock gates and tree, '
                    'SRAMs, other logic), from power/instances.tsv.')
    parser.add_argument('report', nargs='?', help='power/instances.tsv of one run')
    parser.add_argument('--netlist', metavar='FILE',
                        help='gate netlist of the layout, in which the clock tree and logic are traced '
                             '(default: layout/final.v of the report\'s run folder)')
    parser.add_argument('--summary', metavar='FILE',
                        help='sign-off\'s report.json, whose power_mw the total must match '
                             '(default: report.json of the report\'s run folder)')
    parser.add_argument('--no-attribution', dest='attribution', action='store_false',
                        help='leave logic in "top" and tree buffers in "clock tree" instead of sharing them '
                             'among the units whose registers and macros they serve')
    parser.add_argument('--before', metavar='FILE', help='instances.tsv of the earlier run')
    parser.add_argument('--after', metavar='FILE', help='instances.tsv of the later run')
    parser.add_argument('--csv', metavar='FILE', help='write the tables as CSV')
    arguments = parser.parse_args()

    comparing = arguments.before or arguments.after
    if comparing and (not arguments.before or not arguments.after or arguments.report
                      or arguments.netlist or arguments.summary):
        parser.error('--before and --after go together, without a report, --netlist or --summary')
    if not comparing and not arguments.report:
        parser.error('a report, or --before and --after, is required')

    try:
        if comparing:
            before, after = [summarize(report, run_path(report, None, 'layout/final.v'),
                                       run_path(report, None, 'report.json'), arguments.attribution)
                             for report in (arguments.before, arguments.after)]
            print_comparison(before, after, arguments.before, arguments.after, arguments.attribution)
            if arguments.csv:
                write_comparison(before, after, arguments.csv)
        else:
            units = summarize(arguments.report, run_path(arguments.report, arguments.netlist, 'layout/final.v'),
                              run_path(arguments.report, arguments.summary, 'report.json'), arguments.attribution)
            print_single(units, arguments.report, arguments.attribution)
            if arguments.csv:
                write_single(units, arguments.csv)
    except (InputError, OSError) as error:
        print('power_by_unit: error: %s' % error, file=sys.stderr)
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
