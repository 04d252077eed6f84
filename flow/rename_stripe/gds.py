import os
import sys

try:
    import pya as db
except ImportError:
    import klayout.db as db


# The batch mode exits with status 0 when sys.exit gets a message, so a
# failure prints it and exits with 1.
def fail(message):
    print(message, file=sys.stderr)
    sys.exit(1)

design = "rename_stripe"
tile = "rename_tile"
build = "build/rename_stripe"
platform = os.environ["PLATFORM_DIR"]
lefs = [os.environ["TECH_LEF"], *os.environ["CELL_LEFS"].split(), os.environ["TILE_LEF"]]
tile_gds = os.environ["TILE_GDS"]
cell_gds = [f"{platform}/gds/asap7sc7p5t_28_{flavour}_220121a.gds" for flavour in ("R", "L", "SL")]

# The technology's LEF paths count from the DEF's folder, and a missing LEF loses the vias with a warning only, so
# every LEF is named here by its full path.
technology = db.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(f"{build}/final.def", options)
top = layout.cell(design)
if top is None:
    fail(f"{build}/final.def has no cell {design}")

# cells from the kit's GDS
# The DEF reader draws each cell from its LEF abstract. Those cells are emptied and filled again from the kit's
# layouts, which share their names.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds:
    layout.read(path)

# tile from its own GDS
# The abstract is set aside under another name, so that the tile's GDS brings its own cell. Cells that the stripe
# already has (the kit's and vias of the same name) are kept, and are checked to match the tile's.
abstract = layout.cell(tile)
abstract.name = f"{tile}_abstract"
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
layout.read(tile_gds, merge)
hardened = layout.cell(tile)
if hardened is None or hardened.is_empty():
    fail(f"{tile_gds} has no cell {tile}")

own = db.Layout()
own.read(tile_gds)
different = []
for cell in own.each_cell():
    kept = layout.cell(cell.name)
    if cell.name != tile and kept is not None and kept.bbox() != cell.bbox():
        different.append(cell.name)
if different:
    fail(f"cells of {tile_gds} differ from the stripe's of the same name: {', '.join(different[:20])}")

copies = 0
for instance in list(top.each_inst()):
    if instance.cell_index == abstract.cell_index():
        instance.cell_index = hardened.cell_index()
        copies += 1
print(f"{tile} spans {hardened.dbbox()} um in its GDS")
layout.delete_cell(abstract.cell_index())

used = {top.cell_index()}
for index in top.each_child_cell():
    used.add(index)
missing = sorted(layout.cell(index).name for index in used if index != top.cell_index() and layout.cell(index).is_empty())
if missing:
    fail(f"cells without a layout: {', '.join(missing[:20])}")

# only the design's own tree goes out
stream = db.Layout()
stream.dbu = layout.dbu
stream.create_cell(design).copy_tree(top)
# no time stamps, so that the same layout always gives the same file and
# the sign-off runs that read it stay linked to it
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
stream.write(f"{build}/final.gds", save)
print(f"wrote {build}/final.gds, {len(used) - 1} cells under {design} with {copies} copies of {tile}, dbu {layout.dbu} um")
