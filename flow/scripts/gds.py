import os
import re
import sys

import pya

build = os.environ["BUILD"]
design = os.environ["DESIGN_NAME"]
allow_empty = re.compile(os.environ["GDS_ALLOW_EMPTY"])

# the layer map comes from the kit's technology file, and the LEFs are named here by their full paths,
# because the technology file finds its own LEFs relative to the DEF and would lose the vias
technology = pya.Technology()
technology.load(os.environ["KLAYOUT_TECH_FILE"])
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = os.environ["TECH_LEF"].split() + os.environ["CELL_LEFS"].split() + os.environ["ADDITIONAL_LEFS"].split()
config.read_lef_with_def = False

layout = pya.Layout()
layout.read(os.path.join(build, "6_final.def"), options)
top = layout.cell(design)

# cells from the kit's GDS in place of their LEF abstracts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in os.environ["KIT_GDS"].split():
    layout.read(path)

final = pya.Layout()
final.dbu = layout.dbu
final.create_cell(design).copy_tree(top)

errors = 0
for cell in final.each_cell():
    if cell.is_empty():
        if allow_empty.match(cell.name):
            print(f"{cell.name} has no layout in the kit and stays an empty black box")
        else:
            print(f"error: {cell.name} has no layout")
            errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"error: {cell.name} is placed nowhere")
        errors += 1

# zero time fields, so that the same database always streams to the same bytes
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
final.write(os.path.join(build, "6_final.gds"), options)
print(f"wrote {os.path.join(build, '6_final.gds')} with {final.cells()} cells")
sys.exit(1 if errors else 0)
