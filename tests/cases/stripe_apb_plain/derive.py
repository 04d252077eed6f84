#!/usr/bin/env python3
"""Stripe netlist with one APB register left a plain flop: the second APB
register of the first chain with three becomes DFFHQNx without SE and SI, and
the chain passes it by, from the first register to the third."""
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / 'lib'))
import netedit  # noqa: E402
import stripe_chain  # noqa: E402

stripe, tile, output = sys.argv[1:4]
number, order = stripe_chain.first_chain(stripe_chain.chains(stripe, tile),
                                         lambda order: len(stripe_chain.apb_registers(order)) >= 3, 'three APB registers')
_, register, after = stripe_chain.apb_registers(order)[:3]
text = netedit.read(stripe)
master, pins = netedit.pins_of(text, register)
plain = re.sub(r'^SDFHx(\d)', r'DFFHQNx\1', master)
link = dict(pins)['SI']
text = netedit.rewrite(text, register, master=plain, pins=[(pin, net) for pin, net in pins if pin not in ('SE', 'SI')])
text = netedit.set_pin(text, after, 'SI', link)
netedit.write(output, text)
print(f'chain {number}: {register} left {plain}, and {after} takes {link} in its place')
