import os
import re
import sys
import tempfile

import klayout.db as db

platform = os.environ["PLATFORM_DIR"]
design = os.environ["DESIGN"]
definition = os.environ["DEF"]
output = os.environ["GDS"]
# The LEF reader takes a relative path from the DEF's folder, so every
# path is made absolute. Without the partition's abstract the reader makes
# an empty stand-in cell and places the mirrored copies one partition
# height too low.
slice_lef = os.path.abspath(os.environ["SLICE_LEF"])
slice_gds = os.environ["SLICE_GDS"]
black_boxes = re.compile(os.environ.get("BLACK_BOXES", "^$"))


def fail(message):
    """Stops with the message and exit status 1, which sys.exit with a
    message does not give inside KLayout."""
    print(message, file=sys.stderr, flush=True)
    sys.stdout.flush()
    os._exit(1)


cell_library = re.compile(r"_ASAP7_75t_(R|L|SL)$")

# LEF AND LAYER MAP
# As for the partition, every LEF is named with its full path, the
# partition's abstract among them.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
lefs += [slice_lef]
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

# TOP FROM THE DEF
# Cells that the DEF reader drew from LEF, the partition's abstract too,
# are emptied, so that only drawn layouts fill them.
layout = db.Layout()
layout.read(definition, options)
top = layout.cell(design)
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# PARTITION LAYOUT
# The partition's GDS brings its own wires, vias and placed cells. Its
# library cells are emptied before the merge, so that each library cell
# gets its shapes once, from the libraries below, and its vias are renamed,
# so that none merges into a top via of the same name. The SRAMs stay empty.
partition = db.Layout()
partition.read(slice_gds)
partition_top = partition.cell("sbuf_slice")
if partition_top is None:
    fail(f"gds: {slice_gds} holds no sbuf_slice")
for cell in partition.each_cell():
    if cell_library.search(cell.name):
        cell.clear()
    elif cell.name.startswith("VIA_"):
        cell.name = "sbuf_slice_" + cell.name
with tempfile.TemporaryDirectory() as folder:
    staged = os.path.join(folder, "sbuf_slice.gds")
    partition.write(staged)
    layout.read(staged)

# CELL LAYOUTS
for vt in ("R", "L", "SL"):
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))

# HIERARCHY CHECK
result = db.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)
empty = [cell.name for cell in result.each_cell() if cell.is_empty()]
missing = [name for name in empty if not black_boxes.search(name)]
for name in sorted(set(empty) - set(missing)):
    print(f"gds: {name} has no layout and stays a black box")
if missing:
    fail(f"gds: no layout for {', '.join(sorted(missing))}")
orphans = [cell.name for cell in result.each_cell() if cell.name != design and cell.parent_cells() == 0]
if orphans:
    fail(f"gds: cells outside the hierarchy: {', '.join(sorted(orphans))}")
placed = result.cell("sbuf_slice")
if placed is None or placed.is_empty():
    fail("gds: the partition has no layout")

# PLACEMENT CHECK
# Each copy of the partition must cover its outline from the abstract's
# SIZE, placed as the DEF places it, inside the die.
with open(slice_lef) as handle:
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", handle.read(), re.M)
if size is None:
    fail(f"gds: {slice_lef} gives no SIZE")
outline = db.DBox(0, 0, float(size.group(1)), float(size.group(2)))
die = None
with open(definition) as handle:
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        area = re.match(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
        if area:
            die = db.DBox(*(int(value) / units for value in area.groups()))
            break
if die is None:
    fail(f"gds: {definition} gives no DIEAREA")
for instance in result.cell(design).each_inst():
    if instance.cell.name != "sbuf_slice":
        continue
    box = instance.dcplx_trans * outline
    if not die.contains(box.p1) or not die.contains(box.p2):
        fail(f"gds: a partition copy lies at {box}, outside the die {die}")
    print(f"gds: partition copy at {box}")

result.write(output)
print(f"gds: wrote {output} with {result.cells()} cells")
