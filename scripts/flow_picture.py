# ==============================================================================
# flow_picture.py
# PNG picture of a tgen layout, drawn by KLayout
# ==============================================================================

# Run as: klayout -zz -rd input=LAYOUT -rd output=PNG [-rd layers=LYP]
#         [-rd width=1200] [-rd hide=LAYER/DATATYPE,...] -r flow_picture.py
# LAYOUT is a GDS or, with -rd lef=FILE,FILE..., a DEF.

import os
import re
import sys

import pya


# KLayout ignores sys.exit("text"): no message and exit code 0.
def fail(message):
    sys.stderr.write("flow_picture: %s\n" % message)
    sys.exit(1)


input_path = globals().get("input")
output_path = globals().get("output")
if not input_path or not output_path:
    fail("give -rd input=LAYOUT and -rd output=PNG")
if not os.path.isfile(input_path):
    fail("no layout at " + input_path)
output_folder = os.path.dirname(os.path.abspath(output_path))
if not os.path.isdir(output_folder) or not os.access(output_folder, os.W_OK):
    fail("cannot write into " + output_folder)

width = int(globals().get("width") or 1200)
layer_file = globals().get("layers") or ""
lef_files = [path for path in (globals().get("lef") or "").split(",") if path]
hidden = {item for item in (globals().get("hide") or "").split(",") if item}
for path in lef_files + ([layer_file] if layer_file else []):
    if not os.path.isfile(path):
        fail("no file at " + path)

# Styles
# Each style: fill, frame, solid fill, drawn from level on (None: top only).
# Later entries are drawn on top of earlier ones.
STYLES = {
    "cells":    ("#c8dfbb", "#c8dfbb", True, 1),
    "routing":  ("#dedee6", "#dedee6", True, None),
    "keepout":  ("#f6d5d0", "#f6d5d0", True, 0),
    "straps":   ("#efd3b0", "#efd3b0", True, 0),
    "boxes":    ("#3d6fb6", "#1d3d70", True, 1),
    "blockage": ("#ffffff", "#c0392b", False, 0),
    "die":      ("#ffffff", "#404040", False, None),
}
ORDER = ["cells", "routing", "keepout", "straps", "boxes", "blockage", "die"]

# IHP SG13G2 layer numbers, for a GDS without a .lyp
GDS_NAMES = {
    "8/0": "Metal1.drawing", "10/0": "Metal2.drawing", "30/0": "Metal3.drawing",
    "50/0": "Metal4.drawing", "67/0": "Metal5.drawing",
    "126/0": "TopMetal1.drawing", "134/0": "TopMetal2.drawing",
    "16/0": "DigiBnd.drawing", "25/0": "SRAM.drawing",
    "189/0": "prBoundary.drawing", "189/4": "prBoundary.boundary",
}


def style_of(name):
    base, _, purpose = name.partition(".")
    purpose = purpose.lower()
    metal = re.match(r"Metal(\d)$", base)
    if base == "OUTLINE" or base == "prBoundary" and purpose in ("drawing", "boundary"):
        return "outline"
    # Standard cells obstruct Metal1 and Metal2 only; higher ones are macros.
    if purpose == "obs" and metal and int(metal.group(1)) >= 3:
        return "macro"
    if base in ("DigiBnd", "SRAM") and purpose == "drawing":
        return "macro"
    if base == "PLACEMENT_BLK":
        return "keepout"
    if purpose == "blk" and metal:
        return "blockage"
    if purpose in ("", "drawing") and metal:
        return "routing"
    if purpose in ("", "drawing") and re.match(r"TopMetal\d$", base):
        return "straps"
    return None


# Layout
options = pya.LoadLayoutOptions()
if lef_files:
    options.lefdef_config.lef_files = lef_files
    options.lefdef_config.read_lef_with_def = False
    # LEF macros carry FOREIGN, which otherwise turns every cell into an
    # empty ghost cell drawn as a named frame.
    options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
try:
    index = view.load_layout(input_path, options, True)
except RuntimeError as error:
    fail("cannot read %s: %s" % (input_path, error))
layout = view.cellview(index).layout()
if layout.top_cell() is None:
    fail("no single top cell in " + input_path)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("inst-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("drop-small-cells", "false")
view.max_hier()

# Layer names
lyp_names = {}
if layer_file:
    view.load_layer_props(layer_file)
    node = view.begin_layers()
    while not node.at_end():
        properties = node.current()
        lyp_names.setdefault(properties.source.split("@")[0], properties.name)
        node.next()
view.clear_layers()

by_style = {}
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    key = "%d/%d" % (info.layer, info.datatype)
    if key in hidden:
        continue
    # DEF layers carry their own names; their numbers are the reader's and
    # collide with the .lyp ones.
    name = info.name or lyp_names.get(key) or GDS_NAMES.get(key, "")
    style = style_of(name)
    if style == "outline":
        by_style.setdefault("die", []).append(info)
        style = "cells"
    if style:
        by_style.setdefault(style, []).append(info)

# Macro boxes
# Macro layers hold thousands of small shapes with gaps between them, so
# each macro is drawn as its bounding box, put on a scratch layer that is
# never saved.
macro_layers = [layout.layer(info) for info in by_style.get("macro", [])]
boxes = pya.LayerInfo("MACRO_BOX")
box_layer = layout.layer(boxes)
for child in layout.top_cell().each_child_cell():
    cell = layout.cell(child)
    if any(not cell.begin_shapes_rec(layer).at_end() for layer in macro_layers):
        cell.shapes(box_layer).insert(cell.bbox())
if macro_layers:
    by_style["boxes"] = [boxes]

# Layers
# The die area and the cell boundaries share one layer; the hierarchy level
# tells them apart.
for style in ORDER:
    fill, frame, solid, level = STYLES[style]
    for info in by_style.get(style, []):
        properties = pya.LayerPropertiesNode()
        properties.source_layer = info.layer
        properties.source_datatype = info.datatype
        if info.name:
            properties.source_name = info.name
        properties.source_cellview = index
        properties.fill_color = int(fill[1:], 16)
        properties.frame_color = int(frame[1:], 16)
        properties.dither_pattern = 0 if solid else 1
        properties.width = 1
        if level is None:
            properties.set_upper_hier_level(1, False)
        else:
            properties.set_lower_hier_level(level, False)
        view.insert_layer(view.end_layers(), properties)

# Picture
view.zoom_fit()
box = layout.top_cell().dbbox()
height = max(1, int(round(width * box.height() / box.width())))
if os.path.isfile(output_path):
    os.remove(output_path)
try:
    view.save_image(output_path, width, height)
except RuntimeError as error:
    fail("cannot write %s: %s" % (output_path, error))
if not os.path.isfile(output_path) or os.path.getsize(output_path) == 0:
    fail("no picture written to " + output_path)
print("flow_picture: %s, %d x %d px" % (output_path, width, height))
