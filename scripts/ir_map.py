import csv
import os
import re
import sys

try:
    import pya as db
    import pya as lay
except ImportError:
    import klayout.db as db
    import klayout.lay as lay


# KLayout ends with status 0 on sys.exit with a message, so a failure prints
# its message and exits with 1.
def fail(message):
    print(message)
    sys.exit(1)

title = os.environ["IR_TITLE"]
ir_dir = os.environ["IR_DIR"]
def_file = os.environ["IR_DEF"]
macro_lef = os.environ.get("IR_MACRO_LEF", "")
supply = float(os.environ["IR_SUPPLY_V"])
stem = os.environ["IR_OUT"]
generator = os.environ.get("IR_GENERATOR", "scripts/ir_map.py")
rails = ("VDD", "VSS")
pixels = 480
smallest_bin = 1.08

# static voltages
# VDD drops below the supply and VSS rises above ground, so both are kept as
# a drop in mV.
points = {}
for rail in rails:
    path = f"{ir_dir}/{rail}.voltage.csv"
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"FAIL  no voltages for {rail}: {path} is missing or empty; run the sign-off's ir check first")
    rows = []
    with open(path) as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            drop = (supply - volts if rail == "VDD" else volts) * 1000.0
            rows.append((float(row["X location"]), float(row["Y location"]), drop, row["Instance"], row["Layer"]))
    if not rows:
        fail(f"FAIL  {path} holds no voltages")
    points[rail] = rows

# outline and hardened blocks from the DEF
die = None
units = 1000.0
macros = []
sizes = {}
if macro_lef:
    text = open(macro_lef).read()
    for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
        sizes[name] = (float(width), float(height))
with open(def_file) as handle:
    in_components = False
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(value) / units for value in re.findall(r"-?\d+", line)]
            die = db.DBox(min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components and sizes:
            match = re.match(r"\s*- (\S+) (\S+) .*\( (-?\d+) (-?\d+) \) (\w+)", line)
            if match and match.group(2) in sizes:
                width, height = sizes[match.group(2)]
                if match.group(5) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x, y = float(match.group(3)) / units, float(match.group(4)) / units
                macros.append((match.group(1), db.DBox(x, y, x + width, y + height)))
if die is None:
    fail(f"FAIL  no DIEAREA in {def_file}")

# summary
lines = [f"{title}", f"supply {supply:.3f} V, voltages from {ir_dir}", ""]
lines.append(f"{'rail':5} {'worst mV':>9} {'worst %':>8} {'mean mV':>8} {'points':>7}  worst instance (layer, x, y um)")
worst_all = 0.0
for rail in rails:
    rows = points[rail]
    worst = max(rows, key=lambda row: row[2])
    mean = sum(row[2] for row in rows) / len(rows)
    worst_all = max(worst_all, worst[2])
    lines.append(f"{rail:5} {worst[2]:9.3f} {100.0 * worst[2] / (supply * 1000.0):8.3f} {mean:8.3f} {len(rows):7d}  "
                 f"{worst[3]} ({worst[4]}, {worst[0]:.3f}, {worst[1]:.3f})")
for rail in rails:
    for name, box in macros:
        drops = [row[2] for row in points[rail] if row[3] == name]
        if drops:
            lines.append(f"{rail} at {name}: {max(drops):.3f} mV")
report = os.environ.get("IR_REPORT", "")
if report and os.path.isfile(report):
    import json
    figures = json.load(open(report)).get("figures", {})
    if "ir_drop_mv" in figures:
        lines.append(f"sign-off figure: {figures['ir_drop_mv']:.3f} mV ({figures.get('ir_drop_pct', 0.0):.3f}%), "
                     f"from {report}")
open(f"{stem}.txt", "w").write("\n".join(lines) + "\n")
print("\n".join(lines))

# map
# One panel a rail, stacked, on one colour scale from 0 to the worst drop of
# either rail. Each bin shows its worst point. The points lie on the rails,
# two rows apart, so an empty bin takes the worst of its neighbours, twice
# over, and bins still empty stay blank. A hardened block is one point, at
# its supply pins, so its whole box takes that drop.
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("ir_map")
outline = layout.layer(1, 0, "outline")
labels = layout.layer(2, 0, "labels")
step = max(die.width() / pixels, smallest_bin)
columns = max(1, int(round(die.width() / step)))
rows_count = max(1, int(round(die.height() / step)))
gap = die.height() * 0.25
scale = max(worst_all, 1e-6)
text_size = die.height() * 0.07

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-text-transform", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "true")
view.set_config("default-text-size", str(text_size))
view.set_config("text-lazy-rendering", "false")

colours = ((0.0, 0x2040c0), (0.35, 0x30b0b0), (0.6, 0x60c040), (0.8, 0xf0c000), (1.0, 0xd02020))
mapping = lay.ImageDataMapping()
mapping.clear_colormap()
for value, colour in colours:
    mapping.add_colormap_entry(value, colour)

images = []
for number, rail in enumerate(rails):
    shift = db.DVector(0, -number * (die.height() + gap))
    worst = [-1.0] * (columns * rows_count)
    for x, y, drop, name, layer in points[rail]:
        column = min(columns - 1, max(0, int((x - die.left) / step)))
        row = min(rows_count - 1, max(0, int((y - die.bottom) / step)))
        index = row * columns + column
        if drop > worst[index]:
            worst[index] = drop
    inside = [False] * (columns * rows_count)
    for name, box in macros:
        drops = [drop for x, y, drop, instance, layer in points[rail] if instance == name]
        for row in range(int((box.bottom - die.bottom) / step), min(rows_count, int((box.top - die.bottom) / step) + 1)):
            for column in range(int((box.left - die.left) / step), min(columns, int((box.right - die.left) / step) + 1)):
                inside[row * columns + column] = True
                worst[row * columns + column] = max(drops) if drops else -1.0
        if drops:
            top.shapes(labels).insert(db.DText(f"{name} {max(drops):.2f} mV", db.DTrans(
                db.DVector(box.left + box.width() * 0.1, box.center().y) + db.DVector(0, -number * (die.height() + gap)))))
    for sweep in range(2):
        filled = list(worst)
        for index, value in enumerate(worst):
            if value >= 0.0 or inside[index]:
                continue
            row, column = divmod(index, columns)
            around = [worst[other_row * columns + other_column]
                      for other_row in range(max(0, row - 1), min(rows_count, row + 2))
                      for other_column in range(max(0, column - 1), min(columns, column + 2))
                      if not inside[other_row * columns + other_column]]
            filled[index] = max(around)
        worst = filled
    image = lay.Image(columns, rows_count, db.DCplxTrans(step, 0, False, db.DVector(die.left, die.bottom) + shift),
                      [max(value, 0.0) / scale for value in worst])
    image.mask_data = [value >= 0.0 for value in worst]
    image.min_value = 0.0
    image.max_value = 1.0
    image.data_mapping = mapping
    images.append(image)

    top.shapes(outline).insert(db.DPath([die.p1 + shift, db.DPoint(die.right, die.bottom) + shift, die.p2 + shift,
                                         db.DPoint(die.left, die.top) + shift, die.p1 + shift], step))
    for name, box in macros:
        top.shapes(outline).insert(db.DPath([box.p1 + shift, db.DPoint(box.right, box.bottom) + shift, box.p2 + shift,
                                             db.DPoint(box.left, box.top) + shift, box.p1 + shift], step * 0.6))
    rail_worst = max(row[2] for row in points[rail])
    heading = f"{rail}: worst {rail_worst:.2f} mV ({100.0 * rail_worst / (supply * 1000.0):.2f}%)"
    top.shapes(labels).insert(db.DText(heading, db.DTrans(db.DVector(die.left, die.top + text_size * 0.5) + shift)))

# colour bar
bar_top = -(len(rails) - 1) * (die.height() + gap) - gap * 0.45
bar_rows = max(1, int(gap * 0.25 / step))
bar_height = bar_rows * step
bar = lay.Image(columns, bar_rows, db.DCplxTrans(step, 0, False, db.DVector(die.left, bar_top - bar_height)),
                [column / (columns - 1) for row in range(bar_rows) for column in range(columns)])
bar.min_value = 0.0
bar.max_value = 1.0
bar.data_mapping = mapping
images.append(bar)
for share in (0.0, 0.25, 0.5, 0.75, 1.0):
    top.shapes(labels).insert(db.DText(f"{share * scale:.2f} mV", db.DTrans(
        db.DVector(die.left + share * die.width() * 0.92, bar_top - bar_height - text_size * 1.3))))
top.shapes(labels).insert(db.DText(title, db.DTrans(db.DVector(die.left, die.top + text_size * 2.0))))
top.shapes(labels).insert(db.DText(f"drawn by {generator}", db.DTrans(
    db.DVector(die.left, bar_top - bar_height - text_size * 2.8))))

view.show_layout(layout, False)
view.add_missing_layers()
for image in images:
    view.insert_image(image)
for layer in view.each_layer():
    layer.frame_color = 0x000000
    layer.fill_color = 0x000000
    layer.dither_pattern = 1
    layer.width = 1
view.max_hier()
view.zoom_box(db.DBox(die.left - die.width() * 0.02, bar_top - bar_height - text_size * 4.0,
                      die.right + die.width() * 0.02, die.top + text_size * 3.5))
width = 800
height = int(width * (die.height() * len(rails) + gap * len(rails) + text_size * 7.5) / (die.width() * 1.04))
view.save_image(f"{stem}.png", width, height)
print(f"wrote {stem}.txt and {stem}.png")
