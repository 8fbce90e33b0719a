# ---------------------------------------------------------------------------
# gds.py  Final DEF streamed to GDS with the kit's cell layouts
# ---------------------------------------------------------------------------

import os
import re
import sys

import pya

# Variables from klayout -rd: def_path, gds_path, top, tech_file, lef_files,
# cell_gds and allow_empty.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options

# The .lyt names its LEFs relative to the DEF's folder, and a DEF read from
# elsewhere loses its vias with only a warning. Absolute paths avoid that.
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files.split()]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_path, options)
top_index = layout.cell(top).cell_index()

# ------------------------------- Cell layouts ------------------------------

# Cells made from LEF are emptied and filled again from the kit's GDS.
# Vias made from the DEF stay as they are.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds.split():
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(layout.cell(top))

# ------------------------------- Checks ------------------------------------

# The fakeram macros ship no layout and stay empty, as black boxes.
errors = 0
allowed = re.compile(allow_empty)
for cell in merged.each_cell():
    if cell.is_empty() and cell.name != top:
        if allowed.fullmatch(cell.name):
            print(f"empty cell {cell.name}, allowed")
        else:
            print(f"ERROR cell {cell.name} has no layout")
            errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"ERROR orphan cell {cell.name}")
        errors += 1

merged.write(gds_path)
print(f"wrote {gds_path}, {errors} errors")
sys.exit(1 if errors else 0)
