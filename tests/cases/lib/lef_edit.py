#!/usr/bin/env python3
"""An abstract (LEF) with one pin changed: its shapes moved (--move DX DY, in
um), put on another layer (--layer NAME), or one shape of a supply pin moved
(--shape INDEX with --move)."""
import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('lef')
    parser.add_argument('output')
    parser.add_argument('--pin', required=True)
    parser.add_argument('--move', nargs=2, type=float, metavar=('DX', 'DY'))
    parser.add_argument('--layer')
    parser.add_argument('--shape', type=int, help='only the shape of this index, counted from 0 in file order')
    arguments = parser.parse_args()

    text = Path(arguments.lef).read_text()
    found = list(re.finditer(r'^(\s*PIN ' + re.escape(arguments.pin) + r'\s*\n)(.*?)(^\s*END '
                             + re.escape(arguments.pin) + r'\s*$)', text, re.M | re.S))
    if len(found) != 1:
        sys.exit(f'derive: {len(found)} pins {arguments.pin} in {arguments.lef}')
    body = found[0].group(2)
    shapes = 0
    changed = []

    def rect(match):
        nonlocal shapes
        index = shapes
        shapes += 1
        if arguments.move is None or (arguments.shape is not None and index != arguments.shape):
            return match.group(0)
        dx, dy = arguments.move
        x1, y1, x2, y2 = (float(value) for value in match.group(2).split())
        moved = f'{x1 + dx:.4f} {y1 + dy:.4f} {x2 + dx:.4f} {y2 + dy:.4f}'
        changed.append(f'RECT {match.group(2).strip()} to {moved}')
        return f'{match.group(1)}{moved}{match.group(3)}'

    body = re.sub(r'(RECT\s+)([-\d.]+\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+)(\s*;)', rect, body)
    if arguments.layer:
        layers = re.findall(r'LAYER\s+(\S+)\s*;', body)
        body = re.sub(r'(LAYER\s+)\S+(\s*;)', lambda match: f'{match.group(1)}{arguments.layer}{match.group(2)}', body)
        changed.append(f'layer {" ".join(sorted(set(layers)))} to {arguments.layer}')
    if not changed:
        sys.exit(f'derive: nothing changed in pin {arguments.pin} ({shapes} shapes)')
    start, end = found[0].span(2)
    Path(arguments.output).write_text(text[:start] + body + text[end:])
    print(f'pin {arguments.pin} of {arguments.lef}: ' + '; '.join(changed))


if __name__ == '__main__':
    main()
