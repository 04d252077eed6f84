import argparse
import fnmatch
import hashlib
import json
import os
import subprocess
import sys
import tomllib

parser = argparse.ArgumentParser(description="Writes the manifest of one level's hand-off folder.")
parser.add_argument("level")
parser.add_argument("folder")
parser.add_argument("files", nargs="+", help="the views, relative to the folder")
parser.add_argument("--database", required=True, help="the level's final database")
parser.add_argument("--signoff", required=True, help="the level's sign-off run")
parser.add_argument("--shift", required=True, help="the level's scan-shift power run")
parser.add_argument("--config", required=True, help="the level's sign-off configuration, for its modes")
parser.add_argument("--note", action="append", default=[], help="a sentence for the notes")
arguments = parser.parse_args()
level = arguments.level
build = f"build/{level}"

# what each file is, which script writes it, and from what
views = [
    ("layout/*.odb", "final database", f"flow/{level}/finish.tcl", f"{build}/final.odb"),
    ("layout/*.def", "final DEF", f"flow/{level}/finish.tcl", f"{build}/final.odb"),
    ("layout/*.gds", "GDS, every cell's layout merged", f"flow/{level}/gds.py", f"{build}/final.def"),
    ("layout/*.lef", "abstract: pins, supply pins, obstructions", f"flow/{level}/views.tcl", f"{build}/final.odb"),
    ("lib/*_shift_*.lib", "Liberty, shift mode", f"flow/{level}/views.tcl", f"{build}/final.odb"),
    ("lib/*_capture_*.lib", "Liberty, capture mode", f"flow/{level}/views.tcl", f"{build}/final.odb"),
    ("lib/*.lib", "Liberty, functional mode", f"flow/{level}/views.tcl", f"{build}/final.odb"),
    ("netlist/*_supplies.v", "netlist with supply pins, physical cells included", "scripts/supply_netlist.tcl",
     f"{build}/final.odb"),
    ("netlist/*.v", "netlist without supply pins, fill and tap cells left out", f"flow/{level}/finish.tcl",
     f"{build}/final.odb"),
    ("spef/*.spef", "parasitics of the sign-off run", "sign-off command, parasitics check",
     f"{arguments.signoff}/parasitics"),
    ("sdc/*.sdc", "constraints as signed off", "committed", f"constraints/{level}"),
    ("ir/func.*", "IR drop, functional: summary and map", "scripts/ir_map.py", f"{arguments.signoff}/ir"),
    ("ir/shift.*", "IR drop, scan shift: summary and map", "scripts/ir_map.py", f"{arguments.shift}/ir"),
]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*command):
    return subprocess.run(["git", *command], capture_output=True, text=True).stdout.strip()


def verdict(run):
    report = os.path.join(run, "report.json")
    if not os.path.isfile(report):
        return "no report"
    report = json.load(open(report))
    passed = [name for name, check in report.get("checks", {}).items() if check.get("status") == "pass"]
    if report.get("verdict") == "PASS":
        return f"PASS, {len(passed)} checks passed"
    return f"{report.get('verdict', 'no verdict')}, checks run and passed: {', '.join(passed) or 'none'}"


rows = []
for path in arguments.files:
    full = os.path.join(arguments.folder, path)
    if not os.path.isfile(full) or os.path.getsize(full) == 0:
        sys.exit(f"FAIL  {full} is missing or empty")
    match = next((view for view in views if fnmatch.fnmatch(path, view[0])), None)
    if match is None:
        sys.exit(f"FAIL  {path} has no entry in the manifest's table")
    rows.append((path, *match[1:], sha256(full)))

listed = set(arguments.files) | {"MANIFEST.rst"}
extra = sorted(os.path.relpath(os.path.join(root, name), arguments.folder)
               for root, folders, files in os.walk(arguments.folder) for name in files)
extra = [path for path in extra if path not in listed]
if extra:
    sys.exit(f"FAIL  {arguments.folder} holds files that are not views: {', '.join(extra)}; remove them")

commit = git("rev-parse", "HEAD")
changed = git("status", "--porcelain", "--untracked-files=no")
title = f"{level} hand-off"
lines = [title, "=" * len(title), ""]
lines.append(f"Written by scripts/handoff_manifest.py. The views come from commit {commit}"
             f"{', with uncommitted changes' if changed else ''}.")
lines.append("")
lines.append(".. list-table::")
lines.append("   :header-rows: 1")
lines.append("")
lines.append("   * - Run")
lines.append("     - Path")
lines.append("     - SHA-256 or verdict")
for name, path, value in (("final database", arguments.database, sha256(arguments.database)),
                          ("sign-off", arguments.signoff, verdict(arguments.signoff)),
                          ("sign-off report", f"{arguments.signoff}/report.json",
                           sha256(f"{arguments.signoff}/report.json")),
                          ("scan-shift power", arguments.shift, verdict(arguments.shift)),
                          ("scan-shift report", f"{arguments.shift}/report.json",
                           sha256(f"{arguments.shift}/report.json"))):
    lines += [f"   * - {name}", f"     - ``{path}``", f"     - {value}"]
lines.append("")
modes = tomllib.load(open(arguments.config, "rb")).get("mode", [])
lines.append(f"The modes of {arguments.config}, each read from ``sdc/`` as the working folder:")
lines.append("")
for mode in modes:
    lines.append(f"* {mode['name']}: {', '.join('``' + file + '``' for file in mode['sdc'])}")
lines.append("")
for note in arguments.note:
    lines += [note, ""]
lines.append(".. list-table::")
lines.append("   :header-rows: 1")
lines.append("")
lines += ["   * - File", "     - View", "     - Generator", "     - Source", "     - SHA-256"]
for path, view, generator, source, digest in rows:
    lines += [f"   * - ``{path}``", f"     - {view}", f"     - ``{generator}``", f"     - ``{source}``", f"     - {digest}"]
open(os.path.join(arguments.folder, "MANIFEST.rst"), "w").write("\n".join(lines) + "\n")
print(f"wrote {arguments.folder}/MANIFEST.rst, {len(rows)} files")
