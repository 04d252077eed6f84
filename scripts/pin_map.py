#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

EDGES = ('north', 'south', 'west', 'east')

# Tile interfaces and row buses are listed as whole groups, and every other
# port by its own name with the bit index taken off.
GROUPS = (
    (re.compile(r'^(tile\d+_(?:dec|ren|rel|br))_'), r'\1_*'),
    (re.compile(r'^(row\d+_bus_(?:in|out))_'), r'\1_*'),
)


class DefError(Exception):
    pass


def group_of(name):
    for pattern, replacement in GROUPS:
        match = pattern.match(name)
        if match:
            return match.expand(replacement)
    return re.sub(r'\[\d+\]$', '', name)


def transform(rect, orientation, origin):
    (x0, y0), (x1, y1) = rect
    corners = [(x0, y0), (x1, y1)]
    turned = []
    for x, y in corners:
        if orientation == 'N':
            point = (x, y)
        elif orientation == 'S':
            point = (-x, -y)
        elif orientation == 'E':
            point = (y, -x)
        elif orientation == 'W':
            point = (-y, x)
        elif orientation == 'FN':
            point = (-x, y)
        elif orientation == 'FS':
            point = (x, -y)
        elif orientation == 'FE':
            point = (y, x)
        elif orientation == 'FW':
            point = (-y, -x)
        else:
            raise DefError(f'unknown orientation {orientation}')
        turned.append((point[0] + origin[0], point[1] + origin[1]))
    xs = [point[0] for point in turned]
    ys = [point[1] for point in turned]
    return min(xs), min(ys), max(xs), max(ys)


def read_def(path):
    with open(path) as handle:
        text = handle.read()

    design = re.search(r'^\s*DESIGN\s+(\S+)\s*;', text, re.M)
    units = re.search(r'^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;', text, re.M)
    die = re.search(r'^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;', text, re.M)
    if not design or not units or not die:
        raise DefError('no DESIGN, UNITS or two-corner DIEAREA statement')
    section = re.search(r'^\s*PINS\s+(\d+)\s*;(.*?)^\s*END\s+PINS\b', text, re.M | re.S)
    if not section:
        raise DefError('no PINS section')

    declared = int(section.group(1))
    statements = [part for part in re.split(r'^\s*-\s+', section.group(2), flags=re.M) if part.strip()]
    if declared == 0 or len(statements) != declared:
        raise DefError(f'the PINS section declares {declared} pins and holds {len(statements)}')

    pins = []
    for statement in statements:
        name = statement.split()[0]
        if re.search(r'\+\s*USE\s+(POWER|GROUND)\b', statement):
            continue
        direction = re.search(r'\+\s*DIRECTION\s+(\w+)', statement)
        layers = re.findall(r'\+\s*LAYER\s+(\S+)(?:\s+\w+\s+\d+)*\s*'
                            r'\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)', statement)
        places = re.findall(r'\+\s*(?:FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)', statement)
        if not layers or len(places) != len(layers):
            raise DefError(f'pin {name} has {len(layers)} shapes and {len(places)} placements')
        for (layer, *corners), (x, y, orientation) in zip(layers, places):
            rect = ((int(corners[0]), int(corners[1])), (int(corners[2]), int(corners[3])))
            box = transform(rect, orientation, (int(x), int(y)))
            pins.append({'name': name, 'direction': direction.group(1).lower() if direction else '',
                         'layer': layer, 'box': box})
    if not pins:
        raise DefError('the PINS section holds no signal pins')

    scale = int(units.group(1))
    die_box = tuple(int(value) for value in die.groups())
    return design.group(1), scale, die_box, pins


def edge_of(box, die):
    x0, y0, x1, y1 = box
    dx0, dy0, dx1, dy1 = die
    touching = [edge for edge, hit in (('north', y1 == dy1), ('south', y0 == dy0),
                                       ('west', x0 == dx0), ('east', x1 == dx1)) if hit]
    if len(touching) != 1:
        return None
    return touching[0]


def directions(found):
    kinds = sorted(found)
    if kinds == ['input']:
        return 'in'
    if kinds == ['output']:
        return 'out'
    return 'in, out'


def table(edge, rows, scale):
    along = 'x' if edge in ('north', 'south') else 'y'
    lines = [
        '.. list-table::',
        '   :header-rows: 1',
        '',
        '   * - Group',
        '     - Dir',
        '     - Layer',
        '     - Pins',
        f'     - From ({along}, um)',
        f'     - To ({along}, um)',
    ]
    for row in rows:
        lines += [
            f'   * - ``{row["group"]}``',
            f'     - {directions(row["directions"])}',
            f'     - {row["layer"]}',
            f'     - {row["count"]:,}',
            f'     - {row["low"] / scale:.3f}',
            f'     - {row["high"] / scale:.3f}',
        ]
    return lines


def render(design, scale, die, pins, source):
    by_edge = defaultdict(dict)
    strays = []
    for pin in pins:
        edge = edge_of(pin['box'], die)
        if edge is None:
            strays.append(pin['name'])
            continue
        x0, y0, x1, y1 = pin['box']
        low, high = (x0, x1) if edge in ('north', 'south') else (y0, y1)
        key = (group_of(pin['name']), pin['layer'])
        row = by_edge[edge].setdefault(key, {'group': key[0], 'layer': key[1], 'count': 0, 'low': low,
                                             'high': high, 'directions': set()})
        row['count'] += 1
        row['low'] = min(row['low'], low)
        row['high'] = max(row['high'], high)
        row['directions'].add(pin['direction'])
    if strays:
        raise DefError(f'{len(strays)} pins lie on no single die edge, such as {", ".join(strays[:5])}')

    width = (die[2] - die[0]) / scale
    height = (die[3] - die[1]) / scale
    total = sum(row['count'] for rows in by_edge.values() for row in rows.values())
    lines = [
        f'.. Generated by scripts/pin_map.py from {source} (make pin-map). Do not edit by hand.',
        '',
        '===========',
        'Stripe pins',
        '===========',
        '',
        f'``{design}`` is {width:.3f} x {height:.3f} um, with its origin at the south-west corner, and has '
        f'{total:,} signal pins. Each table lists the pins of one edge by group and layer, in order along the edge. '
        'The span runs from the lower edge of the first pin shape to the upper edge of the last, so the pins of '
        'one group and layer lie within it, interleaved with those of the other layer.',
    ]
    for edge in EDGES:
        rows = sorted(by_edge.get(edge, {}).values(), key=lambda row: (row['low'], row['group'], row['layer']))
        count = sum(row['count'] for row in rows)
        title = f'{edge.capitalize()} edge'
        lines += ['', title, '-' * len(title), '']
        if not rows:
            lines.append('The edge has no pins.')
            continue
        lines += [f'{count:,} pins.', '']
        lines += table(edge, rows, scale)
    return '\n'.join(lines) + '\n'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('layout', help="the stripe's final DEF")
    parser.add_argument('-o', '--output', required=True)
    arguments = parser.parse_args()

    try:
        design, scale, die, pins = read_def(arguments.layout)
        text = render(design, scale, die, pins, arguments.layout)
    except (OSError, DefError) as error:
        print(f'FAIL  {arguments.layout}: {error}', file=sys.stderr)
        return 1

    # written whole or not at all, so a failed run leaves the last good map
    partial = arguments.output + '.new'
    with open(partial, 'w') as handle:
        handle.write(text)
    os.replace(partial, arguments.output)
    print(f'wrote {arguments.output}: {len(pins):,} pins of {design}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
