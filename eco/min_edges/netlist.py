"""Flat gate-level netlist of the layout, with the cells' pin directions from Liberty."""

import re

TOKEN = re.compile(r'\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\[\d+(?::\d+)?\]|\S')


def unescape(name):
    return name[1:] if name.startswith('\\') else name


def pin_directions(liberty_files):
    """{cell: {pin: direction}} of every cell in the files."""
    cells = {}
    cell = None
    pin = None
    for path in liberty_files:
        with open(path) as handle:
            for line in handle:
                text = line.strip()
                match = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)', text)
                if match:
                    cell = cells.setdefault(match.group(1), {})
                    pin = None
                    continue
                match = re.match(r'(?:pin|bus)\s*\(\s*"?([\w$\[\]]+)"?\s*\)', text)
                if match and cell is not None:
                    pin = match.group(1)
                    continue
                match = re.match(r'direction\s*:\s*"?(\w+)"?\s*;', text)
                if match and cell is not None and pin is not None:
                    cell[pin] = match.group(1)
                    pin = None
    return cells


class Netlist:
    def __init__(self, path, directions):
        self.directions = directions
        self.ports = {}
        self.instances = {}
        self.wires = []
        self.order = []
        self.bus_bits = set()
        self.verbatim = {}
        self._read(path)
        self._index()

    def _read(self, path):
        with open(path) as handle:
            text = handle.read()
        body = text[text.index(');') + 2:text.rindex('endmodule')]
        for statement in body.split(';'):
            statement = statement.strip()
            if not statement:
                continue
            words = statement.split(None, 1)
            if words[0] in ('input', 'output', 'inout'):
                rest = words[1].strip()
                match = re.match(r'\[(\d+):(\d+)\]\s*(.*)', rest)
                if match:
                    high, low, name = int(match.group(1)), int(match.group(2)), match.group(3).strip()
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports['%s[%d]' % (unescape(name), bit)] = words[0]
                        self.bus_bits.add('%s[%d]' % (unescape(name), bit))
                else:
                    self.ports[unescape(rest)] = words[0]
            elif words[0] == 'wire':
                self.wires.append(statement)
            elif words[0] == 'assign':
                raise ValueError('assign statement in the netlist: %s' % statement)
            else:
                cell = words[0]
                match = re.match(r'(\\\S+|\S+)\s*\((.*)\)\s*$', words[1], re.S)
                if not match:
                    raise ValueError('unparsed statement: %s' % statement[:200])
                name = unescape(match.group(1))
                pins = {}
                # bus pins of macros: one entry a bit, and the statement is kept as written
                for pin, bits in re.findall(r'\.(\w+)\s*\(\s*\{([^}]*)\}\s*\)', match.group(2)):
                    nets = [net.strip() for net in bits.split(',')]
                    for index, net in enumerate(reversed(nets)):
                        if '[' in net and not net.startswith('\\'):
                            self.bus_bits.add(net)
                        pins['%s[%d]' % (pin, index)] = unescape(net)
                if pins:
                    self.verbatim[name] = statement
                for pin, net in re.findall(r'\.(\w+)\s*\(\s*(\\\S+\s|[^(){}\s]+|)\s*\)', match.group(2)):
                    net = net.strip()
                    if '[' in net and not net.startswith('\\'):
                        self.bus_bits.add(net)
                    pins[pin] = unescape(net) if net else None
                if cell not in self.directions:
                    raise ValueError('cell %s of %s has no Liberty' % (cell, name))
                self.instances[name] = (cell, pins)
                self.order.append(name)

    def _index(self):
        self.driver = {}
        self.loads = {}
        for name, direction in self.ports.items():
            if direction == 'input':
                self.driver[name] = ('port', name)
            else:
                self.loads.setdefault(name, []).append(('port', name))
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if net is None:
                    continue
                if self.direction(cell, pin) == 'output':
                    if net in self.driver:
                        raise ValueError('net %s has two drivers' % net)
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def cell(self, name):
        return self.instances[name][0]

    def pin(self, name, pin):
        return self.instances[name][1].get(pin)

    def is_register(self, name):
        return 'CLK' in self.instances[name][1] and re.match(r'sg13g2_s?df', self.cell(name)) is not None

    def direction(self, cell, pin):
        directions = self.directions[cell]
        return directions.get(pin, directions.get(pin.split('[')[0]))

    def inputs(self, name):
        cell, pins = self.instances[name]
        return {pin: net for pin, net in pins.items() if self.direction(cell, pin) == 'input'}

    def outputs(self, name):
        cell, pins = self.instances[name]
        return {pin: net for pin, net in pins.items() if self.direction(cell, pin) == 'output'}

    def register(self, rtl_name):
        """The flip-flop of an RTL register bit, such as u_matcher.pass_gate[3]."""
        found = [name for name in self.instances
                 if name.split('$')[0] == rtl_name and self.is_register(name)]
        if len(found) != 1:
            raise KeyError('%d flip-flops for %s' % (len(found), rtl_name))
        return found[0]
