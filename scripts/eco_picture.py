# ==============================================================================
# eco_picture.py
# PNG picture of the fix's new wires over the layout
# ==============================================================================

# Run as: klayout -zz -rd base=GDS -rd fix=GDS -rd output=PNG
#         -rd window=X1,Y1,X2,Y2 (um) [-rd width=1400] -r eco_picture.py
# The wires that the fix adds (Metal1 to Metal5 and their vias of the fix's
# GDS less the base's, inside the window) are drawn in red over the fix's
# cells and wiring.

import os
import sys

import pya


# KLayout ignores sys.exit("text"): no message and exit code 0.
def fail(message):
    sys.stderr.write("eco_picture: %s\n" % message)
    sys.exit(1)


base_path = globals().get("base")
fix_path = globals().get("fix")
output_path = globals().get("output")
window_text = globals().get("window")
if not (base_path and fix_path and output_path and window_text):
    fail("give -rd base=GDS -rd fix=GDS -rd output=PNG -rd window=X1,Y1,X2,Y2")
for path in (base_path, fix_path):
    if not os.path.isfile(path):
        fail("no layout at " + path)
width = int(globals().get("width") or 1400)

# IHP SG13G2 layer numbers
WIRES = {"Metal1": (8, 0), "Via1": (19, 0), "Metal2": (10, 0), "Via2": (29, 0), "Metal3": (30, 0),
         "Via3": (49, 0), "Metal4": (50, 0), "Via4": (66, 0), "Metal5": (67, 0)}
BOUNDARY = (189, 0)

# New wires
base = pya.Layout()
base.read(base_path)
view = pya.LayoutView()
index = view.load_layout(fix_path, True)
layout = view.cellview(index).layout()
if base.top_cell() is None or layout.top_cell() is None:
    fail("no single top cell")
x1, y1, x2, y2 = [float(value) for value in window_text.split(",")]
window = pya.Box(pya.DBox(x1, y1, x2, y2).to_itype(layout.dbu))

added = pya.LayerInfo(1000, 0, "ADDED")
added_layer = layout.layer(added)
count = 0
for name, (number, datatype) in WIRES.items():
    fix_region = pya.Region(layout.top_cell().begin_shapes_rec_touching(
        layout.layer(number, datatype), window)) & pya.Region(window)
    base_region = pya.Region(base.top_cell().begin_shapes_rec_touching(
        base.layer(number, datatype), window)) & pya.Region(window)
    new = fix_region - base_region
    count += new.count()
    layout.top_cell().shapes(added_layer).insert(new)
if count == 0:
    fail("no new wire inside the window")
focus = layout.top_cell().bbox_per_layer(added_layer).enlarged(10 / layout.dbu, 10 / layout.dbu)

# Layers
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.max_hier()
view.clear_layers()
for (number, datatype), fill, solid in (((BOUNDARY), 0xc8dfbb, True),
                                        ((8, 0), 0xe4e4ec, True),
                                        ((10, 0), 0xd6d6e0, True),
                                        ((30, 0), 0xc8c8d4, True),
                                        ((50, 0), 0xbcbccc, True),
                                        ((67, 0), 0xb0b0c4, True),
                                        ((1000, 0), 0xd0202a, True)):
    properties = pya.LayerPropertiesNode()
    properties.source_layer = number
    properties.source_datatype = datatype
    properties.source_cellview = index
    properties.fill_color = fill
    properties.frame_color = fill if number != BOUNDARY[0] else 0x7a9a6a
    properties.dither_pattern = 0 if solid else 1
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)

# Picture
view.zoom_box(pya.DBox(focus.to_dtype(layout.dbu)))
height = max(1, int(round(width * focus.height() / focus.width())))
if os.path.isfile(output_path):
    os.remove(output_path)
view.save_image(output_path, width, height)
if not os.path.isfile(output_path) or os.path.getsize(output_path) == 0:
    fail("no picture written to " + output_path)
print("eco_picture: %s, %d x %d px, %d new shapes" % (output_path, width, height, count))
