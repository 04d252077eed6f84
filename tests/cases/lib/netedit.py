"""Small edits of a gate-level netlist, and the scan chains as the project's
own tracers give them, for the cases that derive a bad netlist."""
import re
import subprocess
import sys
import tempfile
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parents[3] / 'scripts'
sys.path.insert(0, str(SCRIPTS))

from netlist import read_verilog  # noqa: E402
from scan_chains import BUFFER, INVERTER, build_loads  # noqa: E402

PIN = re.compile(r'\.(\w+)\s*\(([^()]*)\)')


def read(path):
    return Path(path).read_text()


def write(path, text):
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text(text)


def _statement(text, name):
    """Start and end (after the ';') of the instance statement of NAME."""
    if re.fullmatch(r'[A-Za-z_][\w$]*', name):
        written = re.escape(name) + r'\s*\('
    else:
        written = re.escape('\\' + name) + r'\s+\('
    found = [match for match in re.finditer(r'^[ \t]*[\w$]+[ \t]+' + written, text, re.M)]
    if len(found) != 1:
        sys.exit(f'derive: {len(found)} instance statements named {name}')
    start = found[0].start()
    return start, text.index(';', start) + 1


def pins_of(text, name):
    """Master and pins of an instance, in their order."""
    start, end = _statement(text, name)
    body = text[start:end]
    master = body.split()[0]
    pins = body[body.index('(') + 1:body.rindex(')')]
    return master, [(pin, net.strip()) for pin, net in PIN.findall(pins)]


def rewrite(text, name, master=None, pins=None):
    """The instance statement written again with another master or pins."""
    start, end = _statement(text, name)
    old_master, old_pins = pins_of(text, name)
    master = master or old_master
    pins = old_pins if pins is None else pins
    written = (name if re.fullmatch(r'[A-Za-z_][\w$]*', name) else '\\' + name) + ' '
    # an escaped name ends at white space, so one is kept before the ')'
    pins = [(pin, net + ' ' if net.startswith('\\') else net) for pin, net in pins]
    statement = f' {master} {written}(' + ',\n    '.join(f'.{pin}({net})' for pin, net in pins) + ');'
    return text[:start] + statement + text[end:]


def set_pin(text, name, pin, net):
    """PIN of NAME connected to NET ('' leaves it open)."""
    master, pins = pins_of(text, name)
    if pin not in dict(pins):
        sys.exit(f'derive: {name} ({master}) has no pin {pin}')
    return rewrite(text, name, pins=[(p, net if p == pin else n) for p, n in pins])


def pin_net(text, name, pin):
    return dict(pins_of(text, name)[1])[pin]


def port_register(path, top, port, through=None):
    """The register that drives an output port through buffers and inverters.
    With THROUGH, a regular expression, the search also passes the inputs of
    any gate, nearest first, and takes the first register whose name
    matches it, for an output gated by a reset."""
    netlist = read_verilog(path, top)
    _, drivers = build_loads(netlist)
    if through is None:
        net = netlist.net(port)
        for _ in range(32):
            if net not in drivers:
                sys.exit(f'derive: nothing drives {net} behind {port}')
            name, _ = drivers[net]
            master, pins = netlist.cells[name]
            if BUFFER.match(master) or INVERTER.match(master):
                net = netlist.net(pins['A'])
                continue
            if re.match(r'^(DFF|SDF|ASYNC_DFF)', master):
                return name, master
            sys.exit(f'derive: {port} is driven by {name} ({master}), not by a register through buffers')
        sys.exit(f'derive: no register behind {port}')
    pattern = re.compile(through)
    level = [netlist.net(port)]
    seen = set(level)
    for _ in range(8):
        following = []
        for net in level:
            if net not in drivers:
                continue
            name, output = drivers[net]
            master, pins = netlist.cells[name]
            if re.match(r'^(DFF|SDF|ASYNC_DFF)', master):
                if pattern.search(name):
                    return name, master
                continue
            for pin, source in pins.items():
                if source is None:
                    continue
                source = netlist.net(source)
                if pin != output and source not in seen:
                    seen.add(source)
                    following.append(source)
        level = following
    sys.exit(f'derive: no register matching {through} within 8 gates of {port}')


def _order(command, folder):
    order = Path(folder) / 'order.txt'
    result = subprocess.run([sys.executable, *command, '--order', str(order)], capture_output=True, text=True)
    if result.returncode != 0 or not order.exists():
        print(result.stdout[-3000:], result.stderr[-3000:])
        sys.exit('derive: the good netlist does not trace, so no chain to break')
    return {int(line.split()[0]): line.split()[1:] for line in order.read_text().splitlines()}


def tile_chains(netlist):
    """Flops of each chain of a tile netlist, scan input first, by scripts/scan_chains.py."""
    with tempfile.TemporaryDirectory() as folder:
        return _order([str(SCRIPTS / 'scan_chains.py'), str(netlist)], folder)


def stripe_chains(stripe, tile):
    """Flops, latches and tiles of each stripe chain, by scripts/stripe_scan_chains.py."""
    with tempfile.TemporaryDirectory() as folder:
        return _order([str(SCRIPTS / 'stripe_scan_chains.py'), str(stripe), str(tile)], folder)
