#!/usr/bin/env python3
"""Tile netlist with one buffer of the scan_en tree made an inverter, so that
the scan enables behind it see scan_en inverted once."""
import re
import sys
from pathlib import Path

source, output = sys.argv[1:3]
text = Path(source).read_text()
# the scan stitching names the buffers of its scan_en tree scan_enable_*
buffer = re.search(r'(BUFx(\d+)\w*?_ASAP7_75t_\w+) (scan_enable_\S+) \(', text)
if not buffer:
    sys.exit(f'no buffer of the scan_en tree in {source}')
master, drive, name = buffer.groups()
inverter = f'INVx{drive}_ASAP7_75t_R'
text = text.replace(f'{master} {name} (', f'{inverter} {name} (', 1)
Path(output).parent.mkdir(parents=True, exist_ok=True)
Path(output).write_text(text)
print(f'{name} on the scan_en tree: {master} made {inverter}')
