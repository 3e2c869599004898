#!/usr/bin/env python3
"""The registers that keep the ungated clock tree in release 2.2, found in a flat netlist.

Kept sets ("Hekla-ERC specification", section "Release 2.2: power recovery on the 140 MHz grade"):
  sram    registers whose output reaches an SRAM input pin through logic alone (the grade's binding hold)
  port    registers that the pixel and map stream inputs reach through logic alone, and registers that
          reach pix_ready or map_ready through logic alone (the port budgets and port skew)
  result  res_ready's registers: u_result_port.res_data, res_valid and tail_valid
  sync    every synchroniser and reset synchroniser stage (the instances of hekla_sync)

--except FILE writes these registers' RTL names, one a line, for synthesis's gating exceptions.
--check fails when a register of a kept set is clocked through a clock gate that synthesis inferred
(any gate but the RTL's four), or when the netlist has no inferred gate at all; clock buffers and
inverters between gate and register are followed. A line that cannot be read fails the run.
"""

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'eco', 'min_edges'))
from netlist import Netlist, pin_directions  # noqa: E402

GATE_CELL = re.compile(r'sg13g2_(s)?lgcp_\d+$')
RTL_GATES = re.compile(r'^(u_solver\.u_clock_gate|g_lane\[\d\]\.u_fitter_lane\.u_gate)\.u_gate$')
PASS_CELL = re.compile(r'sg13g2_(buf|inv|dlygate)\w*$')
SYNC = re.compile(r'(^|\.)u_(\w+_sync|release)\.')
RESULT = re.compile(r'^u_result_port\.(res_data\[\d+\]|res_valid|tail_valid)$')
PORT_INPUTS = re.compile(r'^(pix_|map_)')
PORT_OUTPUTS = ('pix_ready', 'map_ready')
CLOCK_PINS = {'CLK', 'A_CLK', 'B_CLK'}


def rtl_name(instance):
    return instance.split('$')[0]


def is_macro(net, name):
    return net.cell(name).startswith('RM_IHPSG13')


def registers(net):
    return [name for name in net.instances if net.is_register(name)]


def fan_in_registers(net, pins):
    """Registers that reach the given (instance, pin) loads or port names through logic alone."""
    found = set()
    seen = set()
    stack = list(pins)
    while stack:
        net_name = stack.pop()
        if net_name is None or net_name in seen:
            continue
        seen.add(net_name)
        driver = net.driver.get(net_name)
        if driver is None or driver[0] == 'port':
            continue
        name, _ = driver
        if net.is_register(name):
            found.add(name)
        elif not is_macro(net, name) and not GATE_CELL.match(net.cell(name)):
            stack.extend(n for p, n in net.inputs(name).items() if p not in CLOCK_PINS)
    return found


def fan_out_registers(net, nets):
    found = set()
    seen = set()
    stack = list(nets)
    while stack:
        net_name = stack.pop()
        if net_name in seen:
            continue
        seen.add(net_name)
        for name, pin in net.loads.get(net_name, []):
            if name == 'port' or pin in CLOCK_PINS:
                continue
            if net.is_register(name):
                if pin not in ('RESET_B', 'SCE', 'SCD'):
                    found.add(name)
            elif not is_macro(net, name) and not GATE_CELL.match(net.cell(name)):
                stack.extend(n for n in net.outputs(name).values() if n is not None)
    return found


def kept_sets(net):
    flops = registers(net)
    sram_inputs = []
    for name, (cell, pins) in net.instances.items():
        if cell.startswith('RM_IHPSG13'):
            sram_inputs += [n for p, n in net.inputs(name).items() if p not in CLOCK_PINS]
    ports = [p for p, d in net.ports.items() if d == 'input' and PORT_INPUTS.match(p)]
    if not ports:
        sys.exit('gating_sets: no pix_ or map_ input port in the netlist')
    outputs = [p for p in PORT_OUTPUTS if p in net.ports]
    if len(outputs) != len(PORT_OUTPUTS):
        sys.exit('gating_sets: pix_ready or map_ready is missing from the netlist')
    sets = collections.OrderedDict()
    sets['sram'] = fan_in_registers(net, sram_inputs)
    sets['port'] = fan_out_registers(net, ports) | fan_in_registers(net, outputs)
    sets['result'] = {f for f in flops if RESULT.match(rtl_name(f))}
    sets['sync'] = {f for f in flops if SYNC.search(rtl_name(f))}
    if not sets['sram'] or len(sets['result']) != 66 or not sets['sync']:
        sys.exit('gating_sets: kept sets incomplete: %s' % {k: len(v) for k, v in sets.items()})
    return sets


def clock_source(net, name):
    """The gate instance that clocks a register, or None where its clock comes from a port."""
    net_name = net.pin(name, 'CLK')
    for _ in range(64):
        driver = net.driver.get(net_name)
        if driver is None:
            raise ValueError('clock pin of %s has no driver' % name)
        if driver[0] == 'port':
            return None
        cell = net.cell(driver[0])
        if GATE_CELL.match(cell):
            return driver[0]
        if cell.startswith('sg13g2_tie'):
            return None
        if not PASS_CELL.match(cell):
            raise ValueError('clock of %s passes %s (%s)' % (name, driver[0], cell))
        inputs = list(net.inputs(driver[0]).values())
        if len(inputs) != 1:
            raise ValueError('clock buffer %s has %d inputs' % (driver[0], len(inputs)))
        net_name = inputs[0]
    raise ValueError('clock of %s passes more than 64 buffers' % name)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument('netlist')
    parser.add_argument('--lib', action='append', required=True)
    parser.add_argument('--except', dest='except_file')
    parser.add_argument('--check', action='store_true')
    parser.add_argument('--report')
    parser.add_argument('--gate-list', help='write every inferred gate with the registers behind it as CSV')
    args = parser.parse_args()

    net = Netlist(args.netlist, pin_directions(args.lib))
    sets = kept_sets(net)
    lines = ['kept set %-7s %5d registers' % (k, len(v)) for k, v in sets.items()]
    kept = set().union(*sets.values())
    lines.append('kept in all    %5d registers' % len(kept))

    status = 0
    if args.except_file:
        with open(args.except_file, 'w') as out:
            out.write('# generated by scripts/gating_sets.py from %s: registers kept on the ungated tree\n'
                      % os.path.basename(args.netlist))
            for name in sorted(rtl_name(f) for f in kept):
                out.write(name + '\n')
    if args.check:
        gated = collections.defaultdict(list)
        for flop in registers(net):
            gate = clock_source(net, flop)
            if gate is not None and not RTL_GATES.match(gate):
                gated[gate].append(flop)
        inferred = [g for g in net.instances if GATE_CELL.match(net.cell(g)) and not RTL_GATES.match(g)]
        lines.append('inferred gates %5d, gated registers %d' % (len(inferred), sum(map(len, gated.values()))))
        if not inferred:
            lines.append('FAIL: no inferred clock gate in the netlist')
            status = 1
        unused = [g for g in inferred if g not in gated]
        if unused:
            lines.append('FAIL: %d inferred gates clock no register, first %s' % (len(unused), unused[0]))
            status = 1
        for set_name, members in sets.items():
            wrong = sorted(rtl_name(f) for f in members if clock_source(net, f) in gated)
            if wrong:
                lines.append('FAIL: %d registers of kept set %s behind an inferred gate, first %s'
                             % (len(wrong), set_name, ', '.join(wrong[:3])))
                status = 1
        if not status:
            lines.append('PASS: no register of a kept set is behind an inferred gate')
        if args.gate_list:
            with open(args.gate_list, 'w') as out:
                out.write('gate,unit,registers,first_register\n')
                for gate in sorted(gated, key=lambda g: (rtl_name(gated[g][0]), g)):
                    first = sorted(rtl_name(f) for f in gated[gate])[0]
                    unit = first.split('.')[0]
                    out.write('%s,%s,%d,%s\n' % (gate, unit, len(gated[gate]), first))
    text = '\n'.join(lines) + '\n'
    sys.stdout.write(text)
    if args.report:
        with open(args.report, 'w') as out:
            out.write(text)
    return status


if __name__ == '__main__':
    sys.exit(main())
