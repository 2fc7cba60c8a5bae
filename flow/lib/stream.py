# DEF to GDS with the kit's layer map, the cells' own layouts in place of their LEF outlines
import re
import sys

import pya

tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)

for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for stream in gds_files.split():
    layout.read(stream)

final = pya.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(top_name)
final_top.copy_tree(top)

# every cell must have a layout, except those named, which have none by design
allowed = re.compile(allow_empty) if allow_empty else None
errors = 0
for cell in final.each_cell():
    if cell.is_empty() and not (allowed and allowed.match(cell.name)):
        print(f"stream: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top_name and cell.parent_cells() == 0:
        print(f"stream: orphan cell {cell.name}")
        errors += 1

final.write(out_file)
print(f"stream: {out_file}, {errors} errors")
sys.exit(1 if errors else 0)
