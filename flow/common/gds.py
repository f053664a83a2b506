# Streams a routed DEF to GDS with KLayout, merging the kit's cell and SRAM layouts.

import re
import sys

import pya

# The technology's LEF paths would count from the DEF's folder, so they are given here in full.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.map_file = map_file
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top_cell).cell_index()

# Cells from the DEF keep only their name, the layouts then fill them. Vias stay as the reader drew them.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for name in gds_files.split():
    layout.read(name)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top_cell).copy_tree(layout.cell(top_cell))

# The SRAM layouts carry empty placeholders for their bit-cell kit, which stay empty.
placeholder = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_")
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not placeholder.match(cell.name):
        print(f"ERROR cell {cell.name} has no layout")
        errors += 1
    if cell.name != top_cell and cell.parent_cells() == 0:
        print(f"ERROR orphan cell {cell.name}")
        errors += 1
# KLayout stamps the library and every cell with the time of writing. The stamps are left at zero, so
# that the same DEF always gives the same file.
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
result.write(out_file, options)
print(f"wrote {out_file}, {errors} errors")
sys.exit(1 if errors else 0)
