# ==============================================================================
# floorplan.py
# Floorplan Tcl of tgen from the synthesized netlist
# ==============================================================================

import argparse
import math
import os
import re
import sys

import odb

# ------------------------------------------------------------------------------
# Plan
# ------------------------------------------------------------------------------

UTILIZATION    = 0.54
ASPECT         = 1.4
SITE_WIDTH     = 0.48
ROW_HEIGHT     = 3.78
MARGIN_X       = 21 * SITE_WIDTH
MARGIN_Y       = 3 * ROW_HEIGHT
BACK_GAP       = 15.0
PIN_HALO       = 6.0
END_HALO       = 4.0
KEEPOUT_SHARE  = 0.2
COLUMN_DENSITY = 0.65
PLACED_GROWTH  = 1.25
MIN_EAST       = 100.0

# The outline fixed at RTL freeze (specification, section 10.1). A later RTL
# change keeps it, and the utilization that the netlist gives is reported.
FROZEN_DIE     = (1667.04, 1190.70)
STRAP_WIDTH    = 2.2
STRAP_PITCH    = 75.6
STRAP_OFFSET   = 13.6
STRAP_CLEAR    = 4.0
SRAM_MASTER    = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Centres of the TopMetal1 straps over an upright strip, from its west edge
# when its pins face east. The SRAM's Metal4 supply bars lie across the strip: VSS! over the
# full width, VDD! over the 38.8 um next to the pin edge, VDDARRAY! over the
# 18.9 um at the far edge. A strip that faces west takes the mirror image.
STRIP_STRAPS  = [(8.0, "VDD"), (25.0, "VSS"), (42.0, "VDD")]
METALS         = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]

# West to east along the north core edge. The strips stand upright, so that
# horizontal Metal5 crosses them and no logic is closed in between two of
# them. A column lists its units; "u_ifft/2" is half of the IFFT's own logic
# outside the lanes and the twiddle table (bank registers and write muxes).
COLUMNS = [
    ("sram", "u_tc0", "east"),
    ("column", "tone", ["u_tone", "u_queue"]),
    ("sram", "u_tc1", "west"),
    ("gap",),
    ("sram", "u_x0", "east"),
    ("column", "lane0", ["u_ifft.u_lane0", "u_ifft/2"]),
    ("sram", "u_y0", "west"),
    ("gap",),
    ("sram", "u_x1", "east"),
    ("column", "lane1", ["u_ifft.u_lane1", "u_ifft/2"]),
    ("sram", "u_y1", "west"),
]

# The tail memory lies along the south core edge, flush with the west edge,
# with its pins up toward the window and overlap-add logic.
TAIL = "u_tail"

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------


def unit_areas(stat_path):
    """Area of every kept instance path, submodules included."""
    own, children, current = {}, {}, None
    with open(stat_path) as handle:
        lines = handle.read().splitlines()
    for line in lines:
        header = re.match(r"^=== (.+) ===$", line)
        if header:
            current = None if " " in header.group(1) else header.group(1)
            if current:
                children[current] = []
            continue
        if current is None:
            continue
        area = re.match(r"^\s*Chip area for module '\\(\S+)': ([0-9.eE+-]+)", line)
        if area:
            own[area.group(1)] = float(area.group(2))
            continue
        child = re.match(r"^\s*(\d+)\s+(?:\S+\s+)?(\S+\$\S+)$", line)
        if child:
            children[current].append((int(child.group(1)), child.group(2)))

    def total(module):
        return own[module] + sum(count * total(name) for count, name in children.get(module, []))

    areas = {}
    for module in own:
        if "$" in module:
            path = module.split("$", 1)[1].split(".", 1)
            if len(path) == 2:
                areas[path[1]] = total(module)
    return areas


def snap(value, grid):
    return round(value / grid) * grid


def macro_geometry(master):
    """Size in R0 and the orientation that turns the pin edge to each side."""
    width = master.getWidth()
    height = master.getHeight()
    pin_y = []
    for mterm in master.getMTerms():
        if mterm.getSigType() != "SIGNAL":
            continue
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                pin_y.append((box.yMin() + box.yMax()) / 2)
    if not pin_y:
        sys.exit(f"floorplan: {master.getName()} has no signal pins")
    pins_low = sum(pin_y) / len(pin_y) < height / 2
    orient = {
        "north": "MX" if pins_low else "R0",
        # Both upright facings keep bit 0 at the south end, so that the same
        # bit of two memories across a column lies at one height.
        "east": "R90" if pins_low else "MXR90",
        "west": "MXR90" if pins_low else "R90",
    }
    return width, height, orient


def facing(inst):
    """Side of the placed instance that holds its signal pins."""
    box = inst.getBBox()
    xs, ys = [], []
    for iterm in inst.getITerms():
        if iterm.getSigType() != "SIGNAL":
            continue
        pin = iterm.getBBox()
        xs.append((pin.xMin() + pin.xMax()) / 2 - (box.xMin() + box.xMax()) / 2)
        ys.append((pin.yMin() + pin.yMax()) / 2 - (box.yMin() + box.yMax()) / 2)
    x, y = sum(xs) / len(xs), sum(ys) / len(ys)
    if abs(x) > abs(y):
        return "east" if x > 0 else "west"
    return "north" if y > 0 else "south"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, help="synthesized database")
    parser.add_argument("--stat", required=True, help="hierarchical area report of synthesis")
    parser.add_argument("--out", required=True, help="folder for the Tcl and make fragments")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    # Macros by master and instance name
    macros = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() == SRAM_MASTER:
            macros[re.split(r"[./]", inst.getName())[0]] = inst
    wanted = [item[1] for item in COLUMNS if item[0] == "sram"] + [TAIL]
    if sorted(macros) != sorted(wanted):
        sys.exit(f"floorplan: SRAM instances {sorted(macros)}, expected {sorted(wanted)}")
    master = db.findMaster(SRAM_MASTER)
    sram_w, sram_h, orient = macro_geometry(master)
    sram_w, sram_h = sram_w / dbu, sram_h / dbu

    # Cell area at the start of placement: scan twins, no synthesis buffers,
    # and one tie cell for each tied pin, as the floorplan's tie repair leaves.
    cell_area = 0.0
    for inst in block.getInsts():
        cell = inst.getMaster()
        if cell.isBlock() or re.match(r"sg13g2_buf_\d+$", cell.getName()):
            continue
        if cell.getName().startswith("sg13g2_df"):
            cell = db.findMaster(cell.getName().replace("sg13g2_", "sg13g2_s", 1)) or cell
        copies = 1
        if cell.getName().startswith("sg13g2_tie"):
            net = [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal()][0]
            copies = max(1, sum(1 for iterm in net.getITerms() if iterm.isInputSignal())
                         + len(net.getBTerms()))
        cell_area += copies * cell.getWidth() * cell.getHeight() / dbu / dbu
    macro_area = len(macros) * sram_w * sram_h

    # Die and core, as the plan derives them and as frozen
    core_area = (cell_area + macro_area) / UTILIZATION
    a, b, c = ASPECT, -(2 * MARGIN_X + 2 * ASPECT * MARGIN_Y), 4 * MARGIN_X * MARGIN_Y - core_area
    die_h = (-b + math.sqrt(b * b - 4 * a * c)) / (2 * a)
    core_h = snap(die_h - 2 * MARGIN_Y, ROW_HEIGHT)
    die_h = core_h + 2 * MARGIN_Y
    die_w = snap(ASPECT * die_h, SITE_WIDTH)
    print(f"floorplan: derived die {die_w:.2f} x {die_h:.2f} um, frozen die {FROZEN_DIE[0]:.2f} x {FROZEN_DIE[1]:.2f} um")
    die_w, die_h = FROZEN_DIE
    core_h = snap(die_h - 2 * MARGIN_Y, ROW_HEIGHT)
    if abs(core_h + 2 * MARGIN_Y - die_h) > 1e-6 or abs(snap(die_w, SITE_WIDTH) - die_w) > 1e-6:
        sys.exit(f"floorplan: frozen die {die_w} x {die_h} um is off the row and site grid")
    core = (MARGIN_X, MARGIN_Y, die_w - MARGIN_X, die_h - MARGIN_Y)
    core_w = core[2] - core[0]
    utilization = (cell_area + macro_area) / (core_w * core_h)

    # Columns from unit areas
    areas = unit_areas(args.stat)
    for unit in ("u_ifft", "u_ifft.u_lane0", "u_ifft.u_lane1"):
        if unit not in areas:
            sys.exit(f"floorplan: no area for {unit} in {args.stat}")
    # The twiddle table stays outside the columns, south of the lanes.
    twiddle = sum(area for unit, area in areas.items()
                  if unit.startswith("u_ifft.") and "twiddle" in unit and unit.count(".") == 1)
    ifft_own = areas["u_ifft"] - areas["u_ifft.u_lane0"] - areas["u_ifft.u_lane1"] - twiddle
    strip_long, strip_short = sram_w, sram_h
    demands, widths = {}, {}
    for item in COLUMNS:
        if item[0] != "column":
            continue
        total = 0.0
        for unit in item[2]:
            if unit == "u_ifft/2":
                total += ifft_own / 2
            elif unit in areas:
                total += areas[unit]
            else:
                sys.exit(f"floorplan: no area for {unit} in {args.stat}")
        demands[item[1]] = total
        # Placed units hold about a quarter more area than synthesis reports.
        widths[item[1]] = snap(total * PLACED_GROWTH / (strip_long * COLUMN_DENSITY), SITE_WIDTH)

    # Array, flush with the west core edge and on a row edge below the north
    # one, so that no row runs partly under a strip
    array_y = core[1] + math.floor((core[3] - strip_long - core[1]) / ROW_HEIGHT) * ROW_HEIGHT
    x = core[0]
    columns, placed, channels = {}, [], []
    for item in COLUMNS:
        if item[0] == "column":
            columns[item[1]] = (x, x + widths[item[1]])
            x += widths[item[1]]
        elif item[0] == "gap":
            channels.append((x - strip_short, array_y - 3 * ROW_HEIGHT, x + BACK_GAP + strip_short, core[3]))
            x += BACK_GAP
        else:
            placed.append((item[1], macros[item[1]].getName(), orient[item[2]], item[2], x, array_y))
            x += strip_short
    array_east = x
    placed.append((TAIL, macros[TAIL].getName(), orient["north"], "north", core[0], core[1]))
    tail_top = core[1] + strip_short

    keepout = die_h * KEEPOUT_SHARE
    keep_box = (die_w - keepout, die_h - keepout, die_w, die_h)
    if keep_box[0] - array_east < MIN_EAST:
        sys.exit(f"floorplan: {keep_box[0] - array_east:.1f} um between the array and the keep-out")

    # Every strip must face the side that the plan gives it.
    for unit, name, orientation, side, x, y in placed:
        inst = macros[unit]
        inst.setOrient(orientation)
        inst.setLocation(int(round(x * dbu)), int(round(y * dbu)))
        if facing(inst) != side:
            sys.exit(f"floorplan: {unit} in {orientation} faces {facing(inst)}, not {side}")

    # --------------------------------------------------------------------------
    # Tcl
    # --------------------------------------------------------------------------

    um = lambda value: f"{value:.3f}"
    dbu_of = lambda value: int(round(value * dbu))
    tcl = [
        "# " + "=" * 78,
        "# tgen_floorplan.tcl",
        "# Generated by flow/floorplan.py from the synthesized netlist",
        "# " + "=" * 78,
        "",
        "set block [ord::get_db_block]",
        "set tech  [ord::get_db_tech]",
        "",
        "# SRAM stack",
    ]
    for unit, name, orientation, side, x, y in placed:
        # place_macro checks a rotated strip against the core in R0, so the
        # strips are placed through the database.
        tcl.append(f"set inst [$block findInst {{{name}}}]")
        tcl.append(f"$inst setOrient {orientation}")
        tcl.append(f"$inst setLocation {dbu_of(x)} {dbu_of(y)}")
        tcl.append("$inst setPlacementStatus FIRM")

    tcl += ["", "# Halos on the pin edge and the free end"]
    for unit, name, orientation, side, x, y in placed:
        # The end halo reaches past the pin halo, since a cell at that corner
        # put its NWell 1.8 um too near the SRAM's (NW.b1, run r11).
        if side == "east":
            boxes = [(x + strip_short, y, x + strip_short + PIN_HALO, core[3]),
                     (x - PIN_HALO, y - END_HALO, x + strip_short + PIN_HALO, y)]
        elif side == "west":
            boxes = [(x - PIN_HALO, y, x, core[3]),
                     (x - PIN_HALO, y - END_HALO, x + strip_short + PIN_HALO, y)]
        else:
            boxes = [(x, y + strip_short, x + strip_long, y + strip_short + PIN_HALO),
                     (x + strip_long, y, x + strip_long + END_HALO, y + strip_short)]
        for box in boxes:
            tcl.append("odb::dbBlockage_create $block " + " ".join(str(dbu_of(v)) for v in box))

    # Rows in the channels between strips that meet back to back are cut, since
    # no TopMetal1 strap crosses a 15 um channel to feed their rails.
    tcl += [
        "",
        "# Rows cut in the channels",
        "proc cut_rows_at {block xlo ylo xhi yhi} {",
        "    foreach row [$block getRows] {",
        "        set box [$row getBBox]",
        "        if {[$box yMax] <= $ylo || [$box yMin] >= $yhi} { continue }",
        "        if {[$box xMax] <= $xlo || [$box xMin] >= $xhi} { continue }",
        "        set site   [$row getSite]",
        "        set width  [$site getWidth]",
        "        set name   [$row getName]",
        "        set orient [$row getOrient]",
        "        set x      [$box xMin]",
        "        set y      [$box yMin]",
        "        set end    [$box xMax]",
        "        odb::dbRow_destroy $row",
        "        set west [expr {($xlo - $x) / $width}]",
        "        if {$west > 0} {",
        "            odb::dbRow_create $block ${name}_w $site $x $y $orient HORIZONTAL $west $width",
        "        }",
        "        set start [expr {$x + (($xhi - $x + $width - 1) / $width) * $width}]",
        "        set east  [expr {($end - $start) / $width}]",
        "        if {$east > 0} {",
        "            odb::dbRow_create $block ${name}_e $site $start $y $orient HORIZONTAL $east $width",
        "        }",
        "    }",
        "}",
    ]
    for box in channels:
        tcl.append("cut_rows_at $block " + " ".join(str(dbu_of(v)) for v in box))

    tcl += ["", "# Keep-out at the north-east corner"]
    box = " ".join(str(dbu_of(v)) for v in keep_box)
    tcl.append(f"odb::dbBlockage_create $block {box}")
    tcl.append(f"foreach layer {{{' '.join(METALS)}}} {{")
    tcl.append(f"    odb::dbObstruction_create $block [$tech findLayer $layer] {box}")
    tcl.append("}")
    tcl += [
        "",
        "# Rows stop at the keep-out, so that no rail or via stack enters it. A row",
        "# whose top rail would touch its lower edge stops too, since pdngen cuts",
        "# that rail at the blockage and leaves the row's cells unpowered.",
        "set crossing {}",
        "foreach row [$block getRows] {",
        f"    if {{[[$row getBBox] yMax] > {dbu_of(keep_box[1] - 1.0)} && [[$row getBBox] xMax] > {dbu_of(keep_box[0])}}} {{",
        "        lappend crossing $row",
        "    }",
        "}",
        "foreach row $crossing {",
        "    set site  [$row getSite]",
        "    set width [$site getWidth]",
        "    set x     [[$row getBBox] xMin]",
        "    set y     [[$row getBBox] yMin]",
        "    set name  [$row getName]",
        "    set orient [$row getOrient]",
        f"    set count [expr {{({dbu_of(keep_box[0])} - $x) / $width}}]",
        "    odb::dbRow_destroy $row",
        "    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $count $width",
        "}",
    ]

    middle = die_w / 2
    south_start = core[0] + strip_long + END_HALO + 10
    if middle - 8 < south_start:
        sys.exit("floorplan: the tail memory reaches the middle of the south edge")
    pins = [
        ("left",   tail_top + PIN_HALO + 10, array_y - END_HALO - 10,
         "tone_valid tone_ready tone_index[*] tone_field[*] tone_value[*] frame_trigger"),
        ("right",  core[1] + 10, array_y,
         "dac_valid dac_ready dac_i[*] dac_q[*]"),
        ("bottom", middle - 8, middle + 8, "clk_core clk_cfg"),
        ("bottom", middle + 20, middle + 60, "rst_core_n rst_cfg_n"),
        ("bottom", middle + 70, middle + 470, "s_axi_*"),
        ("bottom", middle + 480, core[2] - 10, "scan_en test_mode scan_in[*] scan_out[*]"),
    ]
    tcl += ["", "# Pins by interface"]
    for edge, low, high, names in pins:
        tcl.append(f"set_io_pin_constraint -region {edge}:{um(low)}-{um(high)} "
                   f"-pin_names [get_ports {{{names}}}]")

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "tgen_floorplan.tcl"), "w") as handle:
        handle.write("\n".join(tcl) + "\n")

    # TopMetal1 straps: three over each upright strip, and VDD and VSS pairs
    # at the regular pitch elsewhere, clear of the strips
    straps, strips = [], []
    for unit, name, orientation, side, x, y in placed:
        if side not in ("east", "west"):
            continue
        strips.append((x - STRAP_CLEAR, x + strip_short + STRAP_CLEAR))
        for offset, net in STRIP_STRAPS:
            if side == "west":
                offset = strip_short - offset
            straps.append((snap(x + offset, 0.01), net))
    position = core[0] + STRAP_OFFSET
    while position + STRAP_PITCH / 2 + STRAP_WIDTH < core[2]:
        for start, net in ((position, "VDD"), (position + STRAP_PITCH / 2, "VSS")):
            if not any(low < start + STRAP_WIDTH / 2 and start - STRAP_WIDTH / 2 < high
                       for low, high in strips):
                straps.append((snap(start, 0.01), net))
        position += STRAP_PITCH
    straps.sort()
    lines = [
        "# " + "=" * 78,
        "# tgen_straps.tcl",
        "# Generated by flow/floorplan.py from the synthesized netlist",
        "# " + "=" * 78,
        "",
    ]
    for start, net in straps:
        lines.append(f"add_pdn_stripe -grid core -layer TopMetal1 -nets {net} -width {STRAP_WIDTH} "
                     f"-pitch {STRAP_PITCH} -offset {um(start - core[0])} -number_of_straps 1")
    with open(os.path.join(args.out, "tgen_straps.tcl"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    make = [
        "# Generated by flow/floorplan.py from the synthesized netlist",
        f"export DIE_AREA  = 0 0 {um(die_w)} {um(die_h)}",
        f"export CORE_AREA = {' '.join(um(v) for v in core)}",
    ]
    with open(os.path.join(args.out, "tgen_floorplan.mk"), "w") as handle:
        handle.write("\n".join(make) + "\n")

    # Summary
    print(f"floorplan: cells {cell_area:.0f} um2, SRAMs {macro_area:.0f} um2, "
          f"utilization {100 * utilization:.1f}%")
    print(f"floorplan: die {die_w:.2f} x {die_h:.2f} um, core {core_w:.2f} x {core_h:.2f} um, "
          f"keep-out {keepout:.2f} um")
    for name, (low, high) in columns.items():
        print(f"floorplan: column {name:6s} {high - low:7.2f} um at x {low:8.2f}, "
              f"units {demands[name]:9.0f} um2")
    for unit, name, orientation, side, x, y in placed:
        print(f"floorplan: {unit:6s} {orientation:4s} pins {side:5s} at {x:8.2f} {y:8.2f}")
    print(f"floorplan: array ends at x {array_east:.2f}, keep-out starts at x {keep_box[0]:.2f}")


if __name__ == "__main__":
    main()
