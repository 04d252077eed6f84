#!/usr/bin/env python3
"""File list and simulator options of a level's bench, from its design file.

Writes files.f (the kit's cell models, the sources and the bench files, in the
design file's order), its top and its timescale into the run folder. A
file given with --replace stands in for the source or bench file of the same
name, and must match one."""
import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('design')
    parser.add_argument('--replace', nargs='*', default=[])
    parser.add_argument('--models', nargs='*', default=[])
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    design = json.loads(Path(arguments.design).read_text())
    bench = design['bench']
    files = design['files'] + bench['files']
    replacements = {Path(path).name: path for path in arguments.replace}
    unused = set(replacements) - {Path(path).name for path in files}
    if unused:
        sys.exit(f'FAIL  {", ".join(sorted(unused))} replace no file of {arguments.design}')
    listed = arguments.models + [replacements.get(Path(path).name, path) for path in files]
    for path in arguments.replace:
        print(f'info  {path} stands in for the file of that name')
    out = Path(arguments.out)
    (out / 'files.f').write_text(''.join(f'{path}\n' for path in listed))
    (out / 'top').write_text(f'{bench["top"]}\n')
    (out / 'timescale').write_text(f'{bench.get("timescale", "1ns/1ps")}\n')


if __name__ == '__main__':
    main()
