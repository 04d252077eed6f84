#!/usr/bin/env python3
"""A SPEF with every capacitance, ground and coupling, and every net total
scaled by a factor, so that flat timing on it misses setup."""
import re
import sys
from pathlib import Path

source, output, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])
scaled = 0
section = None
with open(source) as inside, open(output, 'w') as outside:
    for line in inside:
        if line.startswith('*D_NET'):
            fields = line.split()
            fields[2] = f'{float(fields[2]) * factor:.6g}'
            line = ' '.join(fields) + '\n'
        elif line.startswith('*'):
            section = line.split()[0]
        elif section == '*CAP' and line.strip():
            fields = line.split()
            fields[-1] = f'{float(fields[-1]) * factor:.6g}'
            line = ' '.join(fields) + '\n'
            scaled += 1
        outside.write(line)
if not scaled:
    sys.exit(f'derive: no capacitance in {source}')
print(f'{scaled} capacitances of {source} times {factor}')
