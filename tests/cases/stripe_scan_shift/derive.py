#!/usr/bin/env python3
"""Stripe netlist with the scan input of the fourth APB register of chain 2
tied low, to be simulated against the chains traced in the good netlist."""
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / 'lib'))
import netedit  # noqa: E402
import stripe_chain  # noqa: E402

stripe, tile, output = sys.argv[1:4]
register = stripe_chain.apb_registers(stripe_chain.chains(stripe, tile)[2])[3]
netedit.write(output, netedit.set_pin(netedit.read(stripe), register, 'SI', "1'b0"))
print(f'SI of {register}, the fourth APB register of chain 2, tied low')
