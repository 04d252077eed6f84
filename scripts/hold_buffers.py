#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

from netlist import ParseError, is_physical, read_cells, read_lef_sizes

BUFFER = re.compile(r'^(BUFx|HB\d)')
HOLD_NAME = re.compile(r'^hold\d+$')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('before', help='layout just before hold repair')
    parser.add_argument('after', help='layout just after hold repair')
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--limit', type=float, default=0.08)
    arguments = parser.parse_args()

    print(f'hold buffers: {arguments.after} against {arguments.before}')
    try:
        before = read_cells(arguments.before)
        after = read_cells(arguments.after)
        sizes = read_lef_sizes(arguments.lef)
    except (OSError, ParseError) as error:
        print(f'FAIL  cannot read the input: {error}')
        return 1

    unsized = Counter(master for master in after.values() if master not in sizes and not is_physical(master))
    if unsized:
        print('FAIL  cells without a size: ' + ', '.join(f'{count} {master}' for master, count in unsized.most_common(5)))
        return 1
    cell_area = sum(sizes[master] for master in after.values() if not is_physical(master))

    # A buffer that is in the later layout and not in the earlier one was
    # added by the step between them. Both layouts keep instance names, so
    # this holds whatever the repair names its buffers.
    added = {name: master for name, master in after.items() if name not in before and BUFFER.match(master)}
    removed = sum(1 for name in before if name not in after)
    area = sum(sizes[master] for master in added.values())
    named = sum(1 for name in added if HOLD_NAME.match(name))

    print(f'info  {len(after)} cells after, {len(before)} before, {removed} removed between them')
    print(f'info  {len(added)} buffers added, {named} of them named as hold buffers')
    for master, count in Counter(added.values()).most_common(6):
        print(f'info    {count:>6} {master}')
    share = area / cell_area if cell_area else 0.0
    print(f'info  {area:.2f} um2 of added buffers in {cell_area:.1f} um2 of cells ({100 * share:.2f}%)')
    if arguments.before == arguments.after:
        print('info  the same layout on both sides: no hold repair has run yet')

    if share >= arguments.limit:
        print(f'FAIL  hold buffers take {100 * share:.2f}% of the cell area, not under {100 * arguments.limit:.0f}%')
        return 1
    print(f'pass  hold buffers take {100 * share:.2f}% of the cell area, under {100 * arguments.limit:.0f}%')
    return 0


if __name__ == '__main__':
    sys.exit(main())
