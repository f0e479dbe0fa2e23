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

UTILIZATION   = 0.54
ASPECT        = 1.4
SITE_WIDTH    = 0.48
ROW_HEIGHT    = 3.78
TRACK_Y       = 0.42
MARGIN_X      = 21 * SITE_WIDTH
MARGIN_Y      = 3 * ROW_HEIGHT
MIN_BAND      = 80.0
BACK_GAP      = 15.0
PIN_HALO      = 6.0
END_HALO      = 4.0
KEEPOUT_SHARE = 0.2
SRAM_MASTER   = "RM_IHPSG13_1P_64x64_c2_bm_bist"
METALS        = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]

# South to north. A band lists its units; "u_ifft/2" is half of the IFFT's
# own logic outside the lanes and the twiddle table (bank registers and write
# muxes).
STACK = [
    ("band", "south", ["u_regs", "u_ola", "u_fifo"]),
    ("sram", "u_tail", "down"),
    ("gap",),
    ("sram", "u_y0", "up"),
    ("band", "lane0", ["u_ifft.u_lane0", "u_ifft/2"]),
    ("sram", "u_x0", "down"),
    ("gap",),
    ("sram", "u_y1", "up"),
    ("band", "lane1", ["u_ifft.u_lane1", "u_ifft/2"]),
    ("sram", "u_x1", "down"),
    ("gap",),
    ("sram", "u_tc1", "up"),
    ("band", "tone", ["u_tone", "u_queue"]),
    ("sram", "u_tc0", "down"),
]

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
    orient = {"down": "R0" if pins_low else "MX", "up": "MX" if pins_low else "R0"}
    return width, height, orient


# ------------------------------------------------------------------------------
# Sizing
# ------------------------------------------------------------------------------


def distribute(available, demands):
    """Heights in proportion to area, none below MIN_BAND."""
    heights = {name: 0.0 for name in demands}
    fixed = set()
    while True:
        free = available - MIN_BAND * len(fixed)
        weight = sum(area for name, area in demands.items() if name not in fixed)
        changed = False
        for name, area in demands.items():
            if name in fixed:
                continue
            heights[name] = free * area / weight
            if heights[name] < MIN_BAND:
                heights[name] = MIN_BAND
                fixed.add(name)
                changed = True
        if not changed:
            return heights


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
    wanted = [item[1] for item in STACK if item[0] == "sram"]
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

    # Die and core
    core_area = (cell_area + macro_area) / UTILIZATION
    a, b, c = ASPECT, -(2 * MARGIN_X + 2 * ASPECT * MARGIN_Y), 4 * MARGIN_X * MARGIN_Y - core_area
    die_h = (-b + math.sqrt(b * b - 4 * a * c)) / (2 * a)
    core_h = snap(die_h - 2 * MARGIN_Y, ROW_HEIGHT)
    die_h = core_h + 2 * MARGIN_Y
    die_w = snap(ASPECT * die_h, SITE_WIDTH)
    core = (MARGIN_X, MARGIN_Y, die_w - MARGIN_X, die_h - MARGIN_Y)
    core_w = core[2] - core[0]
    utilization = (cell_area + macro_area) / (core_w * core_h)

    # Bands from unit areas
    areas = unit_areas(args.stat)
    for unit in ("u_ifft", "u_ifft.u_lane0", "u_ifft.u_lane1"):
        if unit not in areas:
            sys.exit(f"floorplan: no area for {unit} in {args.stat}")
    # The twiddle table stays east of the stack, between the ends of the lanes.
    twiddle = sum(area for unit, area in areas.items()
                  if unit.startswith("u_ifft.") and "twiddle" in unit and unit.count(".") == 1)
    ifft_own = areas["u_ifft"] - areas["u_ifft.u_lane0"] - areas["u_ifft.u_lane1"] - twiddle
    demands = {}
    for item in STACK:
        if item[0] != "band":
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
    gaps = sum(1 for item in STACK if item[0] == "gap")
    available = core_h - len(macros) * sram_h - gaps * BACK_GAP
    if available < MIN_BAND * len(demands):
        sys.exit(f"floorplan: {available:.1f} um left for {len(demands)} bands of at least {MIN_BAND}")
    heights = distribute(available, demands)

    # Heights on a 0.01 um grid keep every macro on the manufacturing grid.
    names = list(heights)
    for name in names[:-1]:
        heights[name] = snap(heights[name], 0.01)
    heights[names[-1]] = round(available - sum(heights[name] for name in names[:-1]), 3)

    # Stack, flush with the west and north core edges
    y = core[1]
    bands, placed, channels = {}, [], []
    for item in STACK:
        if item[0] == "band":
            bands[item[1]] = (y, y + heights[item[1]])
            y += heights[item[1]]
        elif item[0] == "gap":
            channels.append((y, y + BACK_GAP))
            y += BACK_GAP
        else:
            placed.append((item[1], macros[item[1]].getName(), orient[item[2]], item[2], y))
            y += sram_h
    if abs(y - core[3]) > 0.01:
        sys.exit(f"floorplan: stack ends at {y:.2f}, core top is {core[3]:.2f}")

    stack_east = core[0] + sram_w
    keepout = die_h * KEEPOUT_SHARE
    keep_box = (die_w - keepout, die_h - keepout, die_w, die_h)
    if keep_box[0] < stack_east + END_HALO:
        sys.exit("floorplan: the keep-out reaches the SRAM stack")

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
    for unit, name, orientation, facing, y in placed:
        tcl.append(f"place_macro -macro_name {{{name}}} -location {{{um(core[0])} {um(y)}}} "
                   f"-orientation {orientation} -exact")

    tcl += ["", "# Halos on the pin edge and the east end"]
    for unit, name, orientation, facing, y in placed:
        if facing == "down":
            box = (core[0], y - PIN_HALO, stack_east, y)
        else:
            box = (core[0], y + sram_h, stack_east, y + sram_h + PIN_HALO)
        tcl.append("odb::dbBlockage_create $block " + " ".join(str(dbu_of(v)) for v in box))
        box = (stack_east, y, stack_east + END_HALO, y + sram_h)
        tcl.append("odb::dbBlockage_create $block " + " ".join(str(dbu_of(v)) for v in box))

    tcl += ["", "# Channels between strips that meet back to back"]
    for low, high in channels:
        box = (core[0], low, stack_east, high)
        tcl.append("[odb::dbBlockage_create $block "
                   + " ".join(str(dbu_of(v)) for v in box) + "] setSoft")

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

    south_y = bands["south"]
    tone_y = bands["tone"]
    middle = die_w / 2
    pins = [
        ("left",   tone_y[0] + 2, tone_y[1] - 2,
         "tone_valid tone_ready tone_index[*] tone_field[*] tone_value[*] frame_trigger"),
        ("right",  south_y[0] + 2, min(south_y[1], keep_box[1]) - 2,
         "dac_valid dac_ready dac_i[*] dac_q[*]"),
        ("bottom", core[0] + 10, middle - 20, "s_axi_*"),
        ("bottom", middle - 8, middle + 8, "clk_core clk_cfg"),
        ("bottom", middle + 20, middle + 60, "rst_core_n rst_cfg_n"),
        ("bottom", middle + 70, core[2] - 10, "scan_en test_mode scan_in[*] scan_out[*]"),
    ]
    tcl += ["", "# Pins by interface"]
    for edge, low, high, names in pins:
        tcl.append(f"set_io_pin_constraint -region {edge}:{um(low)}-{um(high)} "
                   f"-pin_names [get_ports {{{names}}}]")

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "tgen_floorplan.tcl"), "w") as handle:
        handle.write("\n".join(tcl) + "\n")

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
    for name, (low, high) in bands.items():
        print(f"floorplan: band {name:6s} {high - low:7.2f} um at y {low:8.2f}, "
              f"units {demands[name]:9.0f} um2")
    for unit, name, orientation, facing, y in placed:
        print(f"floorplan: {unit:6s} {orientation} pins {facing:4s} at y {y:8.2f}")


if __name__ == "__main__":
    main()
