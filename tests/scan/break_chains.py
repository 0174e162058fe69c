#!/usr/bin/env python3
"""Broken scan chains for the negative scan shift test."""

import argparse
import re
import sys
from pathlib import Path

# Faults as (kind, chain, position, partner chain)
FAULTS = [
    ('swap', 2, 100, 9),
    ('tie', 4, 300, None),
    ('invert', 13, 50, None),
    ('skip', 15, 40, None),
    ('memory', 14, 20, None),
]


def verilog_name(name):
    if re.fullmatch(r'[A-Za-z_][A-Za-z0-9_$]*', name):
        return name
    return '\\' + name.replace('\\', '') + ' '


def scan_input(text, instance):
    """Span of the net on an instance's SCD pin."""
    header = re.search(re.escape(' ' + verilog_name(instance)) + r'\s*\(', text)
    if not header:
        raise SystemExit(f'scan break: instance {instance} not found')
    end = text.index(';', header.end())
    pin = re.compile(r'\.SCD\(([^()]*)\)').search(text, header.end(), end)
    if not pin:
        raise SystemExit(f'scan break: {instance} has no SCD pin')
    return pin.start(1), pin.end(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--listing', required=True, help='flops of every chain, from trace_chains.py')
    parser.add_argument('--output', required=True)
    arguments = parser.parse_args()

    chains = {}
    for line in Path(arguments.listing).read_text().splitlines():
        chain, position, name = line.split(' ', 2)
        chains.setdefault(int(chain), []).append(name)
    text = Path(arguments.netlist).read_text()

    # Collect every edit first and apply them from the end of the file, so that no span moves
    edits = []
    wires = []
    instances = []
    for kind, chain, position, partner in FAULTS:
        flop = chains[chain][position]
        start, end = scan_input(text, flop)
        net = text[start:end]
        if kind == 'swap':
            other = chains[partner][position]
            other_start, other_end = scan_input(text, other)
            edits.append((start, end, text[other_start:other_end]))
            edits.append((other_start, other_end, net))
            print(f'scan break: swap the scan inputs of chain {chain} flop {position} ({flop}) '
                  f'and chain {partner} flop {position} ({other})')
        elif kind == 'tie':
            edits.append((start, end, "1'b0"))
            print(f'scan break: tie the scan input of chain {chain} flop {position} ({flop}) to 0')
        elif kind == 'invert':
            edits.append((start, end, 'scan_break_inverted'))
            wires.append(' wire scan_break_inverted;\n')
            instances.append(f' sg13g2_inv_1 scan_break_inverter (.A({net}), .Y(scan_break_inverted));\n')
            print(f'scan break: invert the scan input of chain {chain} flop {position} ({flop})')
        elif kind == 'memory':
            output = re.search(r'\.A_DOUT\(\{\s*([^,}]+)', text)
            if not output:
                raise SystemExit('scan break: no memory output found')
            edits.append((start, end, output.group(1)))
            print(f'scan break: feed chain {chain} flop {position} ({flop}) from memory output {output.group(1).strip()}')
        elif kind == 'skip':
            skipped = chains[chain][position - 1]
            skipped_start, skipped_end = scan_input(text, skipped)
            edits.append((start, end, text[skipped_start:skipped_end]))
            print(f'scan break: feed chain {chain} flop {position} ({flop}) past flop {position - 1} ({skipped})')

    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]

    # Declare the added wires ahead of every instance
    closing = text.rindex('endmodule')
    text = text[:closing] + ''.join(instances) + text[closing:]
    first_wire = text.index('\n wire ') + 1
    text = text[:first_wire] + ''.join(wires) + text[first_wire:]
    Path(arguments.output).write_text(text)
    print(f"scan break: chains {', '.join(str(chain) for chain in broken_chains())} broken in {arguments.output}")


def broken_chains():
    chains = set()
    for _, chain, _, partner in FAULTS:
        chains.add(chain)
        if partner is not None:
            chains.add(partner)
    return sorted(chains)


if __name__ == '__main__':
    if len(sys.argv) > 1 and sys.argv[1] == '--list':
        print(' '.join(str(chain) for chain in broken_chains()))
        sys.exit(0)
    main()
