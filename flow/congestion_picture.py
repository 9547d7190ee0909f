# Global-route overflow picture
#
# Run as: klayout -zz -r flow/congestion_picture.py -rd def_file=DEF
#   -rd lef_file=LEF -rd report=RPT -rd out_file=PNG [-rd width=1200]

import re
import sys

import pya

def_file = globals().get("def_file", "")
lef_file = globals().get("lef_file", "")
report = globals().get("report", "")
out_file = globals().get("out_file", "")
width = int(globals().get("width", "") or 1200)
if not (def_file and report and out_file):
    sys.exit("congestion_picture.py: -rd def_file, report and out_file are needed")

# Read the die and the hardened blocks from the DEF
with open(def_file) as handle:
    text = handle.read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
if not die:
    sys.exit("congestion_picture.py: no DIEAREA in " + def_file)
die_box = [int(value) / units for value in die.groups()]

block_size = None
if lef_file:
    with open(lef_file) as handle:
        lef = handle.read()
    macro = re.search(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", lef, re.S)
    block_size = (macro.group(1), float(macro.group(2)), float(macro.group(3)))

blocks = []
if block_size:
    name, block_width, block_height = block_size
    pattern = r"- (\S+) " + re.escape(name) + r" .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)"
    for match in re.finditer(pattern, text):
        x = int(match.group(2)) / units
        y = int(match.group(3)) / units
        blocks.append((match.group(1), x, y, x + block_width, y + block_height))

# Read the overflowed gcell edges
edges = []
marker = re.compile(
    r"violation type: (\w+) congestion.*?usage:(\d+) congestion:(\d+).*?"
    r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", re.S)
with open(report) as handle:
    for match in marker.finditer(handle.read()):
        direction = match.group(1)
        over = int(match.group(3))
        box = [float(match.group(index)) for index in range(4, 8)]
        edges.append((direction, over, box))
print(f"== {len(edges)} overflowed gcell edges in {report}")

# Draw the die, the blocks and the edges on layers of their own
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")
outline_layer = layout.layer(1, 0)
block_layer = layout.layer(2, 0)
over_layers = {1: layout.layer(10, 0), 2: layout.layer(11, 0), 3: layout.layer(12, 0)}


def box_of(x0, y0, x1, y1):
    return pya.DBox(x0, y0, x1, y1)


top.shapes(outline_layer).insert(box_of(*die_box))
for name, x0, y0, x1, y1 in blocks:
    top.shapes(block_layer).insert(box_of(x0, y0, x1, y1))
for direction, over, box in edges:
    level = 1 if over <= 1 else (2 if over <= 3 else 3)
    top.shapes(over_layers[level]).insert(box_of(*box))

view = pya.LayoutView()
index = view.create_layout(True)
view.active_cellview_index = index
cellview = view.cellview(index)
cellview.layout().assign(layout)
cellview.cell = cellview.layout().top_cell()

# Colour the layers
styles = [
    ((1, 0), 0x404040, 1),
    ((2, 0), 0x6495ed, 3),
    ((10, 0), 0xffd700, 0),
    ((11, 0), 0xff8c00, 0),
    ((12, 0), 0xdc143c, 0),
]
for (layer, datatype), colour, dither in styles:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layer}/{datatype}@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = dither
    properties.width = 2 if layer == 1 else 1
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
height = int(width * (die_box[3] - die_box[1]) / (die_box[2] - die_box[0]))
view.save_image(out_file, width, height)
print(f"== wrote {out_file} ({width} x {height})")
