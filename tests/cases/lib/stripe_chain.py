"""The stripe's chains as scripts/stripe_scan_chains.py traces them, with the
segment of each own flop and latch."""
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netedit  # noqa: E402
from stripe_scan_chains import APB, SYNC, segment_of  # noqa: E402,F401


def chains(stripe, tile):
    return netedit.stripe_chains(stripe, tile)


def apb_registers(order):
    return [name for name in order if segment_of(name) == APB]


def first_chain(all_chains, test, what):
    for number in sorted(all_chains):
        if test(all_chains[number]):
            return number, all_chains[number]
    sys.exit(f'derive: no chain has {what}')
