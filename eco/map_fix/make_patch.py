#!/usr/bin/env python3
"""Writes the netlist patch of release 2.1 from the synthesis of its RTL.

The fan-in cones of the changed registers are copied from the new synthesis, down to register outputs,
ports and macro outputs, which the layout already has under the same names. The patch creates the
copies, creates the new flip-flops as their scan twins, and moves the D pins of changed registers that
the layout already has onto the copied cones. The old cones are swept by the ECO script.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'min_edges'))
from netlist import Netlist, pin_directions  # noqa: E402

SCAN_TWINS = {'sg13g2_dfrbpq_1': 'sg13g2_sdfrbpq_1', 'sg13g2_dfrbpq_2': 'sg13g2_sdfrbpq_2',
              'sg13g2_dfrbp_1': 'sg13g2_sdfrbp_1', 'sg13g2_dfrbp_2': 'sg13g2_sdfrbp_2'}
PREFIX = 'map_fix'


def registers(netlist):
    return {name.split('$')[0]: name for name in netlist.instances if netlist.is_register(name)}


def tcl_name(name):
    return '{%s}' % name


def db_name(name):
    # the database keeps bus brackets escaped in flattened names, as the layout's own flops have them
    return name.replace('[', '\\[').replace(']', '\\]')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('synthesis', help='synthesis of the patched RTL')
    parser.add_argument('--before', required=True, help='synthesis of the RTL before the patch')
    parser.add_argument('--layout', required=True, help='netlist of the layout that the patch goes into')
    parser.add_argument('--lib', action='append', required=True)
    parser.add_argument('--register', action='append', required=True,
                        help='RTL name of a register whose next state the patch changes')
    parser.add_argument('--tcl', required=True)
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    directions = pin_directions(args.lib)
    new = Netlist(args.synthesis, directions)
    old = Netlist(args.before, directions)
    layout = Netlist(args.layout, directions)
    new_registers = registers(new)
    old_registers = registers(old)
    layout_registers = registers(layout)
    report = []

    # the register sets side by side
    added = sorted(set(new_registers) - set(old_registers))
    removed = sorted(set(old_registers) - set(new_registers))
    report.append('registers: %d before, %d after' % (len(old_registers), len(new_registers)))
    report.append('added: %s' % (', '.join(added) or 'none'))
    report.append('removed: %s' % (', '.join(removed) or 'none'))
    if removed:
        sys.exit('make_patch: the patch removes registers, which this ECO does not handle: %s' % removed)
    changed = list(args.register)
    missing = [name for name in added if name not in changed]
    if missing:
        sys.exit('make_patch: new registers not named as changed: %s' % missing)
    for name in changed:
        if name not in new_registers:
            sys.exit('make_patch: no register %s in %s' % (name, args.synthesis))
        if name not in added and name not in layout_registers:
            sys.exit('make_patch: register %s is not in the layout' % name)
    new_flops = [name for name in changed if name not in layout_registers]
    report.append('changed: %s' % ', '.join(changed))

    # cones, from each changed register's D pin back to registers, ports and macros
    cone = []
    seen = set()
    leaves = {}
    pending = []
    for name in changed:
        pending.append(new.pin(new_registers[name], 'D'))
    while pending:
        net = pending.pop()
        if net in seen or net is None:
            continue
        seen.add(net)
        driver = new.driver.get(net)
        if driver is None:
            sys.exit('make_patch: net %s of the cone has no driver' % net)
        source, pin = driver
        if source == 'port':
            leaves[net] = ('port', source if source != 'port' else pin)
            continue
        cell = new.cell(source)
        if new.is_register(source):
            leaves[net] = ('register', source.split('$')[0], pin)
            continue
        if cell.startswith('RM_IHPSG13'):
            leaves[net] = ('macro', source, pin)
            continue
        cone.append(source)
        for input_net in new.inputs(source).values():
            pending.append(input_net)
    cone = [name for name in new.order if name in set(cone)]
    report.append('cone cells: %d' % len(cone))
    for net, leaf in sorted(leaves.items()):
        report.append('leaf %s: %s' % (net, ' '.join(leaf[1:])))

    # every leaf must exist in the layout
    for net, leaf in leaves.items():
        if leaf[0] == 'register' and leaf[1] not in layout_registers and leaf[1] not in new_flops:
            sys.exit('make_patch: leaf register %s is not in the layout' % leaf[1])
        if leaf[0] == 'port' and leaf[1] not in layout.ports:
            sys.exit('make_patch: leaf port %s is not in the layout' % leaf[1])
        if leaf[0] == 'macro' and leaf[1] not in layout.instances:
            sys.exit('make_patch: leaf macro %s is not in the layout' % leaf[1])

    # the new registers share the reset of a changed register that the layout has
    kept = [name for name in changed if name in layout_registers]
    if new_flops and not kept:
        sys.exit('make_patch: no changed register in the layout to take the reset from')
    reset_net = new.pin(new_registers[kept[0]], 'RESET_B') if kept else None
    for name in new_flops:
        if new.pin(new_registers[name], 'RESET_B') != reset_net:
            sys.exit('make_patch: %s has another reset than %s' % (name, kept[0]))
        if new.pin(new_registers[name], 'CLK') != new.pin(new_registers[kept[0]], 'CLK'):
            sys.exit('make_patch: %s has another clock than %s' % (name, kept[0]))

    lines = ['# generated by eco/map_fix/make_patch.py from the synthesis of the patched RTL',
             'set block [ord::get_db_block]',
             'set db [ord::get_db]',
             'set patch_cells {}',
             'set patch_flops {}',
             'set patch_moved_pins {}']
    net_names = {}

    def net_ref(net):
        leaf = leaves.get(net)
        if leaf is None:
            if net not in net_names:
                net_names[net] = '%s_net_%d' % (PREFIX, len(net_names))
                lines.append('odb::dbNet_create $block %s' % tcl_name(net_names[net]))
            return '[$block findNet %s]' % tcl_name(net_names[net])
        if leaf[0] == 'port':
            return '[map_fix_port_net %s]' % tcl_name(leaf[1])
        if leaf[0] == 'register':
            register = leaf[1]
            if register in new_flops:
                return '[$block findNet %s]' % tcl_name('%s_q_%d' % (PREFIX, new_flops.index(register)))
            return '[[[$block findInst %s] findITerm %s] getNet]' % (tcl_name(layout_registers[register]), leaf[2])
        return '[[[$block findInst %s] findITerm %s] getNet]' % (tcl_name(leaf[1]), leaf[2])

    # nets and register outputs first, so that every reference exists
    for index, name in enumerate(new_flops):
        lines.append('odb::dbNet_create $block %s' % tcl_name('%s_q_%d' % (PREFIX, index)))
    for index, name in enumerate(cone):
        cell = new.cell(name)
        inst = '%s_%d' % (PREFIX, index)
        lines.append('set inst [odb::dbInst_create $block [$db findMaster %s] %s]' % (cell, tcl_name(inst)))
        lines.append('lappend patch_cells $inst')
        for pin, net in sorted(new.instances[name][1].items()):
            if net is None:
                continue
            lines.append('[$inst findITerm %s] connect %s' % (pin, net_ref(net)))
    for index, name in enumerate(new_flops):
        synthesized = new_registers[name]
        cell = new.cell(synthesized)
        if cell not in SCAN_TWINS:
            sys.exit('make_patch: %s is a %s, which has no scan twin' % (name, cell))
        lines.append('set inst [odb::dbInst_create $block [$db findMaster %s] %s]'
                     % (SCAN_TWINS[cell], tcl_name(db_name(synthesized))))
        lines.append('lappend patch_cells $inst')
        lines.append('lappend patch_flops $inst')
        lines.append('[$inst findITerm D] connect %s' % net_ref(new.pin(synthesized, 'D')))
        lines.append('[$inst findITerm Q] connect [$block findNet %s]' % tcl_name('%s_q_%d' % (PREFIX, index)))
        lines.append('[$inst findITerm RESET_B] connect [[[$block findInst %s] findITerm RESET_B] getNet]'
                     % tcl_name(layout_registers[kept[0]]))
    for name in kept:
        lines.append('set iterm [[$block findInst %s] findITerm D]' % tcl_name(layout_registers[name]))
        lines.append('lappend patch_moved_pins [list $iterm [$iterm getNet]]')
        lines.append('$iterm disconnect')
        lines.append('$iterm connect %s' % net_ref(new.pin(new_registers[name], 'D')))

    with open(args.tcl, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    report.append('new flip-flops: %d, scan twins of their synthesized cells' % len(new_flops))
    report.append('D pins moved onto new cones: %d' % len(kept))
    with open(args.report, 'w') as handle:
        handle.write('\n'.join(report) + '\n')
    print('\n'.join(report))


if __name__ == '__main__':
    main()
