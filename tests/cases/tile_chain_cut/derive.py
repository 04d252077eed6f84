#!/usr/bin/env python3
"""Tile netlist with chain 0 cut: the scan input of its 100th flop tied low,
so that the 99th flop's QN reaches no scan input."""
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / 'lib'))
import netedit  # noqa: E402

source, output = sys.argv[1:3]
chain = netedit.tile_chains(source)[0]
text = netedit.set_pin(netedit.read(source), chain[99], 'SI', "1'b0")
netedit.write(output, text)
print(f'chain 0 cut after {chain[98]}: SI of {chain[99]} tied low')
