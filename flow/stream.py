import re
import sys

import pya

# variables from klayout -rd: technology, def, top, lefs, gds, empty, output
technology_file = technology
def_file = globals()["def"]
top_name = top
lef_files = [name for name in lefs.split(",") if name]
gds_files = [name for name in gds.split(",") if name]
empty_masters = [name for name in empty.split(",") if name]
output_file = output

# the platform's layer map, with the LEF paths given in full, since the
# technology file's paths count from the DEF's folder
tech = pya.Technology()
tech.load(technology_file)
options = tech.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top_name)
if top_cell is None:
    sys.exit(f"{def_file} has no cell {top_name}")

# Cells from the LEF abstracts are cleared and filled from the layouts. The
# router's vias and fill are kept.
for cell in layout.each_cell():
    if cell.cell_index() == top_cell.cell_index():
        continue
    if cell.name.startswith("VIA_") or cell.name.endswith("_DEF_FILL"):
        continue
    cell.clear()
for name in gds_files:
    layout.read(name)

result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top_name)
result_top.copy_tree(layout.cell(top_name))

# Only the macros that the kit ships without a layout may stay empty.
errors = 0
allowed = re.compile("^(" + "|".join(re.escape(name) for name in empty_masters) + ")$") if empty_masters else None
for cell in result.each_cell():
    if cell.cell_index() == result_top.cell_index():
        continue
    if cell.is_empty():
        if allowed is not None and allowed.match(cell.name):
            print(f"{cell.name} has no layout in the kit and stays an empty cell")
        else:
            print(f"error: {cell.name} has no layout")
            errors += 1
    if cell.parent_cells() == 0:
        print(f"error: {cell.name} is not placed in {top_name}")
        errors += 1
if errors:
    sys.exit(f"{errors} cells are missing from the stream")

result.write(output_file)
print(f"wrote {output_file}")
