import os
import re
import sys
from collections import defaultdict

try:
    import pya as db
except ImportError:
    import klayout.db as db


# KLayout ends with status 0 on sys.exit with a message, so a failure prints
# its message and exits with 1.
def fail(message):
    print(message)
    sys.exit(1)

lef_file = os.environ["PIN_LEF"]
gds_file = os.environ["PIN_GDS"]
design = os.environ["PIN_CELL"]
technology_file = os.environ["PIN_LYT"]

# Coordinates are compared in nm, the LEF's resolution.
def nm(value):
    return int(round(float(value) * 1000.0))

# layers
# The stream's layer map gives each metal's drawing, pin and label layer.
layer_map = open(technology_file).read()
numbers = {}
for name, purpose, layer, datatype in re.findall(r"'(M\d)(\.PIN|\.LABEL)? : (\d+)/(\d+)'", layer_map):
    numbers[(name, purpose or "")] = (int(layer), int(datatype))
metals = sorted({name for name, purpose in numbers})

# abstract
# The macro is placed at the origin of an empty outline, unrotated, so its
# shapes move by its ORIGIN alone.
text = open(lef_file).read()
macro = re.search(rf"^MACRO {re.escape(design)}\s*$(.*?)^END {re.escape(design)}\s*$", text, re.M | re.S)
if macro is None:
    fail(f"FAIL  {lef_file} has no macro {design}")
body = macro.group(1)
origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body, re.M)
offset = (nm(origin.group(1)), nm(origin.group(2))) if origin else (0, 0)
size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
lef_pins = defaultdict(set)
uses = {}
for pin in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
    name = pin.group(1)
    use = re.search(r"^\s*USE (\w+)", pin.group(2), re.M)
    uses[name] = use.group(1) if use else "SIGNAL"
    layer = None
    for line in pin.group(2).splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            x1, y1, x2, y2 = (nm(value) for value in words[1:5])
            lef_pins[name].add((layer, min(x1, x2) + offset[0], min(y1, y2) + offset[1],
                                max(x1, x2) + offset[0], max(y1, y2) + offset[1]))
        elif words[:1] in (["POLYGON"], ["VIA"]):
            fail(f"FAIL  pin {name} of {lef_file} has a {words[0]}, which this check does not compare")

# stream
# Pins are the top cell's own shapes on each metal's pin layer, named by the
# label that lies on them.
layout = db.Layout()
layout.read(gds_file)
top = layout.cell(design)
if top is None:
    fail(f"FAIL  {gds_file} has no cell {design}")
scale = layout.dbu * 1000.0
gds_pins = defaultdict(set)
supply_layers = {shape[0] for name, shapes in lef_pins.items() if uses[name] in ("POWER", "GROUND") for shape in shapes}
unlabelled = []
metal_boxes = {}
for metal in metals:
    pin_index = layout.find_layer(*numbers[(metal, ".PIN")]) if (metal, ".PIN") in numbers else None
    label_index = layout.find_layer(*numbers[(metal, ".LABEL")]) if (metal, ".LABEL") in numbers else None
    drawing_index = layout.find_layer(*numbers[(metal, "")])
    if drawing_index is not None and metal in supply_layers:
        metal_boxes[metal] = db.Region(top.begin_shapes_rec(drawing_index))
    if pin_index is None:
        continue
    labels = defaultdict(set)
    if label_index is not None:
        for shape in top.shapes(label_index).each():
            if shape.is_text():
                labels[(shape.text_pos.x, shape.text_pos.y)].add(shape.text_string)
    for shape in top.shapes(pin_index).each():
        box = shape.bbox()
        names = set(labels.get((box.center().x, box.center().y), set()))
        if not names:
            names = {name for position, found in labels.items() if box.contains(db.Point(*position)) for name in found}
        found = (metal, int(round(box.left * scale)), int(round(box.bottom * scale)),
                 int(round(box.right * scale)), int(round(box.top * scale)))
        if len(names) != 1:
            unlabelled.append(found)
            continue
        gds_pins[names.pop()].add(found)

# comparison
failures = []
signal = sorted(name for name in lef_pins if uses[name] not in ("POWER", "GROUND"))
supplies = sorted(name for name in lef_pins if uses[name] in ("POWER", "GROUND"))
for name in signal:
    if name not in gds_pins:
        failures.append(f"{name}: in the abstract, not in the GDS")
    elif lef_pins[name] != gds_pins[name]:
        only_lef = sorted(lef_pins[name] - gds_pins[name])
        only_gds = sorted(gds_pins[name] - lef_pins[name])
        failures.append(f"{name}: abstract {only_lef} against GDS {only_gds}")
for name in sorted(set(gds_pins) - set(lef_pins)):
    failures.append(f"{name}: in the GDS, not in the abstract")

# A supply pin of several shapes has one label in the GDS, so its other
# shapes go unnamed there and must each be a supply pin shape of the abstract.
supply_shapes = {shape for name in supplies for shape in lef_pins[name]}
for name in supplies:
    for shape in sorted(gds_pins.get(name, set()) - lef_pins[name]):
        failures.append(f"{name}: GDS pin shape {shape} is not in the abstract")
strays = [shape for shape in unlabelled if shape not in supply_shapes]
for shape in strays:
    failures.append(f"GDS pin shape {shape} has no single label and is no supply pin of the abstract")

# A level may have no supply pins in its layout, so each supply pin of the
# abstract must lie on the metal of its layer in the GDS.
for name in supplies:
    for layer in sorted({shape[0] for shape in lef_pins[name]}):
        pins = db.Region()
        for shape_layer, x1, y1, x2, y2 in lef_pins[name]:
            if shape_layer == layer:
                pins.insert(db.Box(*(int(round(value / scale)) for value in (x1, y1, x2, y2))))
        bare = pins - metal_boxes[layer] if layer in metal_boxes else pins
        for polygon in bare.each():
            box = polygon.bbox()
            failures.append(f"{name}: {layer} pin area {box.left * scale / 1000:.3f} {box.bottom * scale / 1000:.3f} "
                            f"{box.right * scale / 1000:.3f} {box.top * scale / 1000:.3f} has no metal in the GDS")

if size:
    outline = (offset[0], offset[1], offset[0] + nm(size.group(1)), offset[1] + nm(size.group(2)))
    bbox = top.bbox()
    stream_box = tuple(int(round(value * scale)) for value in (bbox.left, bbox.bottom, bbox.right, bbox.top))
    if outline != stream_box:
        failures.append(f"outline: abstract {outline} against GDS {stream_box} (nm)")

shapes = sum(len(boxes) for name, boxes in lef_pins.items() if name in signal)
for failure in failures[:30]:
    print(f"FAIL  {failure}")
if len(failures) > 30:
    print(f"FAIL  ... {len(failures) - 30} more")
if failures:
    fail(f"FAIL  {len(failures)} differences between {lef_file} and {gds_file}")
print(f"pass  {len(signal)} signal pins ({shapes} shapes) of {lef_file} match {gds_file} in layer and place to 1 nm, "
      f"{len(supplies)} supply pins lie on metal, {len(unlabelled)} unnamed GDS pin shapes are theirs, outline equal")
