#!/usr/bin/env python3
"""Cell models for the scan shift test."""

import argparse
import itertools
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import liberty  # noqa: E402

TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()])")


def parse_function(text):
    """Read a Liberty Boolean function into a tree of tuples."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f'cannot read function {text!r}')
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def starts_operand(token):
        return token is not None and token not in ("'", '*', '&', '+', '|', '^', ')')

    def primary():
        token = take()
        if token == '!':
            node = ('not', primary())
        elif token == '(':
            node = either()
            take()
        elif token in ('0', '1'):
            node = ('constant', int(token))
        else:
            node = ('name', token)
        while peek() == "'":
            take()
            node = ('not', node)
        return node

    def product():
        terms = [primary()]
        while peek() in ('*', '&') or starts_operand(peek()):
            if peek() in ('*', '&'):
                take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else ('and', terms)

    def exclusive():
        terms = [product()]
        while peek() == '^':
            take()
            terms.append(product())
        return terms[0] if len(terms) == 1 else ('xor', terms)

    def either():
        terms = [exclusive()]
        while peek() in ('+', '|'):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ('or', terms)

    tree = either()
    if index != len(tokens):
        raise ValueError(f'trailing tokens in function {text!r}')
    return tree


def names_of(tree):
    if tree[0] == 'name':
        return [tree[1]]
    if tree[0] == 'constant':
        return []
    children = [tree[1]] if tree[0] == 'not' else tree[1]
    found = []
    for child in children:
        found.extend(name for name in names_of(child) if name not in found)
    return found


def evaluate(tree, values):
    kind = tree[0]
    if kind == 'name':
        return values[tree[1]]
    if kind == 'constant':
        return tree[1]
    if kind == 'not':
        return 1 - evaluate(tree[1], values)
    results = [evaluate(child, values) for child in tree[1]]
    if kind == 'and':
        return int(all(results))
    if kind == 'or':
        return int(any(results))
    return sum(results) % 2


def prime_cubes(count, ones, free=frozenset()):
    """Every prime implicant of a function, as strings of 0, 1 and - over its inputs."""
    cubes = set(ones) | set(free)
    primes = set()
    while cubes:
        merged = set()
        used = set()
        for first, second in itertools.combinations(sorted(cubes), 2):
            differences = [index for index in range(count) if first[index] != second[index]]
            if len(differences) == 1 and '-' not in (first[differences[0]], second[differences[0]]):
                position = differences[0]
                merged.add(first[:position] + '-' + first[position + 1:])
                used.update((first, second))
        primes |= cubes - used
        cubes = merged

    # Keep the primes that cover some minterm the function needs
    return sorted(cube for cube in primes
                  if any(all(value in ('-', bit) for value, bit in zip(cube, one)) for one in ones))


def minterms(tree, names):
    ones, zeros = set(), set()
    for bits in itertools.product('01', repeat=len(names)):
        value = evaluate(tree, {name: int(bit) for name, bit in zip(names, bits)})
        (ones if value else zeros).add(''.join(bits))
    return ones, zeros


def sum_of_primes(names, ones, free=frozenset()):
    """Verilog sum of all prime implicants, which gives no X where an unknown input cannot matter."""
    terms = []
    for cube in prime_cubes(len(names), ones, free):
        literals = [name if value == '1' else f'~{name}' for name, value in zip(names, cube) if value != '-']
        terms.append('(' + ' & '.join(literals) + ')' if literals else "1'b1")
    return ' | '.join(terms) if terms else "1'b0"


def exact(text):
    tree = parse_function(text)
    names = names_of(tree)
    ones, _ = minterms(tree, names)
    return sum_of_primes(names, ones)


def both_value(code):
    return {'L': "1'b0", 'H': "1'b1", 'X': "1'bx", 'N': 'state', 'T': '~state'}.get(code, "1'b0")


def event(text, wire, lines):
    """Edge expression for a clock or an asynchronous control, with a wire only where the function needs one."""
    tree = parse_function(text)
    if tree[0] == 'name':
        return f'posedge {tree[1]}'
    if tree[0] == 'not' and tree[1][0] == 'name':
        return f'negedge {tree[1][1]}'
    lines.append(f'  wire {wire} = {exact(text)};')
    return f'posedge {wire}'


def sequential_lines(group, outputs):
    """Translate an ff or latch group into a state register and its update."""
    state, inverted = group.args
    lines = [f'  reg {state};']
    if inverted in outputs:
        lines.append(f'  wire {inverted} = ~{state};')
    clear = group.get('clear')
    preset = group.get('preset')
    both = both_value(group.get('clear_preset_var1', 'L')).replace('state', state)

    # Evaluate the next state only at the clock edge, because the data inputs toggle far more often
    if group.kind == 'ff':
        sensitivity = [event(group.get('clocked_on'), f'{state}_clock', lines)]
        sensitivity += [event(text, f'{state}_{name}', lines) for name, text in (('clear', clear), ('preset', preset)) if text]
        lines.append(f'  always @({" or ".join(sensitivity)}) begin')
        load = f'{state} <= {exact(group.get("next_state"))};'
        assign = '<='
    else:
        lines.append('  always @* begin')
        load = f'if ({exact(group.get("enable"))}) {state} = {exact(group.get("data_in"))};'
        assign = '='
    clear = f'({exact(clear)})' if clear else None
    preset = f'({exact(preset)})' if preset else None

    # An unknown control makes the state unknown rather than loading through it
    if clear and preset:
        lines.append(f"    if ({clear} === 1'b1 && {preset} === 1'b1) {state} {assign} {both};")
        lines.append(f"    else if ({clear} === 1'b1) {state} {assign} 1'b0;")
        lines.append(f"    else if ({preset} === 1'b1) {state} {assign} 1'b1;")
        lines.append(f"    else if ({clear} !== 1'b0 || {preset} !== 1'b0) {state} {assign} 1'bx;")
        lines.append(f'    else {load}')
    elif clear or preset:
        control = clear or preset
        value = "1'b0" if clear else "1'b1"
        lines.append(f"    if ({control} === 1'b1) {state} {assign} {value};")
        lines.append(f"    else if ({control} !== 1'b0) {state} {assign} 1'bx;")
        lines.append(f'    else {load}')
    else:
        lines.append(f'    {load}')
    lines.append('  end')
    return lines


def statetable_lines(group):
    """Translate a one-node state table into a latch."""
    inputs = group.args[0].split()
    node = group.args[1].split()[0]
    rows = []
    for row in group.get('table').split(','):
        fields = [field.split() for field in row.split(':')]
        rows.append((fields[0], fields[-1][0]))

    # Classify every input combination by the first row it matches
    hold, ones = set(), set()
    for bits in itertools.product('01', repeat=len(inputs)):
        for values, output in rows:
            if all(value == '-' or (value == 'H') == (bit == '1') for value, bit in zip(values, bits)):
                break
        else:
            raise ValueError(f'state table of {node} misses {bits}')
        if output == 'N':
            hold.add(''.join(bits))
        elif output == 'H':
            ones.add(''.join(bits))
        elif output != 'L':
            raise ValueError(f'state table output {output} is not modelled')

    return [
        f'  reg {node};',
        f'  wire {node}_hold = {sum_of_primes(inputs, hold)};',
        f'  wire {node}_data = {sum_of_primes(inputs, ones, hold)};',
        '  always @* begin',
        f"    if ({node}_hold === 1'b0) {node} = {node}_data;",
        f"    else if ({node}_hold !== 1'b1) {node} = 1'bx;",
        '  end',
    ]


def table_primitive(name, output, tree, names):
    """Combinational table whose rows are the prime implicants of the function and of its complement."""
    ones, zeros = minterms(tree, names)
    lines = [f'primitive {name} ({output}, {", ".join(names)});', f'  output {output};']
    lines.extend(f'  input {pin};' for pin in names)
    lines.append('  table')
    for value, cubes in (('1', prime_cubes(len(names), ones)), ('0', prime_cubes(len(names), zeros))):
        for cube in cubes:
            lines.append('    ' + ' '.join('?' if bit == '-' else bit for bit in cube) + f' : {value};')
    lines += ['  endtable', 'endprimitive', '']
    return lines


def bus_width(bus, types):
    kind = types[bus.get('bus_type')]
    return int(kind.get('bit_from')), int(kind.get('bit_to'))


def cell_module(cell, types, black_box, tables):
    ports = []
    declarations = []
    body = []
    primitives = []
    inputs = set()
    for pin in cell.children('pin'):
        direction = pin.get('direction')
        if direction not in ('input', 'output', 'inout'):
            continue
        ports.append(pin.name())
        declarations.append(f'  {direction} {pin.name()};')
        if direction == 'input':
            inputs.add(pin.name())
    for bus in cell.children('bus'):
        direction = bus.get('direction')
        high, low = bus_width(bus, types)
        ports.append(bus.name())
        declarations.append(f'  {direction} [{high}:{low}] {bus.name()};')
        if direction == 'output':
            body.append(f"  assign {bus.name()} = {{{abs(high - low) + 1}{{1'bx}}}};")

    if black_box:
        for pin in cell.children('pin'):
            if pin.get('direction') == 'output':
                body.append(f"  assign {pin.name()} = 1'bx;")
    else:
        for group in cell.groups:
            if group.kind in ('ff', 'latch'):
                used = set(re.findall(r'\w+', ' '.join(pin.get('function') or '' for pin in cell.children('pin'))))
                body.extend(sequential_lines(group, used))
            elif group.kind == 'statetable':
                body.extend(statetable_lines(group))
        for pin in cell.children('pin'):
            if pin.get('direction') != 'output':
                continue
            function = pin.get('function') or pin.get('state_function')
            if function is None:
                raise ValueError(f'{cell.name()}/{pin.name()} has no function')
            tree = parse_function(function)
            names = names_of(tree)
            three_state = pin.get('three_state')
            if tables and names and set(names) <= inputs and not three_state:
                primitive = f'{cell.name()}_{pin.name()}_table'
                primitives.extend(table_primitive(primitive, pin.name(), tree, names))
                body.append(f'  {primitive} u_{pin.name()} ({pin.name()}, {", ".join(names)});')
                continue
            value = sum_of_primes(names, minterms(tree, names)[0]) if names else f"1'b{evaluate(tree, {})}"
            if three_state:
                value = f"({exact(three_state)}) ? 1'bz : {value}"
            body.append(f'  assign {pin.name()} = {value};')

    header = f'module {cell.name()} ({", ".join(ports)});'
    return '\n'.join(primitives + [header] + declarations + body + ['endmodule', ''])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--liberty', nargs='+', required=True, help='cell libraries, modelled from their functions')
    parser.add_argument('--black-box', nargs='*', default=[], help='macro libraries, modelled as unknown outputs')
    parser.add_argument('--tables', action='store_true', help='write combinational outputs as primitive tables')
    parser.add_argument('--output', required=True)
    arguments = parser.parse_args()

    # Translate every cell of every library
    modules = []
    sources = [(path, False) for path in arguments.liberty] + [(path, True) for path in arguments.black_box]
    for path, black_box in sources:
        for cell, types in liberty.cells(liberty.read(path)):
            modules.append(cell_module(cell, types, black_box, arguments.tables))
        print(f'cell models: {path}')

    text = ['// Cell models for the scan shift test, generated from Liberty by make_cell_models.py', '',
            '`timescale 1ns / 10ps', '']
    Path(arguments.output).write_text('\n'.join(text + modules))
    print(f'cell models: {len(modules)} cells in {arguments.output}')


if __name__ == '__main__':
    main()
