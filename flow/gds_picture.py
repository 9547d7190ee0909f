# Layout picture from a GDS
#
# Run as: klayout -zz -r flow/gds_picture.py -rd gds_file=GDS -rd layers=LYP
#   -rd out_file=PNG [-rd width=600]

import sys

import pya

gds_file = globals().get("gds_file", "")
layers = globals().get("layers", "")
out_file = globals().get("out_file", "")
width = int(globals().get("width", "") or 600)
if not (gds_file and layers and out_file):
    sys.exit("gds_picture.py: -rd gds_file, layers and out_file are needed")

# Draw M4 to M7 in colours of their own
# The layers below M4 are left out, because at this size they only blur the
# picture and swell the file.
colours = {40: 0x2e8b57, 50: 0xd2691e, 60: 0x9932cc, 70: 0xdaa520}
view = pya.LayoutView()
view.load_layout(gds_file, True)
view.load_layer_props(layers)
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    colour = colours.get(properties.source_layer)
    properties.visible = colour is not None and properties.source_datatype == 0
    if properties.visible:
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 2
    view.set_layer_properties(layer, properties)
    layer.next()
view.max_hier()
view.zoom_fit()

box = view.box()
height = int(width * box.height() / box.width())
view.save_image(out_file, width, height)
print(f"== wrote {out_file} ({width} x {height})")
