import argparse
import csv
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser(description="Compares each port's slack in the Liberty model with flat timing.")
parser.add_argument("flat")
parser.add_argument("model")
parser.add_argument("--corner", required=True)
parser.add_argument("--percent", type=float, required=True, help="tolerance, either way, in percent of the clock period")
parser.add_argument("--period", action="append", required=True, help="CLOCK=PS for each clock of the ports")
arguments = parser.parse_args()


def read(path):
    with open(path) as handle:
        return {row["port"]: row for row in csv.DictReader(handle, delimiter="\t")}


periods = {clock: float(period) for clock, period in (entry.split("=") for entry in arguments.period)}
flat = read(arguments.flat)
model = read(arguments.model)
if not flat or set(flat) != set(model):
    sys.exit(f"FAIL  the two runs time different ports ({len(flat)} flat, {len(model)} in the model)")

# The model minus flat timing, in ps: above zero the model is optimistic for
# that check.
groups = defaultdict(list)
untimed = []
for port, row in sorted(flat.items()):
    interface = re.sub(r"\[\d+\]$", "", port)
    interface = re.sub(r"^tile\d+_", "tile_", interface)
    interface = re.sub(r"^row\d+_", "row_", interface)
    interface = re.sub(r"^(tile_[a-z]+)_.*", r"\1_*", interface)
    interface = re.sub(r"^(row_bus_(in|out))_.*", r"\1_*", interface)
    interface = re.sub(r"^apb_.*", "apb_*", interface)
    for check in ("setup", "hold"):
        values = (row[check], model[port][check])
        if any(value in ("", "INF", "inf", "-INF") or abs(float(value)) > 1e20 for value in values):
            if values[0] != values[1]:
                untimed.append(f"{port} {check}: flat {values[0]}, model {values[1]}")
            continue
        groups[(interface, row["clock"], row["direction"], check)].append(
            (float(values[1]) - float(values[0]), port, float(values[0])))

tolerances = ", ".join(f"{clock} {periods[clock] * arguments.percent / 100:.1f} ps" for clock in sorted(periods))
print(f"{arguments.corner}: model slack less flat slack in ps, tolerance {arguments.percent:g}% of the period ({tolerances})")
print(f"{'ports':18} {'direction':9} {'check':5} {'count':>5} {'mean':>7} {'least':>7} {'most':>7}  worst port (flat slack)")
failures = 0
for (interface, clock, direction, check), values in sorted(groups.items()):
    tolerance = periods[clock] * arguments.percent / 100
    differences = [value[0] for value in values]
    worst = max(values, key=lambda value: abs(value[0]))
    outside = sum(abs(value) > tolerance for value in differences)
    failures += outside
    print(f"{interface:18} {direction:9} {check:5} {len(values):5d} {sum(differences) / len(values):7.1f} "
          f"{min(differences):7.1f} {max(differences):7.1f}  {worst[1]} ({worst[2]:.1f})"
          + (f"  {outside} outside" if outside else ""))
for line in untimed[:20]:
    print(f"FAIL  timed in one run only: {line}")
count = sum(len(values) for values in groups.values())
if failures or untimed:
    # on standard output after the table, so that the line stands alone in a log
    print(f"FAIL  {failures} of {count} checks differ by more than {arguments.percent:g}% of the period, "
          f"{len(untimed)} timed in one run only", flush=True)
    sys.exit(1)
print(f"pass  {count} checks within {arguments.percent:g}% of the period")
