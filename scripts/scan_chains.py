#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

from netlist import ParseError, read_verilog

SCAN_FLOP = re.compile(r'^SDF[HL]x\d')
LOCKUP = re.compile(r'^DLLx\d')
BUFFER = re.compile(r'^(BUFx|HB\d)')
INVERTER = re.compile(r'^(INVx|CKINVDCx)')


def build_loads(netlist):
    loads = defaultdict(list)
    drivers = {}
    for name, (master, pins) in netlist.cells.items():
        for pin, net in pins.items():
            if net is None:
                continue
            net = netlist.net(net)
            if pin in ('Y', 'Q', 'QN', 'GCLK', 'CON', 'SN'):
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return loads, drivers


def scan_loads(netlist, loads, net, inverted=0, depth=0):
    """Scan inputs and lockup latch inputs that a net reaches through buffers
    and inverters, each with the number of inversions on the way."""
    found = []
    if depth > 64:
        raise ParseError(f'buffer loop behind {net}')
    for name, pin in loads.get(netlist.net(net), []):
        master, pins = netlist.cells[name]
        if SCAN_FLOP.match(master) and pin == 'SI':
            found.append((name, inverted))
        elif LOCKUP.match(master) and pin == 'D':
            found.append((name, inverted))
        elif (BUFFER.match(master) or INVERTER.match(master)) and pin == 'A':
            step = 1 if INVERTER.match(master) else 0
            found += scan_loads(netlist, loads, pins['Y'], inverted + step, depth + 1)
    return found


def other_loads(netlist, loads, net, depth=0):
    """Pins other than scan inputs that a net reaches through buffers and
    inverters."""
    found = []
    if depth > 64:
        raise ParseError(f'buffer loop behind {net}')
    for name, pin in loads.get(netlist.net(net), []):
        master, pins = netlist.cells[name]
        if (BUFFER.match(master) or INVERTER.match(master)) and pin == 'A':
            found += other_loads(netlist, loads, pins['Y'], depth + 1)
        elif not (SCAN_FLOP.match(master) and pin == 'SI'):
            found.append(f'{name}/{pin}')
    return found


def path_to_port(netlist, loads, net, port, inverted=0, depth=0):
    """Inversions from a net to an output port through buffers, or None."""
    net = netlist.net(net)
    if net == port or netlist.net(port) == net:
        return inverted
    if depth > 64:
        return None
    for name, pin in loads.get(net, []):
        master, pins = netlist.cells[name]
        if (BUFFER.match(master) or INVERTER.match(master)) and pin == 'A':
            step = 1 if INVERTER.match(master) else 0
            found = path_to_port(netlist, loads, pins['Y'], port, inverted + step, depth + 1)
            if found is not None:
                return found
    return None


def reaches_port(netlist, drivers, net, port):
    """Whether a net is driven from an input port through buffers alone.

    Repair may put a pair of inverters where a buffer was, so inverters
    count as long as the path inverts an even number of times.
    """
    inversions = 0
    for _ in range(64):
        net = netlist.net(net)
        if net == port:
            return inversions % 2 == 0
        if net not in drivers:
            return False
        name, pin = drivers[net]
        master, pins = netlist.cells[name]
        if INVERTER.match(master):
            inversions += 1
        elif not BUFFER.match(master):
            return False
        net = pins.get('A')
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('--top', default='rename_tile')
    parser.add_argument('--chains', type=int, default=12)
    parser.add_argument('--balance', type=float, default=0.02)
    parser.add_argument('--plusargs', help='expected lengths and inversions for the shift testbench')
    parser.add_argument('--order', help='each chain as a list of flops, scan input first')
    arguments = parser.parse_args()

    print(f'scan chains of {arguments.top} in {arguments.netlist}')
    try:
        netlist = read_verilog(arguments.netlist, arguments.top)
    except (OSError, ParseError) as error:
        print(f'FAIL  cannot read the netlist: {error}')
        return 1
    loads, drivers = build_loads(netlist)
    flops = {name for name, (master, _) in netlist.cells.items() if SCAN_FLOP.match(master)}
    print(f'info  {len(netlist.cells)} cells, {len(flops)} scan flops')

    failures = []
    chains = []
    seen = {}
    for j in range(arguments.chains):
        port_in = f'scan_in[{j}]'
        port_out = f'scan_out[{j}]'
        found = scan_loads(netlist, loads, port_in)

        # The functional constraints drop setup on the hops into scan_in,
        # which holds only if nothing but a scan input, ignored while
        # scan_en is low, reads it.
        foreign = other_loads(netlist, loads, port_in)
        if foreign:
            failures.append(f'chain {j}: {port_in} reaches {", ".join(foreign[:4])}, not only a scan input')
        order = []
        inversions = 0
        problem = None
        while True:
            if len(found) != 1:
                problem = f'{len(found)} scan loads after {order[-1] if order else port_in}'
                break
            name, inverted = found[0]
            master, pins = netlist.cells[name]
            inversions += inverted
            if LOCKUP.match(master):
                break
            if name in seen:
                problem = f'{name} already on chain {seen[name]}'
                break
            seen[name] = j
            order.append(name)

            # the flop stores SI and drives only QN, so each one inverts
            inversions += 1
            if not reaches_port(netlist, drivers, pins.get('SE'), 'scan_en'):
                failures.append(f'chain {j}: SE of {name} is not driven by scan_en through buffers')
            found = scan_loads(netlist, loads, pins['QN'])

        latch = None
        if problem is None:
            latch = found[0][0]
            tail = path_to_port(netlist, loads, netlist.cells[latch][1]['Q'], port_out)
            if tail is None:
                problem = f'lockup latch {latch} does not drive {port_out}'
            else:
                inversions += tail
        if problem:
            failures.append(f'chain {j}: {problem}')
        chains.append((j, order, inversions % 2, latch))

    print(f'{"chain":>5}  {"flops":>6}  {"inverting":>9}  lockup latch')
    for j, order, parity, latch in chains:
        print(f'{j:>5}  {len(order):>6}  {"yes" if parity else "no":>9}  {latch}')

    lengths = [len(order) for _, order, _, _ in chains]
    mean = sum(lengths) / len(lengths)
    spread = max(lengths) - min(lengths)
    limit = arguments.balance * mean
    print(f'info  {sum(lengths)} flops on chains, lengths {min(lengths)} to {max(lengths)}, '
          f'mean {mean:.1f}, spread {spread} ({100 * spread / mean if mean else 0:.2f}% of the mean)')

    if len(seen) != len(flops):
        failures.append(f'{len(flops) - len(seen)} scan flops on no chain')
    if min(lengths) == 0:
        failures.append('a chain holds no flop')
    if spread > limit:
        failures.append(f'chains differ by {spread} flops, over {100 * arguments.balance:.0f}% of the mean ({limit:.1f})')

    if arguments.plusargs and not failures:
        with open(arguments.plusargs, 'w') as handle:
            handle.write(f'+chains={arguments.chains}\n')
            for j, order, parity, _ in chains:
                handle.write(f'+length{j}={len(order)}\n+invert{j}={parity}\n')
    if arguments.order and not failures:
        with open(arguments.order, 'w') as handle:
            for j, order, _, _ in chains:
                handle.write(f'{j} ' + ' '.join(order) + '\n')

    for failure in failures:
        print(f'FAIL  {failure}')
    if failures:
        print(f'FAIL  {len(failures)} scan chain problems')
        return 1
    print(f'pass  {arguments.chains} chains traced from scan_in to scan_out, balanced within '
          f'{100 * arguments.balance:.0f}% of the mean')
    return 0


if __name__ == '__main__':
    sys.exit(main())
