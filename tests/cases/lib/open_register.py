#!/usr/bin/env python3
"""Netlist whose register behind one control output has its D pin left open,
so that the output stays unknown after reset. Arguments: netlist, top module,
output port, derived netlist, and for an output that a gate drives, a regular
expression of the register's name."""
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netedit  # noqa: E402

source, top, port, output = sys.argv[1:5]
through = sys.argv[5] if len(sys.argv) > 5 else None
register, master = netedit.port_register(source, top, port, through)
netedit.write(output, netedit.set_pin(netedit.read(source), register, 'D', ''))
print(f'D of {register} ({master}), which drives {port}, left open')
