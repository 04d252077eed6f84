#!/usr/bin/env python3
import argparse
import fnmatch
import re
import subprocess
import sys
import tempfile
from pathlib import Path

from netlist import IDENTIFIER, ParseError, plain, read_verilog
from scan_chains import BUFFER, INVERTER, LOCKUP, SCAN_FLOP, build_loads, reaches_port

TILE_ORDER = (0, 4, 1, 5, 2, 6, 3, 7)
PORT = '<port>'
CLOCK_GATE = re.compile(r'^ICGx\d')
SCANNED = ('u_apb_regs.*', 'g_config*', 'u_core_reset_sync.*', 'u_bus_reset_sync.*', 'u_row[01]_west*', 'u_row[01]_east*')
SYNC_STAGE = re.compile(r'^(.*)\.(first_stage|data_out)\$')

# Segments of a stitched chain, in the order they come from scan_in.
WEST, APB, APB_LATCH, SYNC, LATCH, TILES, EAST = range(7)
SEGMENTS = ('west register', 'APB register', 'APB lockup latch', 'synchronizer', 'lockup latch', 'tile',
            'east register')


def segment_of(name):
    """Segment of an own scan flop or lockup latch, by its name."""
    if name.startswith('scan_lockup_apb_'):
        return APB_LATCH
    if name.startswith('scan_lockup_'):
        return LATCH
    if name.startswith('u_apb_regs.'):
        return APB
    if SYNC_STAGE.match(name):
        return SYNC
    if re.match(r'u_row[01]_west', name):
        return WEST
    if re.match(r'u_row[01]_east', name):
        return EAST
    return None


def clock_root(netlist, drivers, net):
    """The net behind a clock pin's buffers, inverters and clock gates."""
    for _ in range(256):
        net = netlist.net(net)
        if net not in drivers:
            return net
        name, pin = drivers[net]
        master, pins = netlist.cells[name]
        if BUFFER.match(master) or INVERTER.match(master):
            net = pins.get('A')
        elif CLOCK_GATE.match(master):
            net = pins.get('CLK')
        else:
            return net
        if net is None:
            return None
    return None


def declared_widths(text):
    """Ports and wires declared as vectors, with their bounds."""
    widths = {}
    for match in re.finditer(r'\b(?:input|output|inout|wire)\s+(?:wire\s+)?\[(\d+):(\d+)\]\s*([^;]+);', text):
        for name in match.group(3).split(','):
            widths[plain(name)] = (int(match.group(1)), int(match.group(2)))
    return widths


def expand(expression, widths):
    """Bits of a pin expression, most significant first."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith('{'):
        if not expression.endswith('}'):
            raise ParseError(f'unbalanced concatenation {expression[:60]}')
        bits = []
        for part in split_top(expression[1:-1]):
            bits += expand(part, widths)
        return bits
    constant = re.fullmatch(r"(\d+)'[bB]([01xzXZ_]+)", expression)
    if constant:
        value = constant.group(2).replace('_', '')
        return [f"1'b{bit}" for bit in value.rjust(int(constant.group(1)), '0')]
    match = re.fullmatch(r'(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[(\d+)(?::(\d+))?\])?', expression)
    if not match:
        raise ParseError(f'cannot read pin expression {expression[:60]}')
    name = plain(match.group(1))
    high, low = match.group(2), match.group(3)
    if high is not None and low is None:
        return [f'{name}[{high}]']
    if high is None:
        if name not in widths:
            return [name]
        high, low = widths[name]
    high, low = int(high), int(low)
    step = -1 if high >= low else 1
    return [f'{name}[{bit}]' for bit in range(high, low + step, step)]


def split_top(text):
    parts, depth, start = [], 0, 0
    for position, character in enumerate(text):
        if character == '{':
            depth += 1
        elif character == '}':
            depth -= 1
        elif character == ',' and depth == 0:
            parts.append(text[start:position])
            start = position + 1
    parts.append(text[start:])
    return [part for part in parts if part.strip()]


def macro_pins(text, module, port_widths, widths):
    """Pin bit to net of every instance of a macro, bus pins taken bit by bit."""
    instances = {}
    pattern = re.compile(r'^\s*' + re.escape(module) + r'\s+(' + IDENTIFIER + r')\s*\((.*?)\)\s*;', re.S | re.M)
    for match in pattern.finditer(text):
        pins = {}
        body = match.group(2)
        for pin in re.finditer(r'\.\s*(\\\S+|\w+)\s*\(', body):
            depth, position = 1, pin.end()
            while depth and position < len(body):
                depth += {'(': 1, ')': -1}.get(body[position], 0)
                position += 1
            if depth:
                raise ParseError(f'{plain(match.group(1))}: unbalanced pin {pin.group(1)}')
            name = plain(pin.group(1))
            bits = expand(body[pin.end():position - 1], widths)
            if name in port_widths:
                high, low = port_widths[name]
                step = -1 if high >= low else 1
                names = [f'{name}[{bit}]' for bit in range(high, low + step, step)]
                if bits and len(bits) != len(names):
                    raise ParseError(f'{plain(match.group(1))}: {len(bits)} nets on {len(names)}-bit pin {name}')
            else:
                names = [name]
            for pin_name, net in zip(names, bits):
                pins[pin_name] = net
        instances[plain(match.group(1))] = pins
    return instances


def module_body(text, module):
    text = re.sub(r'//[^\n]*', '', text)
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    found = re.findall(r'\bmodule\s+' + re.escape(module) + r'\s*[(;](.*?)\bendmodule\b', text, re.S)
    if not found:
        raise ParseError(f'no module {module}')
    return found[-1]


def trace_tile(path, chains, folder):
    """Runs the tile tracer on the tile netlist and returns its lengths and inversions."""
    arguments = Path(folder) / 'tile.args'
    result = subprocess.run([sys.executable, str(Path(__file__).with_name('scan_chains.py')), str(path),
                             '--chains', str(chains), '--plusargs', str(arguments)],
                            capture_output=True, text=True)
    print(result.stdout, end='')
    if result.returncode != 0 or not arguments.exists():
        print(result.stderr, end='')
        return None
    values = dict(line[1:].split('=') for line in arguments.read_text().split())
    return [(int(values[f'length{j}']), int(values[f'invert{j}'])) for j in range(chains)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('stripe')
    parser.add_argument('tile')
    parser.add_argument('--top', default='rename_stripe')
    parser.add_argument('--tile-module', default='rename_tile')
    parser.add_argument('--chains', type=int, default=12)
    parser.add_argument('--balance', type=float, default=0.02)
    parser.add_argument('--unstitched', action='store_true',
                        help='a netlist before scan stitching, with the tiles chained directly')
    parser.add_argument('--plusargs', help='expected lengths and inversions for the shift testbench')
    parser.add_argument('--order', help='each chain as its own flops, latch and tiles, scan input first')
    arguments = parser.parse_args()

    # tile chains
    with tempfile.TemporaryDirectory() as folder:
        tile_chains = trace_tile(arguments.tile, arguments.chains, folder)
    if tile_chains is None:
        print('FAIL  the tile chains do not trace')
        return 1

    # stripe netlist, with the tiles' bus pins bit by bit
    print(f'scan chains of {arguments.top} in {arguments.stripe}')
    try:
        netlist = read_verilog(arguments.stripe, arguments.top)
        body = module_body(Path(arguments.stripe).read_text(), arguments.top)
        port_widths = declared_widths(module_body(Path(arguments.tile).read_text(), arguments.tile_module))
        tiles = macro_pins(body, arguments.tile_module, port_widths, declared_widths(body))
        assigns = len(re.findall(r'^\s*assign\b', body, re.M))
        if assigns != len(netlist.aliases):
            raise ParseError(f'read {len(netlist.aliases)} of {assigns} assign statements')
    except (OSError, ParseError) as error:
        print(f'FAIL  cannot read the netlists: {error}')
        return 1
    unread = {name for name, (master, _) in netlist.cells.items() if master == arguments.tile_module} - set(tiles)
    if unread:
        print(f'FAIL  cannot read the pins of {" ".join(sorted(unread))}')
        return 1
    for name, pins in tiles.items():
        netlist.cells[name] = (arguments.tile_module, pins)

    # tile outputs drive their nets
    loads, drivers = build_loads(netlist)
    for name, pins in tiles.items():
        for pin, net in pins.items():
            if pin.startswith('scan_out[') and net is not None:
                net = netlist.net(net)
                loads[net] = [load for load in loads[net] if load != (name, pin)]
                drivers[net] = (name, pin)

    outputs = {netlist.net(f'scan_out[{j}]'): f'scan_out[{j}]' for j in range(arguments.chains)}
    flops = {name for name, (master, _) in netlist.cells.items() if SCAN_FLOP.match(master)}
    print(f'info  {len(netlist.cells) - len(tiles)} cells, {len(flops)} own scan flops, '
          f'{len(tiles)} instances of {arguments.tile_module}')

    def scan_loads(net, inverted=0, depth=0):
        if depth > 64:
            raise ParseError(f'buffer loop behind {net}')
        net = netlist.net(net)
        found = [(PORT, outputs[net], inverted)] if net in outputs else []
        for name, pin in loads.get(net, []):
            master, pins = netlist.cells[name]
            if SCAN_FLOP.match(master) and pin == 'SI':
                found.append((name, pin, inverted))
            elif LOCKUP.match(master) and pin == 'D':
                found.append((name, pin, inverted))
            elif master == arguments.tile_module and pin.startswith('scan_in['):
                found.append((name, pin, inverted))
            elif (BUFFER.match(master) or INVERTER.match(master)) and pin == 'A':
                step = 1 if INVERTER.match(master) else 0
                found += scan_loads(pins['Y'], inverted + step, depth + 1)
        return found

    failures = []
    expected_tiles = [f'u_tile{n}' for n in TILE_ORDER]
    for name in expected_tiles:
        if name not in tiles:
            failures.append(f'no instance {name} of {arguments.tile_module}')
        elif not reaches_port(netlist, drivers, tiles[name].get('scan_en'), 'scan_en'):
            failures.append(f'scan_en of {name} is not driven by scan_en through buffers')
    if failures:
        for failure in failures:
            print(f'FAIL  {failure}')
        return 1

    # registers that the chains must pass, with no plain flop left among them
    if not arguments.unstitched:
        plain_flops = sorted(name for name, (master, _) in netlist.cells.items()
                             if re.match(r'^(DFF|SDF)', master) and not SCAN_FLOP.match(master)
                             and any(fnmatch.fnmatchcase(name, pattern) for pattern in SCANNED))
        if plain_flops:
            failures.append(f'{len(plain_flops)} registers to be scanned are plain flops, such as '
                            f'{" ".join(plain_flops[:5])}')
        strays = sorted(name for name in flops if segment_of(name) is None)
        if strays:
            failures.append(f'{len(strays)} own scan flops belong to no chain segment, such as {" ".join(strays[:5])}')

    # stripe chains
    chains = []
    seen = {}
    for j in range(arguments.chains):
        segments = {segment: [] for segment in range(len(SEGMENTS))}
        at = WEST
        inversions = 0
        problem = None
        net = f'scan_in[{j}]'
        last = net
        while problem is None:
            try:
                found = scan_loads(net)
            except ParseError as error:
                problem = str(error)
                break
            if len(found) != 1:
                problem = f'{len(found)} scan loads after {last}'
                break
            name, pin, inverted = found[0]
            inversions += inverted
            if name == PORT:
                if pin != f'scan_out[{j}]':
                    problem = f'{last} reaches {pin}'
                break
            master, pins = netlist.cells[name]
            if SCAN_FLOP.match(master) or LOCKUP.match(master):
                segment = segment_of(name)
                if segment is None or (SCAN_FLOP.match(master) and segment in (APB_LATCH, LATCH)):
                    problem = f'{name} belongs to no chain segment'
                    break
                if name in seen:
                    problem = f'{name} already on chain {seen[name]}'
                    break
                seen[name] = j
            else:
                if pin != f'scan_in[{j}]':
                    problem = f'{last} enters {name} on {pin}'
                    break
                segment = TILES
            if segment < at:
                problem = f'{SEGMENTS[segment]} {name} after {SEGMENTS[at]} {last}'
                break
            if segment in (APB_LATCH, LATCH) and segments[segment]:
                problem = f'second {SEGMENTS[segment]} {name}'
                break
            at = segment
            segments[segment].append(name)

            # A synchronizer's first stage must pass the chain to its own second stage, or it would feed more.
            first = SYNC_STAGE.match(last)
            if first and first.group(2) == 'first_stage' and not name.startswith(first.group(1) + '.data_out$'):
                problem = f'synchronizer first stage {last} passes the chain to {name}, not to its second stage'
                break

            if SCAN_FLOP.match(master):
                # the flop stores SI and drives only QN, so each one inverts
                inversions += 1
                if not reaches_port(netlist, drivers, pins.get('SE'), 'scan_en'):
                    failures.append(f'chain {j}: SE of {name} is not driven by scan_en through buffers')
                net = pins.get('QN')
            elif LOCKUP.match(master):
                net = pins.get('Q')
            else:
                if name in segments[TILES][:-1] or len(segments[TILES]) > len(expected_tiles):
                    problem = f'{name} passed twice'
                    break
                inversions += tile_chains[j][1]
                net = pins.get(f'scan_out[{j}]')
            if net is None:
                problem = f'{name} drives no net'
            last = name

        # each lockup latch runs on the clock of the registers that launch into it
        if problem is None and not arguments.unstitched:
            for latch_segment, source_segment in ((APB_LATCH, APB), (LATCH, SYNC)):
                if not segments[latch_segment] or not segments[source_segment]:
                    continue
                latch_name = segments[latch_segment][0]
                source = segments[source_segment][-1]
                latch_root = clock_root(netlist, drivers, netlist.cells[latch_name][1].get('CLK'))
                source_root = clock_root(netlist, drivers, netlist.cells[source][1].get('CLK'))
                if latch_root is None or latch_root != source_root:
                    problem = (f'{latch_name} is clocked from {latch_root}, and {source} of its domain from '
                               f'{source_root}')
                    break

        if problem is None:
            apb_latch = segments[APB_LATCH][0] if segments[APB_LATCH] else None
            latch = segments[LATCH][0] if segments[LATCH] else None
            if segments[TILES] != expected_tiles:
                problem = 'tiles in the order ' + ' '.join(segments[TILES]) + ', not ' + ' '.join(expected_tiles)
            elif arguments.unstitched:
                pass
            elif latch != f'scan_lockup_{j}':
                problem = f'lockup latch before the tiles is {latch}, not scan_lockup_{j}'
            elif not segments[APB]:
                problem = 'no APB register'
            elif apb_latch != f'scan_lockup_apb_{j}':
                problem = f'lockup latch after the APB registers is {apb_latch}, not scan_lockup_apb_{j}'
            elif not segments[WEST] or not segments[EAST]:
                problem = 'no west or no east register (only a netlist before stitching may have none)'
        if problem:
            failures.append(f'chain {j}: {problem}')
        chains.append((j, segments, 8 * tile_chains[j][0], inversions % 2))

    print(f'{"chain":>5}  {"west":>5}  {"apb":>4}  {"sync":>4}  {"east":>5}  {"tiles":>6}  {"total":>6}  '
          f'{"inverting":>9}  lockup latches')
    lengths = []
    for j, segments, tile_flops, parity in chains:
        own = [len(segments[segment]) for segment in (WEST, APB, SYNC, EAST)]
        total = sum(own) + tile_flops
        lengths.append(total)
        latches = ' '.join(segments[APB_LATCH] + segments[LATCH]) or '-'
        print(f'{j:>5}  {own[0]:>5}  {own[1]:>4}  {own[2]:>4}  {own[3]:>5}  {tile_flops:>6}  {total:>6}  '
              f'{"yes" if parity else "no":>9}  {latches}')

    mean = sum(lengths) / len(lengths)
    spread = max(lengths) - min(lengths)
    limit = arguments.balance * mean
    own_flops = sum(1 for name in seen if name in flops)
    print(f'info  {sum(lengths)} flops on chains ({own_flops} own: '
          + ', '.join(f'{sum(len(c[1][s]) for c in chains)} {SEGMENTS[s]}s' for s in (WEST, APB, SYNC, EAST))
          + f'), lengths {min(lengths)} to {max(lengths)}, mean {mean:.1f}, spread {spread} '
          f'({100 * spread / mean if mean else 0:.2f}% of the mean)')

    if own_flops != len(flops):
        missing = sorted(flops - set(seen))
        failures.append(f'{len(missing)} own scan flops on no chain, such as {" ".join(missing[:5])}')
    if spread > limit:
        failures.append(f'chains differ by {spread} flops, over {100 * arguments.balance:.0f}% of the mean ({limit:.1f})')

    if arguments.plusargs and not failures:
        with open(arguments.plusargs, 'w') as handle:
            handle.write(f'+chains={arguments.chains}\n')
            for (j, _, _, parity), length in zip(chains, lengths):
                handle.write(f'+length{j}={length}\n+invert{j}={parity}\n')
    if arguments.order and not failures:
        with open(arguments.order, 'w') as handle:
            for j, segments, _, _ in chains:
                order = [name for segment in range(len(SEGMENTS)) for name in segments[segment]]
                handle.write(f'{j} ' + ' '.join(order) + '\n')

    for failure in failures:
        print(f'FAIL  {failure}')
    if failures:
        print(f'FAIL  {len(failures)} scan chain problems')
        return 1
    print(f'pass  {arguments.chains} chains traced from scan_in through the APB registers, synchronizers and tiles '
          f'to scan_out, balanced within {100 * arguments.balance:.0f}% of the mean')
    return 0


if __name__ == '__main__':
    sys.exit(main())
