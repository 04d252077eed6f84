#!/usr/bin/env python3
"""Copy of a sign-off run's report.json with one figure set to 0, as the
stripe's shift run gave it when it counted each tile at 0 mW."""
import json
import sys
from pathlib import Path

source, output, figure = sys.argv[1:4]
report = json.loads(Path(source).read_text())
old = report.setdefault('figures', {}).get(figure)
report['figures'][figure] = 0.0
Path(output).parent.mkdir(parents=True, exist_ok=True)
Path(output).write_text(json.dumps(report, indent=1))
print(f'{figure} {old} set to 0.0 in a copy of {source}')
