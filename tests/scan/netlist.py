"""Structural Verilog reader for the scan shift test."""

import re

TOKEN = re.compile(r'''
    (?P<space>\s+) |
    (?P<comment>/\*.*?\*/|//[^\n]*) |
    (?P<escaped>\\\S+) |
    (?P<constant>\d*'[bhdoBHDO][0-9a-fA-FxXzZ_]+) |
    (?P<word>[A-Za-z_$][A-Za-z0-9_$]*) |
    (?P<number>\d+) |
    (?P<punct>[()\[\]{};:,.=])
''', re.VERBOSE | re.DOTALL)


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.instances = {}
        self.aliases = []

    def port_bits(self, name):
        direction, width = self.ports[name]
        if width is None:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return [f'{name}[{bit}]' for bit in range(high, low + step, step)]


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ('space', 'comment'):
            continue
        yield kind, match.group(kind)


def read(path):
    with open(path) as handle:
        stream = list(tokens(handle.read()))
    netlist = Netlist()
    position = 0

    def take(expected=None):
        nonlocal position
        kind, value = stream[position]
        if expected is not None and value != expected:
            raise ValueError(f'expected {expected!r}, found {value!r} at token {position}')
        position += 1
        return value

    def peek():
        return stream[position][1]

    def net():
        """Read one net reference: a name, a bus bit, a constant or a concatenation."""
        kind, value = stream[position]
        if value == '{':
            take()
            bits = []
            while peek() != '}':
                bits.extend(net())
                if peek() == ',':
                    take()
            take('}')
            return bits
        take()
        if kind == 'constant':
            width, digits = value.split("'")
            return [f"1'b{digit}" for digit in digits[1:]]
        if kind == 'escaped':
            return [value]
        if peek() == '[':
            take()
            high = int(take())
            if peek() == ':':
                take()
                low = int(take())
                take(']')
                step = -1 if high >= low else 1
                return [f'{value}[{bit}]' for bit in range(high, low + step, step)]
            take(']')
            return [f'{value}[{high}]']
        if value in netlist.ports:
            return netlist.port_bits(value)
        return [value]

    def skip_statement():
        while take() != ';':
            pass

    take('module')
    netlist.module = take()
    skip_statement()
    while peek() != 'endmodule':
        keyword = peek()
        if keyword in ('input', 'output', 'inout', 'wire'):
            take()
            width = None
            if peek() == '[':
                take()
                high = int(take())
                take(':')
                low = int(take())
                take(']')
                width = (high, low)
            names = [take()]
            while peek() == ',':
                take()
                names.append(take())
            take(';')
            if keyword != 'wire':
                for name in names:
                    netlist.ports[name] = (keyword, width)
        elif keyword == 'assign':
            take()
            left = net()
            take('=')
            right = net()
            take(';')
            netlist.aliases.extend(zip(left, right))
        else:
            master = take()
            name = take()
            take('(')
            pins = {}
            while peek() != ')':
                take('.')
                pin = take()
                take('(')
                pins[pin] = net() if peek() != ')' else []
                take(')')
                if peek() == ',':
                    take()
            take(')')
            take(';')
            netlist.instances[name] = (master, pins)
    return netlist


def plain_name(name):
    """Instance or net name as the layout database reports it."""
    return name.lstrip('\\').replace('\\', '')
