#!/usr/bin/env python3
"""Layout after hold repair (DEF or netlist) with unconnected buffers named as
hold buffers added, 10% of the cell area, over the 8% limit."""
import argparse
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / 'scripts'))
from netlist import is_physical, read_cells, read_lef_sizes  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument('after')
parser.add_argument('output')
parser.add_argument('--lef', nargs='+', required=True)
parser.add_argument('--share', type=float, default=0.10)
parser.add_argument('--master', default='BUFx4_ASAP7_75t_R')
arguments = parser.parse_args()

sizes = read_lef_sizes(arguments.lef)
cells = read_cells(arguments.after)
area = sum(sizes.get(master, 0.0) for master in cells.values() if not is_physical(master))
# added area a over the whole cell area, area + a, at the share
count = math.ceil(arguments.share * area / (1 - arguments.share) / sizes[arguments.master])
names = [f'hold{900000 + n}' for n in range(count)]
if set(names) & set(cells):
    sys.exit('derive: the added names are taken')
text = Path(arguments.after).read_text()
if arguments.after.endswith('.def'):
    declared = re.search(r'^COMPONENTS (\d+) ;$', text, re.M)
    end = text.index('END COMPONENTS')
    added = ''.join(f'    - {name} {arguments.master} ;\n' for name in names)
    text = (text[:declared.start()] + f'COMPONENTS {int(declared.group(1)) + count} ;'
            + text[declared.end():end] + added + text[end:])
else:
    end = text.rindex('endmodule')
    text = text[:end] + ''.join(f' {arguments.master} {name} (.A(), .Y());\n' for name in names) + text[end:]
Path(arguments.output).write_text(text)
print(f'{count} {arguments.master} added as hold buffers to {area:.1f} um2 of cells')
