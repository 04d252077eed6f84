#!/usr/bin/env python3
"""Layout (DEF) or netlist of a level with RVT and LVT logic cells swapped for
their SLVT twins, in file order, until SLVT holds the given share of the logic
cells as scripts/vt_share.py counts them."""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / 'scripts'))
from netlist import flavour, is_physical, read_cells, read_lef_sizes  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('layout')
    parser.add_argument('output')
    parser.add_argument('--share', type=float, required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--macro', nargs='*', default=[])
    arguments = parser.parse_args()

    sizes = read_lef_sizes(arguments.lef)
    masters = [master for master in read_cells(arguments.layout).values()
               if master not in arguments.macro and not is_physical(master) and flavour(master) and master in sizes]
    wanted = int(arguments.share * len(masters)) + 1 - sum(1 for master in masters if flavour(master) == 'SL')
    if wanted <= 0:
        sys.exit(f'derive: SLVT already holds {arguments.share:.0%} of the cells')

    # an instance line of the DEF's COMPONENTS or of the netlist, with its master
    if arguments.layout.endswith('.def'):
        line = re.compile(r'^(\s*-\s+\S+\s+)([A-Za-z0-9]+)_ASAP7_75t_(R|L)(\s)', re.M)
    else:
        line = re.compile(r'^(\s*)([A-Za-z0-9]+)_ASAP7_75t_(R|L)(\s+(?:\\\S+|[\w$]+)\s*\()', re.M)
    swapped = 0

    def swap(match):
        nonlocal swapped
        twin = f'{match.group(2)}_ASAP7_75t_SL'
        if swapped >= wanted or is_physical(match.group(2)) or twin not in sizes:
            return match.group(0)
        swapped += 1
        return f'{match.group(1)}{twin}{match.group(4)}'

    text = line.sub(swap, Path(arguments.layout).read_text())
    if swapped < wanted:
        sys.exit(f'derive: only {swapped} of {wanted} cells have an SLVT twin')
    Path(arguments.output).write_text(text)
    print(f'{swapped} of {len(masters)} logic cells swapped to SLVT, for {arguments.share:.0%} in all')


if __name__ == '__main__':
    main()
