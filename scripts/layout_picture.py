# Layout picture from cell outlines
#
# Run as: klayout -zz -r scripts/layout_picture.py with PICTURE_CSV, PICTURE_PNG
# and optionally PICTURE_SLICES (the slice plan) and PICTURE_MARK (a list of
# cell names, one per line, such as an ECO's new cells) in the environment.

import csv
import os

import pya

# Read the cell outlines and the sliced register names
rows = list(csv.reader(open(os.environ["PICTURE_CSV"])))
sliced = set()
if os.environ.get("PICTURE_SLICES"):
    for line in open(os.environ["PICTURE_SLICES"]):
        if not line.startswith("#") and not line.startswith("instance,"):
            sliced.add(line.split(",")[0].replace("\\", ""))

# Read the cells to mark
# A marked cell is drawn at least MARK_SIZE um wide, so that a single gate
# shows on the whole die.
marked = set()
if os.environ.get("PICTURE_MARK"):
    marked = {line.strip().replace("\\", "") for line in open(os.environ["PICTURE_MARK"]) if line.strip()}
MARK_SIZE = 3.0

# Sort cells into groups, drawn in this order
groups = [
    ("logic", 0x9ab0c8),
    ("buffers", 0xc8c8c8),
    ("flip-flops", 0x3070d0),
    ("sliced registers", 0xe05020),
    ("clock gates", 0x20a040),
    ("tiles", 0xf0c040),
    ("marked", 0xd01010),
]
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {name: layout.layer(index + 1, 0) for index, (name, _) in enumerate(groups)}
outline_layer = layout.layer(100, 0)


def group_of(name, master):
    if name.replace("\\", "") in marked:
        return "marked"
    if master == "dpa_tile":
        return "tiles"
    if name.replace("\\", "") in sliced:
        return "sliced registers"
    if master.startswith("SDF") or master.startswith("DFF"):
        return "flip-flops"
    if master.startswith("ICG"):
        return "clock gates"
    if master.startswith(("BUF", "HB", "INVx", "TAPCELL", "TIE")):
        return "buffers"
    return "logic"


for name, master, x0, y0, x1, y1 in rows:
    box = pya.DBox(float(x0), float(y0), float(x1), float(y1))
    if name == "die":
        top.shapes(outline_layer).insert(box)
        continue
    group = group_of(name, master)
    if group == "marked":
        box = box.enlarged(max(0.0, (MARK_SIZE - box.width()) / 2), max(0.0, (MARK_SIZE - box.height()) / 2))
    top.shapes(layers[group]).insert(box)

# Draw the groups with solid colours
view = pya.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell("picture").cell_index(), index)
for position, (name, colour) in enumerate(groups):
    props = pya.LayerPropertiesNode()
    props.source = "%d/0@1" % (position + 1)
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 0
    props.name = name
    view.insert_layer(view.end_layers(), props)
props = pya.LayerPropertiesNode()
props.source = "100/0@1"
props.frame_color = 0x000000
props.dither_pattern = 1
props.name = "outline"
view.insert_layer(view.end_layers(), props)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["PICTURE_PNG"], 640, 640)
print("layout_picture: wrote %s" % os.environ["PICTURE_PNG"])
