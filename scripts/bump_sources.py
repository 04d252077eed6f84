#!/usr/bin/env python3
"""Copies the bump array's feed points that the stripe's power grid step
writes (build/rename_stripe/bumps.toml) into the [power] tables of the
stripe's sign-off configurations, five points a line."""
import argparse
import re
import sys
from pathlib import Path

POINT = re.compile(r'\[\s*"(\w+)"\s*,\s*([-\d.]+)\s*,\s*([-\d.]+)\s*\]')


def sources(text, net):
    match = re.search(rf'^sources\.{net} = \[(.*?)^\]', text, re.S | re.M)
    if not match:
        raise ValueError(f'no sources.{net} list')
    points = POINT.findall(match.group(1))
    if not points:
        raise ValueError(f'sources.{net} holds no point')
    return match.span(), points


def written(net, points):
    lines = [f'sources.{net} = [']
    for start in range(0, len(points), 5):
        lines.append('  ' + ', '.join(f'["{layer}", {float(x):.3f}, {float(y):.3f}]' for layer, x, y in points[start:start + 5]) + ',')
    lines[-1] = lines[-1].rstrip(',')
    lines.append(']')
    return '\n'.join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('bumps', help='feed points written by the power grid step')
    parser.add_argument('configs', nargs='+', help='sign-off configurations to rewrite')
    arguments = parser.parse_args()
    try:
        grid = Path(arguments.bumps).read_text()
        wanted = {net: sources(grid, net)[1] for net in ('VDD', 'VSS')}
        for path in arguments.configs:
            text = Path(path).read_text()
            for net in ('VDD', 'VSS'):
                (start, end), old = sources(text, net)
                line_start = text.rfind('\n', 0, start) + 1
                text = text[:line_start] + written(net, wanted[net]) + text[end:]
                print(f'{path}: sources.{net} {len(old)} points replaced by {len(wanted[net])}')
            Path(path).write_text(text)
    except (OSError, ValueError) as error:
        print(f'FAIL  {error}')
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
