#!/usr/bin/env python3
"""Stripe netlist with the link between the first two APB registers of the
first chain that has them cut: the second one's scan input tied low."""
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / 'lib'))
import netedit  # noqa: E402
import stripe_chain  # noqa: E402

stripe, tile, output = sys.argv[1:4]
number, order = stripe_chain.first_chain(stripe_chain.chains(stripe, tile),
                                         lambda order: len(stripe_chain.apb_registers(order)) >= 2, 'two APB registers')
first, second = stripe_chain.apb_registers(order)[:2]
netedit.write(output, netedit.set_pin(netedit.read(stripe), second, 'SI', "1'b0"))
print(f'chain {number} cut after {first}: SI of {second} tied low')
