# ==============================================================================
# clock_picture.py
# PNG of clk_core's register arrivals over the floorplan
# ==============================================================================

# Run as: klayout -zz -rd input=SINKS -rd output=PNG [-rd width=900]
#         [-rd title=TEXT] -r clock_picture.py
# SINKS comes from scripts/clock_spread.tcl (make clock-spread CLOCK_SINKS=...).

import os
import sys

import pya


# KLayout ignores sys.exit("text"): no message and exit code 0.
def fail(message):
    sys.stderr.write("clock_picture: %s\n" % message)
    sys.exit(1)


input_path = globals().get("input")
output_path = globals().get("output")
if not input_path or not output_path:
    fail("give -rd input=SINKS and -rd output=PNG")
if not os.path.isfile(input_path):
    fail("no sinks at " + input_path)
output_folder = os.path.dirname(os.path.abspath(output_path))
if not os.path.isdir(output_folder) or not os.access(output_folder, os.W_OK):
    fail("cannot write into " + output_folder)

width = int(globals().get("width") or 900)
title = globals().get("title") or ""

# ------------------------------------------------------------------------------
# Styles
# ------------------------------------------------------------------------------

# Late arrival at the slow corner, in bins of 0.1 ns, the same for every
# release so that pictures compare. The last bins are open.
FIRST_BIN  = 1.6
BIN        = 0.1
BIN_COLOURS = ["#313695", "#4575b4", "#74add1", "#abd9e9", "#fee090", "#fdae61", "#f46d43", "#d73027", "#a50026"]
BACKGROUND = "#ffffff"
SRAM       = "#9a9a9a"
GATE       = "#000000"

# ------------------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------------------

layout = pya.Layout()
top = layout.create_cell("tgen_clock")
layers = {}
order = []


def shapes(name):
    if name not in layers:
        layers[name] = layout.layer(pya.LayerInfo(len(layers) + 1, 0, name))
        order.append(name)
    return top.shapes(layers[name])


def bin_of(late):
    index = int((late - FIRST_BIN) // BIN) + 1
    return min(max(index, 0), len(BIN_COLOURS) - 1)


units = 1000
die = None
srams, gates, sinks = [], [], []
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
            if fields[0] == "die":
                die = box
            elif fields[0] == "sram":
                srams.append((fields[1], box))
            elif fields[0] == "gate":
                gates.append(box)
            elif fields[0] == "sink":
                sinks.append((float(fields[1]), box))
            else:
                raise ValueError(fields[0])
        except (IndexError, ValueError):
            fail("%s:%d: cannot read '%s'" % (input_path, number, line.strip()))
if die is None or not srams or not gates or not sinks:
    fail("no die, SRAM, gate or sink in " + input_path)


def um(value):
    return int(round(value * units))


for name, box in srams:
    shapes("sram").insert(box)

# Each sink as a square of 8 um, so that single registers show
for late, box in sorted(sinks, key=lambda item: item[0]):
    centre = box.center()
    shapes("bin%d" % bin_of(late)).insert(pya.Box(centre.x - um(4), centre.y - um(4), centre.x + um(4), centre.y + um(4)))
for box in gates:
    centre = box.center()
    shapes("gate").insert(pya.Box(centre.x - um(7), centre.y - um(7), centre.x + um(7), centre.y + um(7)))
shapes("die").insert(die)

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



# ------------------------------------------------------------------------------
# Legend
# ------------------------------------------------------------------------------

entries = []
for index, colour in enumerate(BIN_COLOURS):
    low = FIRST_BIN + (index - 1) * BIN
    if index == 0:
        words = "before %.1f ns" % FIRST_BIN
    elif index == len(BIN_COLOURS) - 1:
        words = "from %.1f ns" % low
    else:
        words = "%.1f to %.1f ns" % (low, low + BIN)
    count = sum(1 for late, _ in sinks if bin_of(late) == index)
    entries.append(("bin%d" % index, "%s (%d)" % (words, count)))
entries += [("gate", "clock gate"), ("sram", "SRAM")]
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
    shapes(name).insert(pya.Box(x, y - swatch, x + swatch, y))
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

styles = [("sram", SRAM, False, 1)]
styles += [("bin%d" % index, colour, False, 1) for index, colour in enumerate(BIN_COLOURS)]
styles += [("gate", GATE, True, 2), ("text", "#1a1a1a", False, 1), ("ground", BACKGROUND, False, 1),
           ("die", "#404040", True, 2)]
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
print("clock_picture: %s, %d x %d px, %d bytes" % (output_path, width, height, os.path.getsize(output_path)))
