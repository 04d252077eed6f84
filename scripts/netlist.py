import gzip
import re
from pathlib import Path

IDENTIFIER = r'(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)'
INSTANCE = re.compile(r'^\s*(' + IDENTIFIER + r')\s+(' + IDENTIFIER + r')\s*\((.*?)\)\s*;', re.S | re.M)
PIN = re.compile(r'\.(\w+)\s*\(\s*(' + IDENTIFIER + r'|1\'b[01])?\s*\)')
ASSIGN = re.compile(r'^\s*assign\s+(' + IDENTIFIER + r')\s*=\s*(' + IDENTIFIER + r'|1\'b[01])\s*;', re.M)
KEYWORDS = {'module', 'input', 'output', 'inout', 'wire', 'assign', 'endmodule', 'reg'}


class ParseError(Exception):
    pass


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith('\\') else name


class Netlist:
    def __init__(self, top):
        self.top = top
        self.cells = {}
        self.aliases = {}

    def net(self, name):
        seen = set()
        while name in self.aliases and name not in seen:
            seen.add(name)
            name = self.aliases[name]
        return name


def read_verilog(path, top=None):
    text = Path(path).read_text()
    text = re.sub(r'//[^\n]*', '', text)
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    modules = re.findall(r'\bmodule\s+(\S+?)\s*[(;](.*?)\bendmodule\b', text, re.S)
    if not modules:
        raise ParseError(f'{path}: no module')
    found = [body for name, body in modules if top is None or name == top]
    if not found:
        raise ParseError(f'{path}: no module {top}')
    name = top or modules[-1][0]
    body = found[-1]
    netlist = Netlist(name)

    for match in ASSIGN.finditer(body):
        netlist.aliases[plain(match.group(1))] = plain(match.group(2))

    statements = 0
    for match in INSTANCE.finditer(body):
        master, instance, pins = match.groups()
        if master in KEYWORDS:
            continue
        connections = {}
        for pin, net in PIN.findall(pins):
            connections[pin] = plain(net) if net else None
        netlist.cells[plain(instance)] = (master, connections)
        statements += 1

    # every instance statement must have been read
    expected = len(re.findall(r'\)\s*\)\s*;', body))
    if statements < expected:
        raise ParseError(f'{path}: read {statements} of {expected} instances')
    return netlist


def read_def_components(path):
    components = {}
    opener = gzip.open if str(path).endswith('.gz') else open
    with opener(path, 'rt') as handle:
        inside = False
        for line in handle:
            if line.startswith('COMPONENTS'):
                inside = True
                declared = int(line.split()[1])
                continue
            if inside and line.startswith('END COMPONENTS'):
                break
            if inside:
                fields = line.split()
                if fields and fields[0] == '-':
                    components[plain(fields[1])] = fields[2]
    if not components:
        raise ParseError(f'{path}: no COMPONENTS')
    if len(components) != declared:
        raise ParseError(f'{path}: read {len(components)} of {declared} components')
    return components


def read_cells(path):
    """Instance name to master, from a netlist or a DEF."""
    if str(path).endswith(('.def', '.def.gz')):
        return read_def_components(path)
    return {name: master for name, (master, _) in read_verilog(path).cells.items()}


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            fields = line.split()
            if fields[:1] == ['MACRO']:
                macro = fields[1]
            elif macro and fields[:1] == ['SIZE']:
                sizes[macro] = float(fields[1]) * float(fields[3])
            elif macro and fields[:2] == ['END', macro]:
                macro = None
    if not sizes:
        raise ParseError('no cell sizes in ' + ' '.join(map(str, paths)))
    return sizes


PHYSICAL = re.compile(r'^(TAPCELL|FILLER|FILLERxp5|DECAP)')


def is_physical(master):
    return bool(PHYSICAL.match(master))


def flavour(master):
    match = re.search(r'_ASAP7_75t_(R|L|SL)$', master)
    return match.group(1) if match else None
