#!/usr/bin/env python3
import argparse
import sys
from collections import Counter

from netlist import ParseError, flavour, is_physical, read_cells, read_lef_sizes

NAMES = {'R': 'RVT', 'L': 'LVT', 'SL': 'SLVT'}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('level')
    parser.add_argument('layout', help='DEF or netlist of the level')
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--macro', nargs='*', default=[], help='hardened blocks, counted at their own level')
    parser.add_argument('--limit', type=float, default=0.25)
    arguments = parser.parse_args()

    print(f'threshold flavours of {arguments.level} in {arguments.layout}')
    try:
        cells = read_cells(arguments.layout)
        sizes = read_lef_sizes(arguments.lef)
    except (OSError, ParseError) as error:
        print(f'FAIL  cannot read the input: {error}')
        return 1

    # Taps, fill and decaps carry no logic and blocks are judged at their own
    # level, so only logic cells are counted.
    counts = Counter()
    areas = Counter()
    strays = Counter()
    skipped = Counter()
    for master in cells.values():
        if master in arguments.macro or is_physical(master):
            skipped[master] += 1
            continue
        kind = flavour(master)
        if kind is None or master not in sizes:
            strays[master] += 1
            continue
        counts[kind] += 1
        areas[kind] += sizes[master]

    total = sum(counts.values())
    total_area = sum(areas.values())
    if not total:
        print('FAIL  no logic cells found')
        return 1
    print(f'{"flavour":<8} {"cells":>8} {"share":>7} {"um2":>10} {"share":>7}')
    for kind in ('R', 'L', 'SL'):
        print(f'{NAMES[kind]:<8} {counts[kind]:>8} {100 * counts[kind] / total:>6.1f}% '
              f'{areas[kind]:>10.1f} {100 * areas[kind] / total_area:>6.1f}%')
    print(f'{"total":<8} {total:>8} {"":>7} {total_area:>10.1f}')
    print(f'info  left out: {sum(skipped.values())} physical cells and blocks '
          f'({", ".join(f"{count} {master}" for master, count in skipped.most_common(4))})')

    if strays:
        print(f'FAIL  {sum(strays.values())} cells of unknown flavour or size: '
              + ', '.join(f'{count} {master}' for master, count in strays.most_common(5)))
        return 1
    share = counts['SL'] / total
    if share > arguments.limit:
        print(f'FAIL  SLVT is {100 * share:.1f}% of the cells of {arguments.level}, over {100 * arguments.limit:.0f}%')
        return 1
    print(f'pass  SLVT is {100 * share:.1f}% of the cells of {arguments.level}, at most {100 * arguments.limit:.0f}%')
    return 0


if __name__ == '__main__':
    sys.exit(main())
