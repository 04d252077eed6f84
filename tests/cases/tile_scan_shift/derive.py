#!/usr/bin/env python3
"""Tile netlist with the scan input of the fourth flop of chain 2 tied low, to
be simulated against the chains traced in the good netlist."""
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / 'lib'))
import netedit  # noqa: E402

source, output = sys.argv[1:3]
flop = netedit.tile_chains(source)[2][3]
netedit.write(output, netedit.set_pin(netedit.read(source), flop, 'SI', "1'b0"))
print(f'SI of {flop}, the fourth flop of chain 2, tied low')
