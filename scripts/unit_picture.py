# ==============================================================================
# unit_picture.py
# PNG of a tgen floorplan coloured by unit
# ==============================================================================

# Run as: klayout -zz -rd input=BOXES -rd output=PNG [-rd width=900]
#         [-rd title=TEXT] -r unit_picture.py
# BOXES comes from scripts/unit_boxes.py.

import os
import sys

import pya


# KLayout ignores sys.exit("text"): no message and exit code 0.
def fail(message):
    sys.stderr.write("unit_picture: %s\n" % message)
    sys.exit(1)


input_path = globals().get("input")
output_path = globals().get("output")
if not input_path or not output_path:
    fail("give -rd input=BOXES and -rd output=PNG")
if not os.path.isfile(input_path):
    fail("no boxes at " + input_path)
output_folder = os.path.dirname(os.path.abspath(output_path))
if not os.path.isdir(output_folder) or not os.access(output_folder, os.W_OK):
    fail("cannot write into " + output_folder)

width = int(globals().get("width") or 900)
title = globals().get("title") or ""

# ------------------------------------------------------------------------------
# Styles
# ------------------------------------------------------------------------------

# Class, legend text, colour, in legend order
CLASSES = [
    ("tone",      "tone engine",                  "#f28e2b"),
    ("placer",    "bin placer",                   "#edc948"),
    ("lane0",     "IFFT lane 0",                  "#4e79a7"),
    ("lane1",     "IFFT lane 1",                  "#76b7b2"),
    ("ifft",      "IFFT control and twiddle",     "#9c755f"),
    ("ola",       "window and overlap-add",       "#59a14f"),
    ("fifo",      "output FIFO",                  "#e15759"),
    ("regs",      "register block",               "#b07aa1"),
    ("sequencer", "sequencer and update queue",   "#ff9da7"),
    ("clock",     "clock tree, repair buffers",   "#8f8f8f"),
    ("light",     "scan, ties, antenna, fill",    "#e6e6e6"),
    ("top",       "top level, SRAM wrappers",     "#202020"),
]
BACKGROUND = "#ffffff"
SRAM       = "#2b3a4e"
KEEPOUT    = "#c0392b"
SPARE      = "#ff00ff"

# Layers over the cells: colour, hollow, line width, in drawing order
OVERLAYS = [
    ("sram",          SRAM,       False, 1),
    ("label",         "#ffffff",  False, 1),
    ("sram_ground",   SRAM,       False, 1),
    ("keepout",       KEEPOUT,    False, 1),
    ("keepout_frame", KEEPOUT,    True,  3),
    ("keepout_text",  KEEPOUT,    False, 1),
    ("spare_frame",   SPARE,      True,  3),
    ("text",          "#1a1a1a",  False, 1),
    ("ground",        BACKGROUND, False, 1),
    ("die",           "#404040",  True,  2),
]

# Contents of each memory, for its label
SRAM_ROLES = {
    "u_tc0":  "tone state 0",
    "u_tc1":  "tone state 1",
    "u_x0":   "IFFT X, bank 0",
    "u_x1":   "IFFT X, bank 1",
    "u_y0":   "IFFT Y, bank 0",
    "u_y1":   "IFFT Y, bank 1",
    "u_tail": "overlap tail",
}

# ------------------------------------------------------------------------------
# Boxes
# ------------------------------------------------------------------------------

layout = pya.Layout()
top = layout.create_cell("tgen_units")
layers = {}


def shapes(name):
    if name not in layers:
        layers[name] = layout.layer(pya.LayerInfo(len(layers) + 1, 0, name))
    return top.shapes(layers[name])


units = 1000
die = None
keepouts, srams, spares = [], [], []
counts = {}
known = {name for name, _, _ in CLASSES} | {"spare"}
with open(input_path) as handle:
    for number, line in enumerate(handle, 1):
        fields = line.split()
        if not fields:
            continue
        try:
            if fields[0] == "units":
                units = int(fields[1])
                layout.dbu = 1.0 / units
                continue
            box = pya.Box(*[int(value) for value in fields[-4:]])
        except (IndexError, ValueError):
            fail("%s:%d: cannot read '%s'" % (input_path, number, line.strip()))
        kind = fields[0]
        if kind == "die":
            die = box
        elif kind == "row":
            shapes("light").insert(box)
        elif kind == "keepout":
            keepouts.append(box)
        elif kind == "sram":
            srams.append((fields[1], box))
        elif kind == "spare":
            spares.append(box)
        elif kind == "cell":
            if fields[1] not in known:
                fail("%s:%d: unknown class %s" % (input_path, number, fields[1]))
            shapes(fields[1]).insert(box)
            counts[fields[1]] = counts.get(fields[1], 0) + 1
if die is None or not srams or not counts:
    fail("no die, SRAM or cell in " + input_path)


def um(value):
    return int(round(value * units))


# ------------------------------------------------------------------------------
# Labels
# ------------------------------------------------------------------------------

# Labels are texts, drawn by the view in its stroke font in the colour of
# their layer. The polygon font of pya.TextGenerator has capitals only.
label_size = 21.0


# The view marks the origin of every text with a dot. Each label therefore
# starts one space after its origin, and a patch of the ground colour is
# laid over the dot.
def label(layer, ground, string, x, y, upright=False):
    item = pya.Text(" " + string, pya.Trans(pya.Trans.R90 if upright else pya.Trans.R0, x, y))
    item.size = um(label_size)
    item.halign = pya.HAlign.HAlignLeft
    item.valign = pya.VAlign.VAlignCenter
    shapes(layer).insert(item)
    shapes(ground).insert(pya.Box(x - um(4), y - um(4), x + um(4), y + um(4)))


# Advance of the stroke font, measured on the picture
def label_length(string):
    return um(0.9 * label_size * (len(string) + 1))


for name, box in srams:
    shapes("sram").insert(box)
    words = "%s  %s" % (name, SRAM_ROLES.get(name, "SRAM"))
    if box.height() > box.width():
        label("label", "sram_ground", words, box.center().x, box.bottom + um(20), True)
    else:
        label("label", "sram_ground", words, box.left + um(20), box.center().y)


def hatch(box, pitch):
    stripes = pya.Region()
    stroke = pitch // 6
    for offset in range(-box.height(), box.width(), pitch):
        x = box.left + offset
        stripes.insert(pya.Polygon([
            pya.Point(x, box.bottom), pya.Point(x + stroke, box.bottom),
            pya.Point(x + stroke + box.height(), box.top), pya.Point(x + box.height(), box.top)]))
    return stripes & pya.Region(box)


# Keep-out hatch, cut back around its name
for box in keepouts:
    length = label_length("keep-out")
    start = box.center().x - length // 2
    clear = pya.Box(start, box.center().y - um(label_size), start + length, box.center().y + um(label_size))
    shapes("keepout").insert(hatch(box, um(24)) - pya.Region(clear))
    shapes("keepout_frame").insert(box)
    label("keepout_text", "ground", "keep-out", start, box.center().y)
shapes("die").insert(die)

# Spare groups, each framed a little wide of its cells so that it shows at
# the width of the picture
for box in spares:
    shapes("spare_frame").insert(box.enlarged(um(6), um(6)))

# ------------------------------------------------------------------------------
# Legend
# ------------------------------------------------------------------------------

# Below the die, in columns
entries = [(name, words) for name, words, _ in CLASSES if name in counts or name == "light"]
groups = "%d spare group%s" % (len(spares), "" if len(spares) == 1 else "s") if spares else "no spare groups"
entries += [("spare", groups), ("sram", "SRAM 64x64"), ("keepout", "keep-out")]
columns = 3
rows = (len(entries) + columns - 1) // columns
pitch_x = die.width() // columns
pitch_y = um(36)
swatch = um(24)
top_y = die.bottom - um(24)
if title:
    label("text", "ground", title, die.left, top_y - um(12))
    top_y -= um(44)
for index, (name, words) in enumerate(entries):
    column, row = index // rows, index % rows
    x = die.left + column * pitch_x + um(10)
    y = top_y - row * pitch_y
    square = pya.Box(x, y - swatch, x + swatch, y)
    if name == "keepout":
        shapes("keepout_frame").insert(square)
        shapes("keepout").insert(hatch(square, um(12)))
    elif name == "spare":
        shapes("spare_frame").insert(square)
        shapes("spare").insert(square.enlarged(-swatch // 4, -swatch // 4))
    else:
        shapes(name).insert(square)
    label("text", "ground", words, x + swatch + um(4), y - swatch // 2)

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

view = pya.LayoutView()
view.set_config("background-color", BACKGROUND)
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "3")
view.set_config("apply-text-trans", "true")
view.set_config("text-lazy-rendering", "false")
index = view.show_layout(layout, False)
view.max_hier()

# Rows and small cells first, then units, then overlays
styles = [("light", "#e6e6e6", False, 1)]
styles += [(name, colour, False, 1) for name, _, colour in CLASSES if name != "light"]
styles += [("spare", SPARE, False, 1)]
styles += OVERLAYS
view.clear_layers()
for name, colour, hollow, line_width in styles:
    if name not in layers:
        continue
    info = layout.get_info(layers[name])
    properties = pya.LayerPropertiesNode()
    properties.source_layer = info.layer
    properties.source_datatype = info.datatype
    properties.source_cellview = index
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 1 if hollow else 0
    properties.width = line_width
    view.insert_layer(view.end_layers(), properties)

area = top.bbox().enlarged(um(12), um(12))
height = int(round(width * area.height() / area.width()))
if os.path.isfile(output_path):
    os.remove(output_path)
try:
    view.save_image_with_options(output_path, width, height, 0, 2, 0, area.to_dtype(layout.dbu), False)
except RuntimeError as error:
    fail("cannot write %s: %s" % (output_path, error))
if not os.path.isfile(output_path) or os.path.getsize(output_path) == 0:
    fail("no picture written to " + output_path)
print("unit_picture: %s, %d x %d px, %d bytes" % (output_path, width, height, os.path.getsize(output_path)))
