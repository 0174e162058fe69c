#!/usr/bin/env python3
"""Diagnosis of failing scan chains from the shifted streams."""

import argparse
from pathlib import Path

WINDOW = 512


def bits(word):
    """Bits of a binary word, lowest first, with x for unknown."""
    return word[::-1].lower().replace('z', 'x')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--streams', required=True)
    parser.add_argument('--lengths', required=True)
    arguments = parser.parse_args()

    lengths = [int(line, 16) for line in Path(arguments.lengths).read_text().split()]
    chains = len(lengths)
    rows = [line.split() for line in Path(arguments.streams).read_text().splitlines()]
    sent = [''.join(bits(row[0])[chain] for row in rows) for chain in range(chains)]
    seen = [''.join(bits(row[1])[chain] for row in rows) for chain in range(chains)]
    cycles = len(rows)
    window = min(WINDOW, cycles // 4)
    flip = str.maketrans('01', '10')

    # Find which scan_in, delay and polarity the end of each wrong stream follows
    for chain in range(chains):
        length = lengths[chain]
        expected = sent[chain][:cycles - length + 1]
        observed = seen[chain][length - 1:]
        if observed == expected:
            continue
        tail = seen[chain][cycles - window:]
        matches = []
        for source in range(chains):
            for delay in range(1, cycles - window + 1):
                candidate = sent[source][cycles - window - delay + 1:cycles - delay + 1]
                if candidate == tail:
                    matches.append(f'scan_in[{source}] delayed by {delay}')
                elif candidate.translate(flip) == tail:
                    matches.append(f'scan_in[{source}] inverted, delayed by {delay}')
        if matches:
            print(f'scan explain: scan_out[{chain}] (expected scan_in[{chain}] delayed by {length}) follows '
                  + ', '.join(matches[:3]))
        elif set(tail) <= {'x'}:
            print(f'scan explain: scan_out[{chain}] is unknown')
        elif len(set(tail)) == 1:
            print(f'scan explain: scan_out[{chain}] is stuck at {tail[0]}')
        else:
            print(f'scan explain: scan_out[{chain}] follows no scan input')


if __name__ == '__main__':
    main()
