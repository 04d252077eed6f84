#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

from netlist import ParseError, read_cells, read_lef_sizes, read_verilog

HOLD_NAME = re.compile(r'^hold\d+$')
REPEATER = re.compile(r'^(BUFx|HB\d)')
ROW_END = re.compile(r'^u_row[01]_(west|east)\.')
BUS_PIN = re.compile(r'\.(\w+)\s*\(\s*\{(.*?)\}\s*\)', re.S)
INSTANCE_TEXT = re.compile(r'^\s*[\w$]+\s+(\\\S+|[\w$]+)\s*\((.*?)\)\s*;', re.S | re.M)
PORT_DECLARATION = re.compile(r'^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([\w$]+)\s*;', re.M)
CLASSES = [
    ('row_end_inputs', 'row-end bus inputs'),
    ('tile_north_inputs', 'tile north inputs'),
    ('tile_north_outputs', 'tile north outputs'),
    ('row_end_outputs', 'row-end bus outputs'),
    ('tile_bus', 'tile-to-tile bus'),
    ('test_modes', 'test-mode paths (test_hold stage)'),
    ('scan_hops', 'scan hops in the functional mode'),
    ('other', 'other'),
]


def read_lef_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            fields = line.split()
            if fields[:1] == ['MACRO']:
                macro = fields[1]
            elif macro and fields[:1] == ['PIN']:
                pin = fields[1]
            elif macro and pin and fields[:1] == ['DIRECTION']:
                directions[(macro, pin)] = fields[1]
            elif macro and fields[:2] == ['END', macro]:
                macro = pin = None
    return directions


def read_bus_pins(path, netlist):
    """Bit pins of concatenations, such as .ren_dst({a, b}), which the plain reader skips; the first is the top bit."""
    text = re.sub(r'//[^\n]*', '', Path(path).read_text())
    for instance, pins in INSTANCE_TEXT.findall(text):
        instance = instance.lstrip('\\')
        if '{' not in pins or instance not in netlist.cells:
            continue
        connections = netlist.cells[instance][1]
        for pin, nets in BUS_PIN.findall(pins):
            bits = [net.strip().lstrip('\\') for net in nets.split(',')]
            for index, net in enumerate(bits):
                connections[f'{pin}[{len(bits) - 1 - index}]'] = net or None


def read_ports(path):
    ports = {}
    for direction, high, low, name in PORT_DECLARATION.findall(Path(path).read_text()):
        if high:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f'{name}[{bit}]'] = direction
        else:
            ports[name] = direction
    return ports


class Graph:
    def __init__(self, netlist, ports, directions):
        self.cells = netlist.cells
        self.driver = {}
        self.loads = defaultdict(list)
        for name, direction in ports.items():
            if direction == 'input':
                self.driver[name] = ('port', name)
            else:
                self.loads[name].append(('port', name))
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if net is None or net.startswith("1'b"):
                    continue
                net = netlist.net(net)
                if directions.get((master, pin)) == 'OUTPUT':
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def is_repeater(self, name):
        return name != 'port' and REPEATER.match(self.cells[name][0])

    def output_net(self, name):
        return self.cells[name][1].get('Y')

    def endpoints(self, name):
        found, pending, seen = [], [self.output_net(name)], set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for load in self.loads.get(net, []):
                if self.is_repeater(load[0]):
                    pending.append(self.output_net(load[0]))
                else:
                    found.append(load)
        return found

    def start(self, name):
        while True:
            source = self.driver.get(self.cells[name][1].get('A'))
            if source is None:
                return ('none', '')
            if not self.is_repeater(source[0]):
                return source
            name = source[0]


def classify(graph, start, ends, test_hold):
    if test_hold:
        return 'test_modes'
    kinds = set()
    for end in ends:
        instance, pin = end
        if instance == 'port':
            if pin.startswith('scan_out'):
                kinds.add('scan_hops')
            elif pin.startswith('tile'):
                kinds.add('tile_north_outputs')
            elif pin.startswith('row'):
                kinds.add('row_end_outputs')
            else:
                kinds.add('other')
        elif pin == 'SI' or pin.startswith('scan_in') or start[0].startswith('scan_lockup'):
            kinds.add('scan_hops')
        elif ROW_END.match(instance) and start[0] == 'port' and start[1].startswith('row'):
            kinds.add('row_end_inputs')
        elif instance.startswith('u_tile') and start[0] == 'port' and start[1].startswith('tile'):
            kinds.add('tile_north_inputs')
        elif (instance.startswith('u_tile') and pin.startswith('bus_in')) or \
                (ROW_END.match(instance) and (start[0].startswith('u_tile') or ROW_END.match(start[0]))):
            kinds.add('tile_bus')
        else:
            kinds.add('other')
    if len(kinds) == 1:
        return kinds.pop()
    return 'other'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist', help='layout netlist whose hold buffers are counted')
    parser.add_argument('--lef', nargs='+', required=True, help='cell and block LEFs, for pin directions and sizes')
    parser.add_argument('--test-hold', nargs=2, metavar=('BEFORE', 'AFTER'),
                        help='netlists around the test-mode hold stage, whose buffers form a class of their own')
    parser.add_argument('--macro', nargs='*', default=[], help='hardened blocks, left out of the cell count and area')
    parser.add_argument('--rst', action='store_true', help='print the table as reStructuredText')
    arguments = parser.parse_args()

    try:
        netlist = read_verilog(arguments.netlist)
        ports = read_ports(arguments.netlist)
        read_bus_pins(arguments.netlist, netlist)
        directions = read_lef_directions(arguments.lef)
        sizes = read_lef_sizes(arguments.lef)
        test_hold = set()
        if arguments.test_hold:
            before = read_cells(arguments.test_hold[0])
            test_hold = {name for name in read_cells(arguments.test_hold[1]) if name not in before}
    except (OSError, ParseError) as error:
        print(f'cannot read the input: {error}')
        return 1

    graph = Graph(netlist, ports, directions)
    holds = [name for name in netlist.cells if HOLD_NAME.match(name)]
    counts, areas, masters, served = Counter(), Counter(), defaultdict(Counter), defaultdict(set)
    for name in holds:
        master = netlist.cells[name][0]
        ends = graph.endpoints(name)
        kind = classify(graph, graph.start(name), ends, name in test_hold)
        counts[kind] += 1
        areas[kind] += sizes.get(master, 0.0)
        masters[kind][master] += 1
        served[kind].update(ends)

    own = [master for master, _ in netlist.cells.values() if master not in arguments.macro]
    own_area = sum(sizes.get(master, 0.0) for master in own)
    print(f'{arguments.netlist}: {len(holds)} hold buffers of {len(own)} cells, '
          f'{sum(areas.values()):.1f} of {own_area:.1f} um2')
    rows = [(label, counts[key], len(served[key]), areas[key],
             ', '.join(f'{count} {master.replace("_ASAP7_75t", "")}' for master, count in masters[key].most_common(3)))
            for key, label in CLASSES]
    if arguments.rst:
        print('.. list-table::\n   :header-rows: 1\n')
        print('   * - Class\n     - Hold buffers\n     - Endpoints served\n     - Area (um2)\n     - Main cells')
        for label, count, ends, area, main in rows:
            print(f'   * - {label}\n     - {count:,}\n     - {ends:,}\n     - {area:.1f}\n     - {main or "-"}')
    else:
        for label, count, ends, area, main in rows:
            print(f'{label:<36} {count:>7} buffers {ends:>6} endpoints {area:>8.1f} um2  {main}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
