# ==============================================================================
# unit_boxes.py
# Cell boxes of a tgen database, sorted by unit
# ==============================================================================

# Run as: openroad -python -exit unit_boxes.py --odb DATABASE --out BOXES
# scripts/unit_picture.py draws BOXES.

import argparse
import collections
import os
import re
import sys

import odb

# ------------------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------------------

# First match wins; a prefix is the instance path with "." or "/" between
# levels, since synthesis writes either one.
UNITS = [
    ("lane0",     ["u_ifft/u_lane0"]),
    ("lane1",     ["u_ifft/u_lane1"]),
    ("ifft",      ["u_ifft"]),
    ("tone",      ["u_tone"]),
    ("placer",    ["u_placer"]),
    ("ola",       ["u_ola"]),
    ("fifo",      ["u_fifo"]),
    ("regs",      ["u_regs"]),
    ("sequencer", ["u_seq", "u_queue"]),
]

CLOCK_NAME  = re.compile(r"(clkbuf|clkload|delaybuf|cts|tgen_clock_split|tgen_cfg_delay|tgen_tree_pad|tgen_route_pad|tgen_sram_clock)")
REPAIR_NAME = re.compile(r"(place|wire|fanout|hold|rebuffer|split|input|output|"
                         r"max_cap|max_length|load_slew|repair)\d+$")
SCAN_NAME   = re.compile(r"scan_")
TIE_MASTER  = re.compile(r"sg13g2_tie(hi|lo)$")
SPARE_GROUP = re.compile(r"spare_(g\d+)_")

# An escaped separator belongs to the name, as in the clock buffers named
# after a gated net (clkbuf_0_u_tone\/gclk_read).
SEPARATOR = re.compile(r"(?<!\\)[/.]")


# Spare cells go by name alone, since their masters also serve the function.
def class_of(inst):
    if inst.getName().startswith("spare_"):
        return "spare"
    master = inst.getMaster()
    kind = master.getType()
    if master.isBlock():
        return "sram"
    if kind == "CORE_SPACER" or kind.startswith("ENDCAP") or kind == "CORE_WELLTAP":
        return "fill"
    if kind == "CORE_ANTENNACELL" or TIE_MASTER.match(master.getName()):
        return "light"

    levels = SEPARATOR.split(inst.getName())
    if CLOCK_NAME.match(levels[0]) or CLOCK_NAME.match(levels[-1]) or REPAIR_NAME.match(levels[-1]):
        return "clock"
    if len(levels) == 1 and SCAN_NAME.match(levels[0]):
        return "light"
    path = "/".join(levels)
    for unit, prefixes in UNITS:
        if any(path.startswith(prefix + "/") for prefix in prefixes):
            return unit
    return "top"


# ------------------------------------------------------------------------------
# Database
# ------------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

if not os.path.isfile(args.odb):
    sys.exit(f"unit_boxes: no database at {args.odb}")
db = odb.dbDatabase.create()
if not odb.read_db(db, args.odb):
    sys.exit(f"unit_boxes: cannot read {args.odb}")
block = db.getChip().getBlock()


def box_text(box):
    return f"{box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}"


# A placement blockage that also carries routing obstructions over the same
# area is a keep-out; one without them is a macro halo.
obstructed = collections.Counter()
for obstruction in block.getObstructions():
    obstructed[box_text(obstruction.getBBox())] += 1

lines = [f"units {block.getDbUnitsPerMicron()}", f"die {box_text(block.getDieArea())}"]
for row in block.getRows():
    lines.append(f"row {box_text(row.getBBox())}")
for blockage in block.getBlockages():
    area = box_text(blockage.getBBox())
    lines.append(f"{'keepout' if obstructed[area] else 'halo'} {area}")

counts = collections.Counter()
spare_groups = {}
for inst in block.getInsts():
    if not inst.isPlaced():
        continue
    unit = class_of(inst)
    counts[unit] += 1
    if unit == "fill":
        continue
    if unit == "spare":
        group = SPARE_GROUP.match(inst.getName())
        if not group:
            sys.exit(f"unit_boxes: spare cell {inst.getName()} has no group in its name (spare_gNN_)")
        box = inst.getBBox()
        bounds = spare_groups.setdefault(group.group(1), [box.xMin(), box.yMin(), box.xMax(), box.yMax()])
        bounds[:] = [min(bounds[0], box.xMin()), min(bounds[1], box.yMin()),
                     max(bounds[2], box.xMax()), max(bounds[3], box.yMax())]
    if unit == "sram":
        name = SEPARATOR.split(inst.getName())[0]
        lines.append(f"sram {name} {box_text(inst.getBBox())}")
    else:
        lines.append(f"cell {unit} {box_text(inst.getBBox())}")

for group, bounds in sorted(spare_groups.items()):
    lines.append(f"spare {group} {' '.join(str(value) for value in bounds)}")

if not counts["sram"] or sum(counts.values()) == counts["sram"]:
    sys.exit(f"unit_boxes: no placed cells in {args.odb}")

# Logic outside every unit is a few gates at the top level and in the SRAM
# wrappers. More than that means the instance names no longer match UNITS,
# which would draw the units in the colour of the top level.
logic = sum(counts[unit] for unit, _ in UNITS) + counts["top"]
if counts["top"] > 0.01 * logic:
    sys.exit(f"unit_boxes: {counts['top']} of {logic} logic cells in no unit; check UNITS")
with open(args.out, "w") as handle:
    handle.write("\n".join(lines) + "\n")

for unit in sorted(counts, key=lambda name: -counts[name]):
    print(f"{unit:<10} {counts[unit]:>7}")
print(f"spare groups {len(spare_groups)}")
print(f"unit_boxes: {args.out}")
