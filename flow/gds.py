import os
import re
import sys

import klayout.db as db

platform = os.environ["PLATFORM_DIR"]
design = os.environ["DESIGN"]
definition = os.environ["DEF"]
output = os.environ["GDS"]
black_boxes = re.compile(os.environ.get("BLACK_BOXES", "^$"))

# LEF AND LAYER MAP
# The technology file's LEF paths count from the DEF's folder, so every
# LEF is named here with its full path instead.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
lefs += [os.path.join(platform, "lef", f"{macro}.lef") for macro in os.environ["MACROS"].split()]
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

# DEF WITH CELL LAYOUTS
# The DEF gives the wires and the placed cells, whose shapes then come from
# the cell libraries' GDS. Cells that the DEF reader drew from LEF are
# emptied first, so that only the drawn layouts remain.
layout = db.Layout()
layout.read(definition, options)
top = layout.cell(design)
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for vt in ("R", "L", "SL"):
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))

# HIERARCHY CHECK
# The SRAM models have no drawn layout and stay as empty black boxes; any
# other empty cell means a missing library.
result = db.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)
empty = [cell.name for cell in result.each_cell() if cell.is_empty()]
missing = [name for name in empty if not black_boxes.search(name)]
for name in sorted(set(empty) - set(missing)):
    print(f"gds: {name} has no layout and stays a black box")
if missing:
    sys.exit(f"gds: no layout for {', '.join(sorted(missing))}")
orphans = [cell.name for cell in result.each_cell() if cell.name != design and cell.parent_cells() == 0]
if orphans:
    sys.exit(f"gds: cells outside the hierarchy: {', '.join(sorted(orphans))}")

result.write(output)
print(f"gds: wrote {output} with {result.cells()} cells")
