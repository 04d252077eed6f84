import argparse
import hashlib
import json
import os
import sys

parser = argparse.ArgumentParser(description="Checks that a sign-off run read the files that are handed off.")
parser.add_argument("run", help="the run's --out folder")
parser.add_argument("files", nargs="+", help="files that the run must have read as they are now")
parser.add_argument("--checks", nargs="*", default=[], help="checks that must have passed in the run")
parser.add_argument("--needs", nargs="*", default=[], help="outputs of the run that must exist and not be empty")
parser.add_argument("--positive", nargs="*", default=[], help="figures of the run that must be above zero")
parser.add_argument("--make", default="make signoff", help="command that makes the run, for the message")
arguments = parser.parse_args()

failures = []
report_path = os.path.join(arguments.run, "report.json")
if not os.path.isfile(report_path):
    sys.exit(f"FAIL  {report_path} is missing: the sign-off run is needed first ({arguments.make})")
report = json.load(open(report_path))


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


for path in arguments.files:
    recorded = report.get("inputs", {}).get(path)
    if recorded is None:
        failures.append(f"the run did not read {path}")
    elif not os.path.isfile(path):
        failures.append(f"{path} is missing")
    elif sha256(path) != recorded:
        failures.append(f"{path} changed since the run")

for check in arguments.checks:
    status = report.get("checks", {}).get(check, {}).get("status")
    if status != "pass":
        failures.append(f"check {check} is {status or 'not in the run'}")

# A hardened block whose own run does not match its GDS counts at 0 mW, with
# a note only, so its power figure must be seen.
for figure in arguments.positive:
    value = report.get("figures", {}).get(figure)
    if not isinstance(value, (int, float)) or value <= 0:
        failures.append(f"figure {figure} is {value}, so a hardened block was counted without its own run's power")

for path in arguments.needs:
    full = os.path.join(arguments.run, path)
    if not os.path.isfile(full) or os.path.getsize(full) == 0:
        failures.append(f"{full} is missing or empty")

if failures:
    for failure in failures:
        print(f"FAIL  {arguments.run}: {failure}")
    sys.exit(f"FAIL  {arguments.run} cannot be handed off; run {arguments.make} again")
print(f"pass  {arguments.run}: {report.get('name')} {report.get('verdict')}, "
      f"{len(arguments.files)} files as read, checks {' '.join(arguments.checks) or 'none'} passed")
