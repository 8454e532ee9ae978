import os
import re

import pya

lefs = os.environ["TECH_LEF"].split() + os.environ["CELL_LEFS"].split() + os.environ["ADDITIONAL_LEFS"].split()
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(os.environ["PICTURE_DEF"], options, True)
view.max_hier()
layout = view.active_cellview().layout()
top = view.active_cellview().cell

# the added cells, from the patch record, drawn on a layer of their own
added = layout.layer(pya.LayerInfo(1000, 0, "ECO"))
record = open(os.environ["PICTURE_RECORD"]).read()
cells = re.search(r"^cells added \d+\n((?:  .*\n)*)", record, re.M)
if not cells:
    raise SystemExit("picture.py: no added cells in " + os.environ["PICTURE_RECORD"])
region = pya.Box()
dbu = layout.dbu
for line in cells.group(1).splitlines():
    name, master, x, y = line.split()
    master_cell = layout.cell(master)
    if master_cell is None:
        raise SystemExit("picture.py: no layout of " + master)
    box = master_cell.bbox().moved(int(round(float(x) / dbu)), int(round(float(y) / dbu)))
    top.shapes(added).insert(box)
    region += box

view.add_missing_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# cells grey, the lower metals faint, the added cells red
colours = {"OUTLINE": 0xc8c8c8, "M2": 0x9090d0, "M3": 0x90c090, "M4": 0xd0a060, "ECO": 0xd00000}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = properties.source.split("@")[0].split(" ")[0]
    if name.startswith("1000/0"):
        name = "ECO"
    properties.visible = name in colours
    if name in colours:
        properties.fill_color = colours[name]
        properties.frame_color = colours[name]
        properties.dither_pattern = 0 if name == "ECO" else 1 if name == "OUTLINE" else 2
    if name == "OUTLINE":
        properties.lower_hier_level = 1
    view.set_layer_properties(layer, properties)
    layer.next()

# the whole region of the added cells, or the box in um that PICTURE_BOX gives
if os.environ.get("PICTURE_BOX"):
    view.zoom_box(pya.DBox(*[float(value) for value in os.environ["PICTURE_BOX"].split()]))
else:
    margin = int(float(os.environ.get("PICTURE_MARGIN", "8")) / dbu)
    view.zoom_box(region.enlarged(margin, margin).to_dtype(dbu))
view.save_image(os.environ["PICTURE"], int(os.environ.get("PICTURE_WIDTH", "900")), int(os.environ.get("PICTURE_HEIGHT", "820")))
