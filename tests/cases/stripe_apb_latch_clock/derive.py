#!/usr/bin/env python3
"""Stripe netlist with chain 0's APB lockup latch clocked by the channel
latch's clock instead of the APB clock."""
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / 'lib'))
import netedit  # noqa: E402

stripe, output = sys.argv[1:3]
text = netedit.read(stripe)
clock = netedit.pin_net(text, 'scan_lockup_0', 'CLK')
old = netedit.pin_net(text, 'scan_lockup_apb_0', 'CLK')
netedit.write(output, netedit.set_pin(text, 'scan_lockup_apb_0', 'CLK', clock))
print(f'CLK of scan_lockup_apb_0 moved from {old} to {clock}, the clock of scan_lockup_0')
