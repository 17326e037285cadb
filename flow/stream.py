import os
import re
import sys

import pya

# variables from klayout -rd: technology, def, top, lefs, gds, empty, output
technology_file = technology
def_file = globals()["def"]
top_name = top
# KLayout finds relative LEF paths from the DEF's folder
lef_files = [os.path.abspath(name) for name in lefs.split(",") if name]
gds_files = [os.path.abspath(name) for name in gds.split(",") if name]
empty_masters = [name for name in empty.split(",") if name]
output_file = output


# sys.exit with a message ends KLayout with status 0
def fail(message):
    print(f"error: {message}", file=sys.stderr)
    sys.exit(1)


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
    fail(f"{def_file} has no cell {top_name}")

for name in lef_files + gds_files:
    if not os.path.exists(name):
        fail(f"{name} does not exist")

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
    fail(f"{errors} cells are missing from the stream")

# KLayout places a turned copy by its LEF outline, and around the wrong
# corner when the LEF macro was not found, so each hardened block must cover
# exactly the box that the DEF gives it.
block_sizes = {}
for name in lef_files:
    with open(name) as stream:
        text = stream.read()
    for macro, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S):
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
        if re.search(r"CLASS BLOCK", body) and size:
            block_sizes[macro] = (float(size.group(1)), float(size.group(2)))
with open(def_file) as stream:
    def_text = stream.read()
def_units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
expected = {}
placement = re.compile(r"^\s*- \S+ (\S+)\s.*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", re.M)
for master, x, y, orientation in placement.findall(def_text):
    # a macro without a layout has no box to compare
    if master not in block_sizes or result.cell(master) is None or result.cell(master).is_empty():
        continue
    width, height = block_sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    left, bottom = float(x) / def_units, float(y) / def_units
    box = pya.DBox(left, bottom, left + width, bottom + height)
    expected.setdefault(master, []).append(box.to_itype(result.dbu))
for master, boxes in expected.items():
    found = [instance.bbox() for instance in result_top.each_inst() if instance.cell.name == master]
    if sorted(map(str, found)) != sorted(map(str, boxes)):
        errors += 1
        print(f"error: {master} copies lie at {sorted(map(str, found))}, the DEF places them at {sorted(map(str, boxes))}")
if errors:
    fail(f"{errors} blocks are not where the DEF places them")

# without timestamps, so that the same layout streams to the same bytes and
# a sign-off record of a level stays valid when the level is rebuilt
save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
result.write(output_file, save_options)
print(f"wrote {output_file}")
