#!/usr/bin/env python3
"""Stripe netlist with the first synchronizer of the first chain that has one
passed in reverse: the chain enters its second stage, then its first stage,
and leaves the first stage for what followed the second."""
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / 'lib'))
import netedit  # noqa: E402
import stripe_chain  # noqa: E402
from stripe_scan_chains import SYNC_STAGE  # noqa: E402


def first_stage(order):
    for index, name in enumerate(order[:-2]):
        match = SYNC_STAGE.match(name)
        if match and match.group(2) == 'first_stage' and order[index + 1].startswith(match.group(1) + '.data_out$'):
            return index
    return None


stripe, tile, output = sys.argv[1:4]
number, order = stripe_chain.first_chain(stripe_chain.chains(stripe, tile),
                                         lambda order: first_stage(order) is not None, 'a synchronizer')
index = first_stage(order)
first, second, after = order[index:index + 3]
text = netedit.read(stripe)
after_pin = 'SI' if 'SI' in dict(netedit.pins_of(text, after)[1]) else 'D'
into_first = netedit.pin_net(text, first, 'SI')
out_of_first = netedit.pin_net(text, first, 'QN')
out_of_second = netedit.pin_net(text, second, 'QN')
text = netedit.set_pin(text, second, 'SI', into_first)
text = netedit.set_pin(text, first, 'SI', out_of_second)
text = netedit.set_pin(text, after, after_pin, out_of_first)
netedit.write(output, text)
print(f'chain {number}: {second} now takes the chain before {first}, which passes it to {after} ({after_pin})')
