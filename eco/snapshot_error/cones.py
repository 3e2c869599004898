#!/usr/bin/env python3
"""Registers and outputs whose next state differs between two syntheses of the block."""

import argparse
import os
import random
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'min_edges'))
from netlist import Netlist, pin_directions  # noqa: E402

VECTORS = 4096
EXHAUSTIVE_INPUTS = 18
GATE_PATTERN = re.compile(r'sg13g2_slgcp')


def cell_functions(liberty_files):
    """{cell: {output pin: Python expression over its input pins}} from Liberty's function strings."""
    functions = defaultdict(dict)
    for path in liberty_files:
        cell = pin = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    text = match.group(1)
                    text = re.sub(r'\)\s*\(', ') & (', text)
                    text = re.sub(r'(\w)\s+(?=[\w(!])', r'\1 & ', text)
                    text = text.replace('+', '|').replace('*', '&').replace('!', '~')
                    functions[cell][pin] = compile(text, '%s.%s' % (cell, pin), 'eval')
    return functions


class Simulator:
    """Bit-parallel evaluation of a netlist's logic between registers, ports and gate latches."""

    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = functions
        self.registers = {}
        self.shapes = {}
        self.gates = set()
        for name in netlist.instances:
            cell = netlist.cell(name)
            if GATE_PATTERN.match(cell):
                self.gates.add(name)
            elif netlist.is_register(name):
                self.registers[name.split('$')[0]] = name

    def value(self, net, sources, memo):
        if net in memo:
            return memo[net]
        if net is None or net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return -1
        driver = self.netlist.driver.get(net)
        if driver is None:
            raise KeyError('net %s has no driver' % net)
        instance, pin = driver
        if instance == 'port':
            result = sources.setdefault(('port', net), random.getrandbits(VECTORS))
        elif instance in self.gates or self.netlist.is_register(instance) or pin not in self.functions.get(
                self.netlist.cell(instance), {}):
            key = (instance.split('$')[0], pin)
            result = sources.setdefault(('register', key), random.getrandbits(VECTORS))
        else:
            inputs = {name: self.value(source, sources, memo) for name, source in self.netlist.inputs(instance).items()}
            result = eval(self.functions[self.netlist.cell(instance)][pin], {}, inputs)
        memo[net] = result
        return result

    def shape(self, net):
        """A hash of the logic behind a net down to registers and ports, blind to instance names."""
        if net in self.shapes:
            return self.shapes[net]
        driver = self.netlist.driver.get(net) if net else None
        if driver is None:
            result = hash(('constant', net))
        elif driver[0] == 'port':
            result = hash(('port', net))
        elif driver[0] in self.gates or self.netlist.is_register(driver[0]) or driver[1] not in self.functions.get(
                self.netlist.cell(driver[0]), {}):
            result = hash(('register', driver[0].split('$')[0], driver[1]))
        else:
            instance, pin = driver
            result = hash((self.netlist.cell(instance), pin,
                           tuple(sorted((name, self.shape(source)) for name, source in self.netlist.inputs(instance).items()))))
        self.shapes[net] = result
        return result

    def signature(self, register):
        name = self.registers[register]
        gate = self.clock_gate(register)
        enable = (self.shape(self.netlist.pin(gate, 'GATE')), self.shape(self.netlist.pin(gate, 'SCE'))) if gate else None
        return self.shape(self.netlist.pin(name, 'D')), enable

    def clock_gate(self, register):
        driver = self.netlist.driver.get(self.netlist.pin(self.registers[register], 'CLK'))
        return driver[0] if driver and driver[0] in self.gates else None

    def next_state(self, register, sources, width):
        """The register's data, and the enable of the gate that clocks it (all ones when ungated)."""
        memo = {}
        data = self.value(self.netlist.pin(self.registers[register], 'D'), sources, memo)
        enable = -1
        gate = self.clock_gate(register)
        if gate:
            enable = self.value(self.netlist.pin(gate, 'GATE'), sources, memo) | \
                self.value(self.netlist.pin(gate, 'SCE'), sources, memo)
        mask = (1 << width) - 1
        return data & mask, enable & mask

    def support(self, register):
        """Register outputs and ports that the next state reads."""
        found = set()
        nets = [self.netlist.pin(self.registers[register], 'D')]
        gate = self.clock_gate(register)
        if gate:
            nets += [self.netlist.pin(gate, 'GATE'), self.netlist.pin(gate, 'SCE')]
        seen = set()
        while nets:
            net = nets.pop()
            if net in seen or net is None or net.startswith("1'"):
                continue
            seen.add(net)
            instance, pin = self.netlist.driver[net]
            if instance == 'port':
                found.add(('port', net))
            elif instance in self.gates or self.netlist.is_register(instance) or pin not in self.functions.get(
                    self.netlist.cell(instance), {}):
                found.add(('register', (instance.split('$')[0], pin)))
            else:
                nets.extend(self.netlist.inputs(instance).values())
        return found

    def cone(self, net, seen=None):
        """Cells between the net and the registers or ports that feed it."""
        seen = set() if seen is None else seen
        driver = self.netlist.driver.get(net)
        if driver is None or driver[0] == 'port':
            return seen
        instance = driver[0]
        if instance in seen or instance in self.gates or self.netlist.is_register(instance):
            return seen
        seen.add(instance)
        for source in self.netlist.inputs(instance).values():
            self.cone(source, seen)
        return seen


def main():
    sys.setrecursionlimit(100000)
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('before')
    parser.add_argument('after')
    parser.add_argument('--lib', action='append', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--seed', type=int, default=1)
    arguments = parser.parse_args()
    random.seed(arguments.seed)

    directions = pin_directions(arguments.lib)
    functions = cell_functions(arguments.lib)
    before = Simulator(Netlist(arguments.before, directions), functions)
    after = Simulator(Netlist(arguments.after, directions), functions)

    lines = []
    only_before = sorted(set(before.registers) - set(after.registers))
    only_after = sorted(set(after.registers) - set(before.registers))
    common = sorted(set(before.registers) & set(after.registers))
    lines.append('registers: %d before, %d after, %d in both' % (len(before.registers), len(after.registers), len(common)))
    for name in only_before:
        lines.append('only before: %s' % name)
    for name in only_after:
        lines.append('only after: %s' % name)

    # Small cones are compared over every input value, larger ones on the same random values in both
    # netlists, which can miss a change behind a wide decode.
    sources = {}
    changed = []
    exhaustive = 0
    same_shape = 0
    for register in common:
        if before.signature(register) == after.signature(register):
            same_shape += 1
            continue
        support = sorted(before.support(register) | after.support(register))
        if len(support) <= EXHAUSTIVE_INPUTS:
            width = 1 << len(support)
            patterns = {}
            for index, key in enumerate(support):
                block = (1 << (1 << index)) - 1
                pattern = 0
                for start in range(1 << index, width, 2 << index):
                    pattern |= block << start
                patterns[key] = pattern
            old = before.next_state(register, dict(patterns), width)
            new = after.next_state(register, dict(patterns), width)
            exhaustive += 1
            method = 'all %d input values' % width
        else:
            width = VECTORS
            old = before.next_state(register, sources, width)
            new = after.next_state(register, sources, width)
            method = '%d random values' % width
        if old != new:
            parts = [kind for kind, a, b in zip(('data', 'enable'), old, new) if a != b]
            differing = bin((old[0] ^ new[0]) | (old[1] ^ new[1])).count('1')
            changed.append(register)
            lines.append('changed: %s (%s; %d of %s differ; inputs %s)' % (
                register, ' and '.join(parts), differing, method,
                ', '.join(key[1] if key[0] == 'port' else key[1][0] for key in support)))
    lines.append('equal in structure: %d registers; compared over every input value: %d; on random values: %d' % (
        same_shape, exhaustive, len(common) - same_shape - exhaustive))
    ports = sorted(port for port, direction in before.netlist.ports.items() if direction == 'output')
    for port in ports:
        if port not in after.netlist.ports:
            lines.append('output %s only before' % port)
            continue
        mask = (1 << VECTORS) - 1
        if before.value(port, sources, {}) & mask != after.value(port, sources, {}) & mask:
            changed.append(port)
            lines.append('changed output: %s' % port)

    for register in changed:
        if register not in after.registers:
            continue
        name = after.registers[register]
        cells = after.cone(after.netlist.pin(name, 'D'))
        leaves = set()
        for cell in cells:
            for source in after.netlist.inputs(cell).values():
                driver = after.netlist.driver.get(source)
                if driver and (driver[0] == 'port' or driver[0] not in cells):
                    leaves.add(driver[0].split('$')[0] if driver[0] != 'port' else source)
        lines.append('cone of %s in the patched synthesis: %d cells (%s)' % (
            register, len(cells), ', '.join(sorted('%s %s' % (after.netlist.cell(c), c) for c in cells))))
        lines.append('  leaves: %s' % ', '.join(sorted(leaves)))
    lines.append('changed registers and outputs: %d' % len(changed))

    with open(arguments.report, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    print('\n'.join(lines))
    if not changed:
        sys.exit('cones: no register or output changed between the two netlists')


if __name__ == '__main__':
    main()
