# ==============================================================================
# flow_picture.py
# PNG picture of a tgen layout, drawn by KLayout
# ==============================================================================

# Run as: klayout -zz -rd input=LAYOUT -rd output=PNG [-rd layers=LYP]
#         [-rd width=1200] [-rd hide=LAYER/DATATYPE,...] -r flow_picture.py
# LAYOUT is a GDS or, with -rd lef=FILE,FILE..., a DEF.

import os
import sys

import pya

input_path = globals().get("input")
output_path = globals().get("output")
if not input_path or not output_path:
    sys.exit("flow_picture: give -rd input=LAYOUT and -rd output=PNG")
if not os.path.isfile(input_path):
    sys.exit("flow_picture: no layout at " + input_path)

width = int(globals().get("width") or 1200)
layer_file = globals().get("layers") or ""
lef_files = [path for path in (globals().get("lef") or "").split(",") if path]
hidden = {item for item in (globals().get("hide") or "").split(",") if item}

# Layout
options = pya.LoadLayoutOptions()
if lef_files:
    options.lefdef_config.lef_files = lef_files
    options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
index = view.load_layout(input_path, options, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()

# Layers
if layer_file:
    view.load_layer_props(layer_file)
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    key = "%d/%d" % (properties.source_layer, properties.source_datatype)
    if key in hidden:
        properties.visible = False
        view.set_layer_properties(layer, properties)
    layer.next()

# Picture
view.zoom_fit()
box = view.cellview(index).layout().top_cell().dbbox()
height = max(1, int(round(width * box.height() / box.width())))
view.save_image(output_path, width, height)
print("flow_picture: %s, %d x %d px" % (output_path, width, height))
