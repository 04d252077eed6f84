#!/usr/bin/env python3
"""Netlist whose register behind one control output has its D pin left open,
so that the output stays unknown after reset. Arguments: netlist, top module,
output port, derived netlist."""
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netedit  # noqa: E402

source, top, port, output = sys.argv[1:5]
register, master = netedit.port_register(source, top, port)
netedit.write(output, netedit.set_pin(netedit.read(source), register, 'D', ''))
print(f'D of {register} ({master}), which drives {port}, left open')
