#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from netlist import INSTANCE, plain


def flop_at(order, place):
    chain, position = (int(value) for value in place.split(':'))
    for line in Path(order).read_text().splitlines():
        fields = line.split()
        if int(fields[0]) == chain:
            return fields[1 + position]
    sys.exit(f'no chain {chain} in {order}')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('order', help='chain order written by scan_chains.py')
    parser.add_argument('first', help='CHAIN:POSITION')
    parser.add_argument('second', help='CHAIN:POSITION')
    parser.add_argument('output')
    arguments = parser.parse_args()

    names = [flop_at(arguments.order, arguments.first), flop_at(arguments.order, arguments.second)]
    text = Path(arguments.netlist).read_text()
    spans = {}
    for match in INSTANCE.finditer(text):
        if plain(match.group(2)) in names:
            pins = match.group(3)
            link = re.search(r'\.SI\(\s*([^)]*?)\s*\)', pins)
            spans[plain(match.group(2))] = (match.start(3) + link.start(1), match.start(3) + link.end(1), link.group(1))
    if len(spans) != 2:
        sys.exit(f'found {len(spans)} of the flops {names}')

    first, second = (spans[name] for name in names)
    edits = sorted([(first[0], first[1], second[2]), (second[0], second[1], first[2])], reverse=True)
    for start, end, net in edits:
        text = text[:start] + net + text[end:]
    Path(arguments.output).write_text(text)
    print(f'{names[0]} now takes {second[2].strip()} and {names[1]} takes {first[2].strip()}')


if __name__ == '__main__':
    main()
