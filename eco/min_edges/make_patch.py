#!/usr/bin/env python3
"""Netlist patch of release 1.1 (MIN_EDGES) on the release 1.0 layout's netlist.

Each new register copies a register of release 1.0 that has the same enable and reset: the cells of
its next-state cone that depend on that register's own bit are copied, with the bit's sources
replaced by the new ones, and the rest of the cone (the enables) is shared. The APB decode, the read
mux, the configuration handshake and the solver's step control are patched by hand below, with gates
added beside the existing ones.
"""

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist, pin_directions  # noqa: E402

WIDTH = 11
GATE_WIDTH = 9


class Patch:
    def __init__(self, netlist):
        self.netlist = netlist
        self.cells = collections.OrderedDict()     # name: (master, {pin: net})
        self.nets = []
        self.moves = []                             # (instance, pin, old net, new net)
        self.groups = collections.OrderedDict()     # group: [new instance names]
        self.registers = collections.OrderedDict()  # new flip-flop: (template, group)
        self.count = 0

    def net(self, hint='n'):
        self.count += 1
        name = 'min_edges_%s_%d' % (hint, self.count)
        self.nets.append(name)
        return name

    def cell(self, group, master, pins, name=None, output=None):
        if name is None:
            self.count += 1
            name = 'min_edges_eco_%d' % self.count
        directions = self.netlist.directions[master]
        outputs = [pin for pin, direction in directions.items() if direction == 'output']
        connections = dict(pins)
        for pin in outputs:
            if pin not in connections:
                connections[pin] = output if output is not None else self.net()
        self.cells[name] = (master, connections)
        self.groups.setdefault(group, []).append(name)
        return name, connections

    def gate(self, group, master, **pins):
        """A new gate; returns its output net."""
        name, connections = self.cell(group, master, pins)
        directions = self.netlist.directions[master]
        outputs = [pin for pin in connections if directions.get(pin) == 'output']
        return connections[outputs[0]]

    def move(self, instance, pin, net):
        old = self.netlist.pin(instance, pin)
        self.moves.append((instance, pin, old, net))

    # copies of a register

    def cone(self, net, limit=4000):
        """Combinational cells in the fan-in of a net, up to registers, ports, macros and ties."""
        found = set()
        stack = [net]
        while stack:
            current = stack.pop()
            source = self.netlist.driver.get(current)
            if source is None or source[0] == 'port':
                continue
            instance = source[0]
            if instance in found or self.stops(instance):
                continue
            found.add(instance)
            if len(found) > limit:
                raise RuntimeError('cone of %s has over %d cells' % (net, limit))
            stack.extend(self.netlist.inputs(instance).values())
        return found

    def stops(self, instance):
        master = self.netlist.cell(instance)
        return (self.netlist.is_register(instance) or master.startswith('RM_') or 'tie' in master
                or 'lgcp' in master)

    def copy_register(self, group, template, name, sources, q_net=None):
        """A copy of flip-flop template called name, whose next state takes the nets of sources
        (template's net: new net) in place of the template's own. Returns the new Q net."""
        netlist = self.netlist
        template_q = netlist.pin(template, 'Q')
        if q_net is None:
            q_net = self.net('q')
        replaced = dict(sources)
        replaced[template_q] = q_net
        d_net = netlist.pin(template, 'D')
        cone = self.cone(d_net)

        # cells of the cone that depend on a replaced net, in the order of their dependence
        depends = {}

        def dependent(net):
            if net in replaced:
                return True
            source = netlist.driver.get(net)
            if source is None or source[0] == 'port' or source[0] not in cone:
                return False
            instance = source[0]
            if instance not in depends:
                depends[instance] = None
                # every input is visited, so that each dependent cell of the cone is known
                depends[instance] = any([dependent(n) for n in netlist.inputs(instance).values()])
            return bool(depends[instance])

        sys.setrecursionlimit(100000)
        if not dependent(d_net) and d_net not in replaced:
            raise RuntimeError('next state of %s does not depend on its own sources' % template)
        copies = {}

        def copied(net):
            if net in replaced:
                return replaced[net]
            if net in copies:
                return copies[net]
            source = netlist.driver.get(net)
            if source is None or source[0] == 'port' or not depends.get(source[0]):
                return net
            instance = source[0]
            pins = {pin: copied(n) for pin, n in netlist.inputs(instance).items()}
            outputs = netlist.outputs(instance)
            new_outputs = {pin: self.net() for pin in outputs}
            self.cell(group, netlist.cell(instance), dict(pins, **new_outputs))
            for pin, n in outputs.items():
                copies[n] = new_outputs[pin]
            return copies[net]

        new_d = copied(d_net)
        pins = {pin: net for pin, net in netlist.instances[template][1].items()}
        pins['D'] = new_d
        pins['Q'] = q_net
        self.cell(group, netlist.cell(template), pins, name=name)
        self.registers[name] = (template, group)
        return q_net


def bit_name(base, index):
    return '%s[%d]' % (base, index)


def family(netlist, base, words, width):
    """Q nets of the flip-flops of a register, by flat bit index."""
    nets = {}
    for bit in range(words * width):
        flop = netlist.register(bit_name(base, bit))
        nets[bit] = netlist.pin(flop, 'Q')
    return nets


def new_name(template, base, index=None):
    suffix = template[template.index('$'):]
    return (bit_name(base, index) if index is not None else base) + suffix


def buffered(netlist, port):
    """The output of the input buffer of a port."""
    loads = netlist.loads.get(port, [])
    if len(loads) != 1 or not netlist.cell(loads[0][0]).startswith('sg13g2_buf'):
        raise RuntimeError('port %s has no single input buffer' % port)
    return netlist.outputs(loads[0][0])['X']


def build(netlist):
    patch = Patch(netlist)
    register = netlist.register

    # gate's path, release 1.0 registers of each copy: (module base, words)
    path = collections.OrderedDict([
        ('u_config_cdc.cfg_gate', 1),
        ('u_pixel_input.current_gate', 1),
        ('u_pixel_input.end_gate', 1),
        ('u_edge_writer.stored_gate', 2),
        ('u_edge_writer.pass_gate', 1),
        ('u_sequencer.el_gate', 2),
        ('u_matcher.queue_gate', 2),
        ('u_matcher.pass_gate', 1),
        ('u_matcher.stage_gate', 3),
        ('u_matcher.cand_gate', 1),
        ('u_matcher.side_gate', 1),
        ('u_matcher.dist_gate', 1),
    ])
    old = {base: family(netlist, base, words, GATE_WIDTH) for base, words in path.items()}
    old['u_apb_regs.gate'] = family(netlist, 'u_apb_regs.gate', 1, GATE_WIDTH)
    held = family(netlist, 'u_config_cdc.image_held', 1, 18)
    old['u_config_cdc.image_held'] = {bit: held[bit] for bit in range(GATE_WIDTH)}
    new = {base: {} for base in old}

    def sources(template_bit, bit):
        """Template nets of the gate's bit and the copies' nets of the new bit."""
        mapping = {}
        for base, words in list(path.items()) + [('u_apb_regs.gate', 1), ('u_config_cdc.image_held', 1)]:
            for word in range(words):
                key = word * WIDTH + bit
                if key in new[base]:
                    mapping[old[base][word * GATE_WIDTH + template_bit]] = new[base][key]
        return mapping

    # APB decode of 0x014 from the port buffers
    group = 'apb decode and read mux'
    address = {bit: buffered(netlist, bit_name('apb_paddr', bit)) for bit in range(2, 12)}
    psel = buffered(netlist, 'apb_psel')
    penable = buffered(netlist, 'apb_penable')
    pwrite = buffered(netlist, 'apb_pwrite')
    upper = patch.gate(group, 'sg13g2_nor3_1', A=address[7], B=address[8], C=address[9])
    top = patch.gate(group, 'sg13g2_nor2_1', A=address[10], B=address[11])
    middle = patch.gate(group, 'sg13g2_nor3_1', A=address[6], B=address[5], C=address[3])
    low = patch.gate(group, 'sg13g2_and2_1', A=address[4], B=address[2])
    word5 = patch.gate(group, 'sg13g2_and4_1', A=upper, B=top, C=middle, D=low)
    write5 = patch.gate(group, 'sg13g2_and4_1', A=psel, B=penable, C=pwrite, D=word5)
    select = patch.gate(group, 'sg13g2_nand2_1', A=psel, B=word5)
    read5 = patch.gate(group, 'sg13g2_nor2_1', A=select, B=pwrite)

    # MIN_EDGES, bits 10:0 of the write data; bits 9 and 10 get input buffers like the others
    group = 'apb register'
    data = {}
    for bit in range(WIDTH):
        port = bit_name('apb_pwdata', bit)
        if netlist.loads.get(port):
            data[bit] = buffered(netlist, port)
        else:
            data[bit] = patch.gate(group, 'sg13g2_buf_2', A=port)
    gate0 = register('u_apb_regs.gate[0]')
    gate7 = register('u_apb_regs.gate[7]')
    minimum = {}
    for bit in range(WIDTH):
        # bit 0 resets to 1, so it is held inverted as the gate's bit 7 is
        template = gate7 if bit == 0 else gate0
        name = new_name(template, bit_name('u_apb_regs.min_edges', bit))
        q = patch.net('q')
        value = patch.gate(group, 'sg13g2_inv_2', A=data[bit]) if bit == 0 else data[bit]
        d = patch.gate(group, 'sg13g2_mux2_1', A0=q, A1=value, S=write5)
        pins = dict(netlist.instances[template][1])
        pins.update(D=d, Q=q)
        patch.cell(group, netlist.cell(template), pins, name=name)
        patch.registers[name] = (template, group)
        minimum[bit] = patch.gate(group, 'sg13g2_inv_2', A=q) if bit == 0 else q
    new['u_apb_regs.gate'] = dict(minimum)

    # read data and error: 0x014 was unmapped, so the old read data is zero there
    group = 'apb decode and read mux'
    for bit in range(WIDTH):
        flop = register(bit_name('u_apb_regs.read_data', bit))
        d = netlist.pin(flop, 'D')
        patch.move(flop, 'D', patch.gate(group, 'sg13g2_a21o_1', A1=read5, A2=minimum[bit], B1=d))
    flop = register('u_apb_regs.pslverr')
    patch.move(flop, 'D', patch.gate(group, 'sg13g2_nor2b_1', A=word5, B_N=netlist.pin(flop, 'D')))

    # a write of MIN_EDGES starts or marks a transfer; pending resets to 1 and is held inverted
    flop = register('u_config_cdc.pending')
    patch.move(flop, 'D', patch.gate('configuration transfer', 'sg13g2_nor2b_1', A=write5,
                                     B_N=netlist.pin(flop, 'D')))

    # launch register, image bits 28:18
    group = 'configuration transfer'
    template = register('u_config_cdc.image_held[0]')
    for bit in range(WIDTH):
        name = new_name(template, 'u_config_cdc.image_held', 18 + bit)
        q = patch.copy_register(group, template, name, {old['u_apb_regs.gate'][0]: minimum[bit]})
        new['u_config_cdc.image_held'][bit] = q

    # copies along the gate's path; every output is named first, since a copy may read a later one
    raw = {}
    for base, words in path.items():
        for word in range(words):
            for bit in range(WIDTH):
                raw[base, word * WIDTH + bit] = patch.net('q')
                new[base][word * WIDTH + bit] = raw[base, word * WIDTH + bit]
    # cfg_min_edges[0] resets to 1, so it is held inverted as cfg_gate[7] is
    cfg_true = patch.net('q')
    patch.cell('u_config_cdc', 'sg13g2_inv_2', {'A': raw['u_config_cdc.cfg_gate', 0], 'Y': cfg_true})
    new['u_config_cdc.cfg_gate'][0] = cfg_true
    for base, words in path.items():
        copy_base = base.replace('_gate', '_min_edges')
        group = base.split('.')[0]
        for word in range(words):
            for bit in range(WIDTH):
                template_bit = 7 if base == 'u_config_cdc.cfg_gate' and bit == 0 else 0
                template = register(bit_name(base, word * GATE_WIDTH + template_bit))
                name = new_name(template, copy_base, word * WIDTH + bit)
                mapping = sources(template_bit, bit)
                if base == 'u_config_cdc.cfg_gate':
                    mapping = {old['u_config_cdc.image_held'][template_bit]: new['u_config_cdc.image_held'][bit]}
                patch.copy_register(group, template, name, mapping, q_net=raw[base, word * WIDTH + bit])

    # matcher output and accumulator, beside the column flag
    group = 'u_accumulator'
    edge = {}
    product = {}
    dist = new['u_matcher.dist_gate']
    template = register('u_matcher.edge_column')
    column = netlist.pin(register('u_matcher.dist_column'), 'Q')
    for bit in range(WIDTH):
        edge[bit] = patch.copy_register('u_matcher', template, new_name(template, 'u_matcher.edge_min_edges', bit),
                                        {column: dist[bit]})
    template = register('u_accumulator.product_column')
    column = netlist.pin(register('u_matcher.edge_column'), 'Q')
    for bit in range(WIDTH):
        product[bit] = patch.copy_register(group, template,
                                           new_name(template, 'u_accumulator.product_min_edges', bit),
                                           {column: edge[bit]})

    # sparse = n < MIN_EDGES when the end item arrives, n being the count that sum_n takes then
    count = {bit: netlist.pin(register(bit_name('u_accumulator.sum_n', bit)), 'D') for bit in range(WIDTH)}
    less = None
    for bit in range(WIDTH):
        # below at this bit: n clear and MIN_EDGES set, or equal here and below further down
        below = patch.gate(group, 'sg13g2_nor2b_1', A=count[bit], B_N=product[bit])
        if less is None:
            less = below
            continue
        equal = patch.gate(group, 'sg13g2_xnor2_1', A=count[bit], B=product[bit])
        less = patch.gate(group, 'sg13g2_a21o_1', A1=equal, A2=less, B1=below)
    template = register('u_accumulator.pending_column')
    column = netlist.pin(register('u_accumulator.product_column'), 'Q')
    sparse = patch.copy_register(group, template, new_name(template, 'u_accumulator.pending_sparse'), {column: less})
    count0 = netlist.pin(register('u_accumulator.sum_n[0]'), 'Q')
    template = register('u_accumulator.row_n[0]')
    row_sparse = patch.copy_register(group, template, new_name(template, 'u_accumulator.row_sparse'), {count0: sparse})
    template = register('u_accumulator.column_n[0]')
    column_sparse = patch.copy_register(group, template, new_name(template, 'u_accumulator.column_sparse'),
                                        {count0: sparse})

    # solver step 0 of op 0: a sparse tile goes to OP_RESULT (24) with step 0 and sets degenerate
    group = 'u_solver'
    op = {bit: netlist.pin(register(bit_name('u_solver.op', bit)), 'Q') for bit in range(5)}
    step = {bit: netlist.pin(register(bit_name('u_solver.step', bit)), 'Q') for bit in range(5)}
    busy = netlist.pin(register('u_solver.busy'), 'Q')
    zero_low = patch.gate(group, 'sg13g2_nor4_1', A=op[0], B=op[1], C=op[2], D=op[3])
    zero_high = patch.gate(group, 'sg13g2_nor4_1', A=op[4], B=step[0], C=step[1], D=step[2])
    zero_top = patch.gate(group, 'sg13g2_nor2_1', A=step[3], B=step[4])
    either = patch.gate(group, 'sg13g2_or2_1', A=row_sparse, B=column_sparse)
    first = patch.gate(group, 'sg13g2_and4_1', A=zero_low, B=zero_high, C=zero_top, D=either)
    give_up = patch.gate(group, 'sg13g2_and2_1', A=first, B=busy)
    for bit in range(5):
        flop = register(bit_name('u_solver.op', bit))
        d = netlist.pin(flop, 'D')
        if (24 >> bit) & 1:
            patch.move(flop, 'D', patch.gate(group, 'sg13g2_or2_1', A=d, B=give_up))
        else:
            patch.move(flop, 'D', patch.gate(group, 'sg13g2_nor2b_1', A=give_up, B_N=d))
        flop = register(bit_name('u_solver.step', bit))
        patch.move(flop, 'D', patch.gate(group, 'sg13g2_nor2b_1', A=give_up, B_N=netlist.pin(flop, 'D')))
    # degenerate is loaded at step 0 of op 0 whether or not the solver is busy, as in the RTL
    flop = register('u_solver.degenerate')
    patch.move(flop, 'D', patch.gate(group, 'sg13g2_or2_1', A=netlist.pin(flop, 'D'), B=first))
    return patch


def tcl_name(name):
    return '{%s}' % name


def write_tcl(patch, path):
    with open(path, 'w') as out:
        out.write('# generated by eco/min_edges/make_patch.py from the release 1.0 netlist\n')
        out.write('set block [ord::get_db_block]\nset db [ord::get_db]\n')
        out.write('proc patch_net {name} {\n'
                  '    set port [[ord::get_db_block] findBTerm $name]\n'
                  '    if {$port ne "NULL"} {\n'
                  '        if {[$port getNet] eq "NULL"} {\n'
                  '            error "port $name has no net"\n'
                  '        }\n'
                  '        return [$port getNet]\n'
                  '    }\n'
                  '    set net [[ord::get_db_block] findNet $name]\n'
                  '    if {$net eq "NULL"} {\n        set net [odb::dbNet_create [ord::get_db_block] $name]\n    }\n'
                  '    return $net\n}\n')
        out.write('set patch_cells {}\n')
        for name, (master, pins) in patch.cells.items():
            # the database keeps the brackets of flattened names escaped, as the DEF writes them
            stored = name.replace('[', '\\[').replace(']', '\\]')
            out.write('set inst [odb::dbInst_create $block [$db findMaster %s] %s]\n' % (master, tcl_name(stored)))
            out.write('lappend patch_cells $inst\n')
            for pin, net in sorted(pins.items()):
                if net is None:
                    continue
                out.write('[$inst findITerm %s] connect [patch_net %s]\n' % (pin, tcl_name(net)))
        for instance, pin, old, net in patch.moves:
            out.write('set iterm [[$block findInst %s] findITerm %s]\n' % (tcl_name(instance), pin))
            out.write('if {[[$iterm getNet] getName] ne %s} {error "%s/%s is not on %s"}\n'
                      % (tcl_name(old), instance, pin, old))
            out.write('$iterm disconnect\n$iterm connect [patch_net %s]\n' % tcl_name(net))


def escape(name, bus_bits=()):
    if name in bus_bits or re.match(r'^[A-Za-z_][A-Za-z0-9_$]*$', name):
        return name
    return '\\' + name + ' '


def write_verilog(netlist, patch, source, path):
    """The netlist with the patch, for the equivalence check before the layout is touched."""
    moves = {(instance, pin): net for instance, pin, old, net in patch.moves}
    with open(source) as handle:
        text = handle.read()
    header = text[:text.index(');') + 2]
    with open(path, 'w') as out:
        out.write(header + '\n')
        body = text[text.index(');') + 2:text.rindex('endmodule')]
        declarations = [s.strip() for s in body.split(';') if s.strip() and s.split(None, 1)[0] in ('input', 'output', 'inout', 'wire')]
        for statement in declarations:
            out.write(' %s ;\n' % statement)
        for net in patch.nets:
            out.write(' wire %s;\n' % escape(net))
        for name in netlist.order:
            master, pins = netlist.instances[name]
            if name in netlist.verbatim:
                if any((name, pin) in moves for pin in pins):
                    raise RuntimeError('the patch moves a bus pin of %s' % name)
                out.write(' %s;\n' % netlist.verbatim[name])
                continue
            connections = ', '.join('.%s(%s)' % (pin, escape(moves.get((name, pin), net), netlist.bus_bits)
                                                  if moves.get((name, pin), net) else '')
                                    for pin, net in pins.items())
            out.write(' %s %s (%s);\n' % (master, escape(name), connections))
        for name, (master, pins) in patch.cells.items():
            connections = ', '.join('.%s(%s)' % (pin, escape(net, netlist.bus_bits)) for pin, net in pins.items() if net)
            out.write(' %s %s (%s);\n' % (master, escape(name), connections))
        out.write('endmodule\n')


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('netlist')
    parser.add_argument('--lib', action='append', required=True)
    parser.add_argument('--tcl', required=True)
    parser.add_argument('--verilog', required=True)
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    netlist = Netlist(args.netlist, pin_directions(args.lib))
    patch = build(netlist)
    write_tcl(patch, args.tcl)
    write_verilog(netlist, patch, args.netlist, args.verilog)

    flops = [name for name, (master, pins) in patch.cells.items() if 'CLK' in pins]
    with open(args.report, 'w') as out:
        out.write('group, new flip-flops, new other cells\n')
        for group, names in patch.groups.items():
            count = sum(1 for name in names if name in patch.registers)
            out.write('%-28s %4d %4d\n' % (group, count, len(names) - count))
        out.write('%-28s %4d %4d\n' % ('total', len(flops), len(patch.cells) - len(flops)))
        out.write('pins moved to new nets        %d\n' % len(patch.moves))
        for instance, pin, old, net in patch.moves:
            out.write('  %s/%s\n' % (instance, pin))
    with open(args.report) as handle:
        sys.stdout.write(handle.read())


if __name__ == '__main__':
    main()
