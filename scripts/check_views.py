# ==============================================================================
# check_views.py
# Pins, corners and port budgets of the tgen views
# ==============================================================================

import argparse
import os
import re
import subprocess
import sys
import time

CORNERS = {
    "slow": {"voltage": 1.08, "temperature": 125.0, "kit": "sg13g2_stdcell_slow_1p08V_125C.lib"},
    "fast": {"voltage": 1.32, "temperature": -40.0, "kit": "sg13g2_stdcell_fast_1p32V_m40C.lib"},
}
MODES        = ["func", "shift"]
METALS       = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLIES     = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "TopMetal1"
LOAD_PF      = 0.025
KIT_FLOP     = "sg13g2_sdfrbpq_1"
INSTANCES    = ["feed0", "feed1"]
DBU          = 1000
SITE_WIDTH   = 480
ROW_HEIGHT   = 3780

# GDS layers allowed over the keep-out: TopMetal1 straps and their pins,
# TopVia2, TopMetal2 and the cell boundary
OPEN_LAYERS = {126: "TopMetal1", 133: "TopVia2", 134: "TopMetal2", 189: "prBoundary"}

failures = []


def check(condition, message):
    print(("pass  " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)
    return condition


def read(path):
    with open(path) as handle:
        return handle.read()


# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------


def rtl_ports(path):
    """Bits of the top module's ports, name -> direction."""
    text = read(path)
    header = re.search(r"module\s+tgen\b.*?\)\s*;", text, re.S)
    if not header:
        sys.exit(f"check_views: no module tgen in {path}")
    ports = {}
    for match in re.finditer(r"\b(input|output|inout)\s+(?:logic|wire)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)",
                             header.group(0)):
        direction, high, low, name = match.groups()
        if high is None:
            ports[name] = direction
            continue
        for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
            ports[f"{name}[{bit}]"] = direction
    return ports


def glob_match(pattern, name):
    expression = "".join(".*" if char == "*" else "." if char == "?" else re.escape(char) for char in pattern)
    return re.fullmatch(expression, name) is not None


def floorplan(folder, ports):
    """Side of each port, the keep-out square and the die, in um."""
    text = read(os.path.join(folder, "tgen_floorplan.tcl"))
    sides = {}
    for edge, names in re.findall(r"set_io_pin_constraint -region (\w+):\S+ -pin_names \[get_ports \{([^}]*)\}\]",
                                  text):
        for pattern in names.split():
            for port in ports:
                if glob_match(pattern, port):
                    sides.setdefault(port, set()).add(edge)
    square = re.findall(r"odb::dbObstruction_create \$block \[\$tech findLayer \$layer\] (\d+) (\d+) (\d+) (\d+)", text)
    die = re.search(r"DIE_AREA\s*=\s*(\S+) (\S+) (\S+) (\S+)", read(os.path.join(folder, "tgen_floorplan.mk")))
    if len(square) != 1 or not die:
        sys.exit(f"check_views: no single keep-out or die area in {folder}")
    return sides, [int(value) / DBU for value in square[0]], [float(value) for value in die.groups()]


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------


def lef(path):
    macro = {"pins": {}, "obs": {}, "size": None}
    pin = None
    layer = None
    section = None
    for line in read(path).splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"direction": None, "use": None, "shapes": []}
            macro["pins"][words[1]] = pin
            section = "pin"
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "DIRECTION" and section == "pin":
            pin["direction"] = words[1].lower()
        elif words[0] == "USE" and section == "pin":
            pin["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            box = tuple(float(value) for value in words[1:5])
            if section == "pin":
                pin["shapes"].append((layer, box))
            elif section == "obs":
                macro["obs"].setdefault(layer, []).append(box)
        elif words[0] == "END" and len(words) == 1:
            section = None
    return macro


def pin_side(shapes, width, height):
    found = set()
    for _, (x0, y0, x1, y1) in shapes:
        found |= {side for side, edge in (("left", x0 <= 0), ("right", x1 >= width),
                                          ("bottom", y0 <= 0), ("top", y1 >= height)) if edge}
    return found


def union_area(boxes):
    xs = sorted({value for box in boxes for value in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered, top = 0.0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def inside(box, square):
    return box[0] < square[2] and box[2] > square[0] and box[1] < square[3] and box[3] > square[1]


def check_lef(path, ports, sides, square, die):
    print("\n=== LEF")
    macro = lef(path)
    width, height = macro["size"] or (0.0, 0.0)
    check(abs(width - die[2]) < 1e-3 and abs(height - die[3]) < 1e-3,
          f"size {width} x {height} um equals the floorplan's die {die[2]} x {die[3]} um")

    signals = {name: pin for name, pin in macro["pins"].items() if name not in SUPPLIES}
    check(set(signals) == set(ports),
          f"{len(signals)} signal pins equal the RTL's {len(ports)} ports"
          + describe_difference(set(signals), set(ports)))
    wrong = sorted(name for name in set(signals) & set(ports) if signals[name]["direction"] != ports[name])
    check(not wrong, "pin directions equal the RTL's" + (f", not {wrong[:4]}" if wrong else ""))

    misplaced = []
    for name in sorted(set(signals) & set(ports)):
        found = pin_side(signals[name]["shapes"], width, height)
        if found != sides.get(name, set()):
            misplaced.append(f"{name} on {sorted(found)} not {sorted(sides.get(name, set()))}")
    counts = {}
    for name in signals:
        for side in pin_side(signals[name]["shapes"], width, height):
            counts[side] = counts.get(side, 0) + 1
    check(not misplaced and len(sides) == len(ports),
          f"pin sides equal the floorplan's ({', '.join(f'{side} {count}' for side, count in sorted(counts.items()))})"
          + (f", not {misplaced[:3]}" if misplaced else ""))

    for name, use in SUPPLIES.items():
        pin = macro["pins"].get(name)
        layers = sorted({layer for layer, _ in pin["shapes"]}) if pin else []
        check(pin is not None and pin["use"] == use and layers == [SUPPLY_LAYER],
              f"{name} is a {use} pin on {SUPPLY_LAYER} ({len(pin['shapes']) if pin else 0} straps, layers {layers})")

    free = (width * height) - (square[2] - square[0]) * (square[3] - square[1])
    for layer in METALS:
        boxes = macro["obs"].get(layer, [])
        covered = union_area(boxes)
        check(boxes and abs(covered - free) < 1.0,
              f"{layer} obstruction covers {covered:.0f} of the {free:.0f} um2 outside the keep-out")
    crossing = sorted(layer for layer, boxes in macro["obs"].items() if any(inside(box, square) for box in boxes))
    check(not crossing, f"no obstruction enters the keep-out {square} um"
          + (f", but {crossing} do" if crossing else ""))


def describe_difference(found, wanted):
    extra, missing = sorted(found - wanted), sorted(wanted - found)
    text = ""
    if missing:
        text += f", missing {missing[:6]}"
    if extra:
        text += f", extra {extra[:6]}"
    return text


# ------------------------------------------------------------------------------
# Placement seen by a chip's tools
# ------------------------------------------------------------------------------


def check_placement(views, work, square, threads):
    """A buffer in the keep-out must be legal beside the macro, one in its L-shaped body not."""
    print("\n=== Placement beside the abstract")
    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "ihp-sg13g2", "lef")
    row_y = int(round(square[1] * DBU)) + 10 * ROW_HEIGHT
    row_x = int(round(square[0] * DBU)) - 200 * SITE_WIDTH
    cells = {"u_monitor": row_x + 400 * SITE_WIDTH, "u_blocked": row_x + 100 * SITE_WIDTH}
    die = (int(round(square[2] * DBU)) + 200 * DBU, int(round(square[3] * DBU)) + 200 * DBU)
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN chip ;",
             f"UNITS DISTANCE MICRONS {DBU} ;", f"DIEAREA ( 0 0 ) ( {die[0]} {die[1]} ) ;",
             f"ROW row0 CoreSite {row_x} {row_y} N DO 600 BY 1 STEP {SITE_WIDTH} 0 ;",
             f"COMPONENTS {1 + len(cells)} ;", "- u_feed0 tgen + FIXED ( 0 0 ) N ;"]
    lines += [f"- {name} sg13g2_buf_2 + PLACED ( {x} {row_y} ) N ;" for name, x in cells.items()]
    lines += ["END COMPONENTS", "END DESIGN"]
    with open(os.path.join(work, "placement.def"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    script = [f"read_lef {platform}/sg13g2_tech.lef", f"read_lef {platform}/sg13g2_stdcell.lef",
              f"read_lef {views}/tgen.lef", f"read_def {work}/placement.def",
              "catch { check_placement -verbose }"]
    with open(os.path.join(work, "placement.tcl"), "w") as handle:
        handle.write("\n".join(script) + "\n")
    log = run(["openroad", "-threads", str(threads), "-no_splash", "-exit", os.path.join(work, "placement.tcl")],
              os.path.join(work, "placement.log"))
    overlaps = {name for line in log.splitlines() if "overlaps" in line and "u_feed0" in line
                for name in cells if re.search(rf"\b{name}\b", line)}
    ran = "DPL-" in log and not re.search(r"^Error", log, re.M)
    check(ran and "u_monitor" not in overlaps,
          "a buffer in the keep-out does not overlap the macro in OpenROAD's placement check")
    check(ran and "u_blocked" in overlaps, "a buffer over the macro's body overlaps it")


# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------


def check_gds(path, square):
    print("\n=== GDS")
    try:
        import klayout.db as kdb
    except ImportError:
        check(False, "the klayout module is needed to read the GDS")
        return
    layout = kdb.Layout()
    layout.read(path)
    top = layout.top_cell()
    box = kdb.DBox(*square).to_itype(layout.dbu)
    area = kdb.Region(box)
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer in OPEN_LAYERS:
            continue
        shapes = kdb.Region(top.begin_shapes_rec_overlapping(index, box)) & area
        if not shapes.is_empty():
            found[f"{info.layer}/{info.datatype}"] = shapes.count()
    check(top.name == "tgen", f"top cell {top.name}")
    check(not found, "no devices or Metal1 to Metal5 in the keep-out, only "
          + ", ".join(sorted(set(OPEN_LAYERS.values())))
          + (f"; found layers {found}" if found else ""))


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s(){}:;,"\\]+|[(){}:;,]')


def liberty(text):
    """Nested groups: {"name", "args", "attrs", "groups"}."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    tokens = TOKEN.findall(text)
    position = 0

    def group(name, args):
        nonlocal position
        node = {"name": name, "args": args, "attrs": {}, "groups": []}
        while position < len(tokens) and tokens[position] != "}":
            word = tokens[position]
            position += 1
            if tokens[position] == ":":
                position += 1
                values = []
                while tokens[position] != ";":
                    values.append(tokens[position])
                    position += 1
                position += 1
                node["attrs"][word] = " ".join(values).strip('"')
                continue
            position += 1
            values = []
            while tokens[position] != ")":
                if tokens[position] != ",":
                    values.append(tokens[position].strip('"'))
                position += 1
            position += 1
            if position < len(tokens) and tokens[position] == "{":
                position += 1
                node["groups"].append(group(word, values))
                position += 1
            else:
                node["attrs"][word] = values
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
        return node

    return group("root", [])


def subgroups(node, name):
    return [child for child in node["groups"] if child["name"] == name]


def numbers(values):
    return [float(value) for item in values for value in item.split(",") if value.strip()]


def interpolate(index, values, point):
    if len(index) == 1:
        return values[0]
    for low in range(len(index) - 1):
        if point <= index[low + 1] or low == len(index) - 2:
            share = (point - index[low]) / (index[low + 1] - index[low])
            return values[low] + share * (values[low + 1] - values[low])
    return values[-1]


def model(path):
    root = liberty(read(path))
    library = subgroups(root, "library")[0]
    cell = subgroups(library, "cell")[0]
    pins = {}
    for node in subgroups(cell, "pin") + [pin for bus in subgroups(cell, "bus") for pin in subgroups(bus, "pin")]:
        arcs = []
        for timing in subgroups(node, "timing"):
            entry = {"related": timing["attrs"].get("related_pin", ""), "type": timing["attrs"].get("timing_type", "")}
            delays = {}
            for kind in ("cell_rise", "cell_fall"):
                for table in subgroups(timing, kind):
                    values = numbers(table["attrs"]["values"])
                    index = numbers(table["attrs"].get("index_1", ["0"]))
                    delays[kind] = interpolate(index, values, LOAD_PF)
            entry["delay"] = max(delays.values()) if delays else None
            entry["rise"] = delays.get("cell_rise")
            arcs.append(entry)
        pins[node["args"][0]] = {"direction": node["attrs"].get("direction"), "arcs": arcs}
    return {"name": cell["args"][0], "voltage": float(library["attrs"].get("nom_voltage", "nan")),
            "temperature": float(library["attrs"].get("nom_temperature", "nan")), "pins": pins}


def clock_to_output(view):
    """Output -> (clock, delay at the sign-off load) for every clocked output."""
    found = {}
    for name, pin in view["pins"].items():
        for arc in pin["arcs"]:
            if arc["type"] == "rising_edge" and arc["delay"] is not None:
                if name not in found or arc["delay"] > found[name][1]:
                    found[name] = (arc["related"], arc["delay"])
    return found


def insertion(view):
    return {name: max(arc["delay"] for arc in pin["arcs"] if arc["type"] == "max_clock_tree_path")
            for name, pin in view["pins"].items()
            if any(arc["type"] == "max_clock_tree_path" for arc in pin["arcs"])}


def kit_speedup(kit):
    """Fast over slow clock-to-Q of the kit's scan flip-flop, mean over its tables."""
    means = {}
    for corner, settings in CORNERS.items():
        text = read(os.path.join(kit, settings["kit"]))
        start = text.find(f"cell ({KIT_FLOP})")
        end = text.find("\n  cell (", start + 1)
        cell = subgroups(liberty("library (kit) {" + text[start:end] + "}"), "library")[0]["groups"][0]
        values = []
        for pin in subgroups(cell, "pin"):
            for timing in subgroups(pin, "timing"):
                if timing["attrs"].get("timing_type") == "rising_edge":
                    for table in subgroups(timing, "cell_rise") + subgroups(timing, "cell_fall"):
                        values += numbers(table["attrs"]["values"])
        means[corner] = sum(values) / len(values)
    return means["fast"] / means["slow"]


# ------------------------------------------------------------------------------
# View sets
# ------------------------------------------------------------------------------


def view_sets(views):
    """(mode, corner) -> late and early model, hand-off SDC and clock file; and whether 1.0's form stands in."""
    sets = {}
    for mode in MODES:
        for corner in CORNERS:
            sets[(mode, corner)] = {
                "late": os.path.join(views, f"tgen_{mode}_{corner}_late.lib"),
                "early": os.path.join(views, f"tgen_{mode}_{corner}_early.lib"),
                "sdc": os.path.join(views, f"tgen_handoff_{mode}_{corner}.sdc"),
                "clocks": os.path.join(views, f"tgen_{mode}_{corner}_clocks.txt")}
    names = [path for entry in sets.values() for path in entry.values()]
    if not any(os.path.isfile(path) for path in names) and os.path.isfile(os.path.join(views, "tgen_slow.lib")):
        # Release 1.0: one model per corner for both modes and both checks, one
        # hand-off SDC per mode. Judged as it is, so that its misses show.
        for (mode, corner), entry in sets.items():
            entry.update(late=os.path.join(views, f"tgen_{corner}.lib"), early=os.path.join(views, f"tgen_{corner}.lib"),
                         sdc=os.path.join(views, f"tgen_handoff_{mode}.sdc"),
                         clocks=os.path.join(views, f"tgen_{corner}_clocks.txt"))
        return sets, True
    return sets, False


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------


def check_liberty(sets, ports, kit):
    print("\n=== Liberty")
    loaded = {}
    for (mode, corner), entry in sorted(sets.items()):
        settings = CORNERS[corner]
        for side in ("late", "early"):
            path = entry[side]
            view = model(path)
            loaded[(mode, corner, side)] = view
            label = f"{os.path.basename(path)} as {mode} {corner} {side}"
            check(view["name"] == "tgen", f"{label}: cell {view['name']}")
            check(abs(view["voltage"] - settings["voltage"]) < 1e-6
                  and abs(view["temperature"] - settings["temperature"]) < 1e-6,
                  f"{label}: written at {view['voltage']} V, {view['temperature']} C "
                  f"(corner {settings['voltage']} V, {settings['temperature']} C)")
            check(set(view["pins"]) == set(ports),
                  f"{label}: {len(view['pins'])} pins equal the RTL's {len(ports)} ports"
                  + describe_difference(set(view["pins"]), set(ports)))
            wrong = sorted(name for name in set(view["pins"]) & set(ports)
                           if view["pins"][name]["direction"] != ports[name])
            check(not wrong, f"{label}: pin directions equal the RTL's" + (f", not {wrong[:4]}" if wrong else ""))
        late, early = clock_to_output(loaded[(mode, corner, "late")]), clock_to_output(loaded[(mode, corner, "early")])
        check(set(late) == set(early) and late, f"{mode} {corner}: late and early models time the same {len(late)} outputs")
        above = sorted(name for name in set(late) & set(early) if early[name][1] > late[name][1] + 1e-6)
        check(not above, f"{mode} {corner}: no early clock-to-output above the late one at {LOAD_PF * 1000:.0f} fF"
              + (f", but {above[:4]}" if above else ""))
        for clock in sorted({clock for clock, _ in late.values()}):
            delays = [delay for source, delay in late.values() if source == clock]
            shortest = [delay for source, delay in early.values() if source == clock]
            print(f"      {mode} {corner} clock-to-output from {clock} at {LOAD_PF * 1000:.0f} fF: "
                  f"early {min(shortest):.3f}, late {max(delays):.3f} ns over {len(delays)} outputs")

    # A fast view written with the slow corner loaded keeps the slow launch
    # through the macro's clock tree, and comes out only a few percent faster.
    speedup = kit_speedup(kit)
    limit = (1.0 + speedup) / 2.0
    for mode in MODES:
        for side in ("late", "early"):
            slow = clock_to_output(loaded[(mode, "slow", side)])
            fast = clock_to_output(loaded[(mode, "fast", side)])
            common = set(slow) & set(fast)
            worst = max(((fast[name][1] / slow[name][1], name) for name in common), default=(9.9, "none"))
            check(common and all(fast[name][1] < slow[name][1] for name in common) and worst[0] <= limit,
                  f"{mode} {side}: fast over slow clock-to-output at most {limit:.2f}, halfway between the kit "
                  f"flip-flop's {speedup:.2f} and 1 (worst {worst[0]:.2f} at {worst[1]})")
    return loaded


# ------------------------------------------------------------------------------
# SPEF, netlist and SDC
# ------------------------------------------------------------------------------


def check_spef_netlist_sdc(views, ports, sets):
    print("\n=== SPEF, netlist and SDC")
    for corner, scale in (("slow", "1.12"), ("fast", "0.88")):
        with open(os.path.join(views, f"tgen_{corner}.spef")) as handle:
            header = [next(handle, "") for _ in range(16)]
        units = [line.split()[1] for line in header if line.startswith("*C_UNIT")]
        design = [line.split()[1].strip('"') for line in header if line.startswith("*DESIGN ")]
        check(units == [scale] and design == ["tgen"], f"{corner} SPEF of {design} with C_UNIT {units}, wanted {scale}")
    text = read(os.path.join(views, "tgen.v"))
    header = re.search(r"module\s+tgen\s*\(.*?\);(.*?)(?:\n\s*wire|\n\s*sg13g2|\n\s*\\)", text, re.S)
    found = {}
    for direction, high, low, name in re.findall(r"\b(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;",
                                                 header.group(1) if header else ""):
        if high:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                found[f"{name}[{bit}]"] = direction
        else:
            found[name] = direction
    check(found == ports, f"netlist's {len(found)} ports and directions equal the RTL's"
          + describe_difference(set(found), set(ports)))
    for (mode, corner), entry in sorted(sets.items()):
        text = read(entry["sdc"])
        foreign = sorted(set(re.findall(r"^\s*source\b|at_mean_arrival|mean_clock_arrival|reference_pin", text, re.M)))
        budgets = len(re.findall(r"^set_(?:input|output)_delay ", text, re.M))
        check(not foreign and budgets, f"{mode} {corner}: {os.path.basename(entry['sdc'])} holds {budgets} port "
              f"budgets and reads on its own" + (f", but uses {foreign}" if foreign else ""))


# ------------------------------------------------------------------------------
# Port by port against flat timing
# ------------------------------------------------------------------------------

LIBRARIES = {
    "slow": ["sg13g2_stdcell_slow_1p08V_125C.lib", "RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib"],
    "fast": ["sg13g2_stdcell_fast_1p32V_m40C.lib", "RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib"],
}
DERATES = ["set_timing_derate -early 0.95 -cell_delay", "set_timing_derate -late 1.05 -cell_delay",
           "set_timing_derate -early 0.95 -net_delay", "set_timing_derate -late 1.05 -net_delay"]
OPTIMISM_LIMIT = 0.005
PESSIMISM_LIMIT = 0.100
HANDOFF_LIMIT = 0.005
UNTIMED = 1e10

# Worst slack of each port in the session's constraints, setup (max) and hold
# (min), over the paths that start at an input or end at an output.
SLACKS_TCL = r"""
proc worst {args} {
    set worst ""
    foreach end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
        if {[$end is_unconstrained]} continue
        set slack [$end slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return [expr {$worst eq "" ? 1e30 : $worst * 1e9}]
}
foreach port [all_inputs -no_clocks] {
    puts "slack [get_full_name $port] [worst -from $port -path_delay max] [worst -from $port -path_delay min]"
}
foreach port [all_outputs] {
    puts "slack [get_full_name $port] [worst -to $port -path_delay max] [worst -to $port -path_delay min]"
}
puts "slacks done"
"""

FLAT_TCL = r"""
read_liberty {kit}/{standard}
read_liberty {kit}/{sram}
read_verilog {views}/tgen.v
link_design tgen
read_spef {views}/tgen_{corner}.spef
{constraints}
"""

TOP_TCL = r"""
read_liberty {kit}/{standard}
{models}
read_verilog {work}/tgen_top.v
link_design tgen_top
source {sdc}
{drivers}
{derates}
# The models' arcs carry sign-off's derates already.
set_timing_derate -early -cell_delay 1.0 [get_lib_cells */tgen]
set_timing_derate -late  -cell_delay 1.0 [get_lib_cells */tgen]
set_propagated_clock [all_clocks]
"""


def sdc_comments(path):
    """The driver commands that a hand-off SDC keeps as comments."""
    return [match for match in re.findall(r"^#\s+(set_driving_cell .*)$", read(path), re.M)]


def port_buses(ports):
    """Port name -> [direction, bits], a bus's bits listed and a single bit's list empty."""
    buses = {}
    for port, direction in ports.items():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", port)
        name, bit = (match.group(1), int(match.group(2))) if match else (port, None)
        entry = buses.setdefault(name, [direction, []])
        if bit is not None:
            entry[1].append(bit)
    return buses


def top_netlist(ports, path):
    """A top with the macro's own ports, each wired straight to one instance."""
    buses = port_buses(ports)
    lines = ["module tgen_top (" + ", ".join(buses) + ");"]
    for name, (direction, bits) in buses.items():
        width = f"[{max(bits)}:{min(bits)}] " if bits else ""
        lines.append(f"  {direction} {width}{name};")
    lines.append("  tgen u_tgen (" + ", ".join(f".{name}({name})" for name in buses) + ");")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def read_slacks(log):
    found = {}
    for name, setup, hold in re.findall(r"^slack (\S+) (\S+) (\S+)$", log, re.M):
        found[name] = (float(setup), float(hold))
    return found if re.search(r"^slacks done$", log, re.M) else None


def group_of(name):
    match = re.fullmatch(r"(\w+)\[\d+\]", name)
    return match.group(1) if match else name


def timed(value):
    return None if abs(value) >= UNTIMED else value


def port_rows(results, ports, mode, corner):
    """One row per port group and check: each session's worst bit, and the bits most optimistic and most
    pessimistic against flat sign-off timing, bit by bit."""
    rows = {}
    for name in sorted(ports, key=lambda text: (group_of(text), text)):
        if name in ("clk_core", "clk_cfg"):
            continue
        for index, check_name in enumerate(("setup", "hold")):
            key = (group_of(name), check_name)
            row = rows.setdefault(key, {"mode": mode, "corner": corner, "group": key[0], "check": check_name,
                                        "bits": 0, "worst": {}, "spread": {}, "misses": []})
            row["bits"] += 1
            values = {kind: timed(results[kind][name][index]) if name in results[kind] else None
                      for kind in ("signoff", "views", "handoff")}
            for kind, value in values.items():
                if value is not None and (kind not in row["worst"] or value < row["worst"][kind][0]):
                    row["worst"][kind] = (value, name)
            flat = values["signoff"]
            for kind in ("views", "handoff"):
                value = values[kind]
                if (flat is None) != (value is None):
                    row["misses"].append((kind, f"{name} {check_name} timed in only one of flat sign-off and {kind}"))
                    continue
                if flat is None:
                    continue
                difference = value - flat
                low, high = row["spread"].get(kind, ((difference, name), (difference, name)))
                row["spread"][kind] = (min(low, (difference, name)), max(high, (difference, name)))
                if kind == "views" and difference > OPTIMISM_LIMIT:
                    row["misses"].append((kind, f"{name} {check_name} optimistic by {difference * 1000:.1f} ps"))
                elif kind == "views" and difference < -PESSIMISM_LIMIT:
                    row["misses"].append((kind, f"{name} {check_name} pessimistic by {-difference * 1000:.1f} ps"))
                elif kind == "handoff" and abs(difference) > HANDOFF_LIMIT:
                    row["misses"].append((kind, f"{name} {check_name} off by {difference * 1000:+.1f} ps"))
    return [rows[key] for key in sorted(rows)]


def run_sessions(jobs, threads):
    """Run (script, log) pairs in sta, two threads each, side by side."""
    from concurrent.futures import ThreadPoolExecutor
    width = max(1, threads // 2)
    with ThreadPoolExecutor(max_workers=width) as pool:
        futures = {log: pool.submit(run, ["sta", "-threads", "2", "-no_splash", "-exit", script], log)
                   for script, log in jobs}
    return {log: future.result() for log, future in futures.items()}


def check_ports(views, work, ports, sets, constraints, kit, threads, table_path):
    print("\n=== Port by port against flat sign-off timing")
    top_netlist(ports, os.path.join(work, "tgen_top.v"))
    jobs, labels = [], {}
    for (mode, corner), entry in sorted(sets.items()):
        standard, sram = LIBRARIES[corner]
        flat = {"signoff": f"set ::clock_tree_built 1\nsource {constraints}/tgen_{mode}.sdc",
                "handoff": "\n".join([f"source {entry['sdc']}"] + sdc_comments(entry["sdc"]) + DERATES
                                     + ["set_propagated_clock [all_clocks]"])}
        for kind, text in flat.items():
            script = FLAT_TCL.format(kit=kit, standard=standard, sram=sram, views=views, corner=corner,
                                     constraints=text) + SLACKS_TCL
            path = os.path.join(work, f"ports_{kind}_{mode}_{corner}.tcl")
            with open(path, "w") as handle:
                handle.write(script)
            jobs.append((path, path[:-4] + ".log"))
            labels[(mode, corner, kind)] = path[:-4] + ".log"
        if entry["late"] == entry["early"]:
            models = f"read_liberty {entry['late']}"
        else:
            models = f"read_liberty -max {entry['late']}\nread_liberty -min {entry['early']}"
        script = TOP_TCL.format(kit=kit, standard=standard, models=models, work=work, sdc=entry["sdc"],
                                drivers="\n".join(sdc_comments(entry["sdc"])), derates="\n".join(DERATES)) + SLACKS_TCL
        path = os.path.join(work, f"ports_views_{mode}_{corner}.tcl")
        with open(path, "w") as handle:
            handle.write(script)
        jobs.append((path, path[:-4] + ".log"))
        labels[(mode, corner, "views")] = path[:-4] + ".log"
    logs = run_sessions(jobs, threads)

    rows = []
    for (mode, corner) in sorted(sets):
        results = {}
        for kind in ("signoff", "handoff", "views"):
            log = logs[labels[(mode, corner, kind)]]
            slacks = read_slacks(log)
            errors = [line for line in log.splitlines() if re.match(r"Error", line)]
            if not check(slacks is not None and not errors,
                         f"{mode} {corner}: the {kind} session ran" + (f" ({errors[0]})" if errors else "")):
                results = None
                break
            results[kind] = slacks
        if results is None:
            continue
        group_rows = port_rows(results, ports, mode, corner)
        rows += group_rows
        for kind, limits in (("views", f"+{OPTIMISM_LIMIT * 1000:.0f}/-{PESSIMISM_LIMIT * 1000:.0f} ps of flat "
                                        "sign-off timing"),
                             ("handoff", f"{HANDOFF_LIMIT * 1000:.0f} ps of sign-off's port slacks in a flat session")):
            misses = [text for row in group_rows for source, text in row["misses"] if source == kind]
            spread = [bound[0] for row in group_rows if kind in row["spread"] for bound in row["spread"][kind]]
            what = "views" if kind == "views" else "hand-off SDC"
            check(not misses, f"{mode} {corner}: {what} within {limits}, bit by bit"
                  + (f" ({min(spread) * 1000:+.1f} to {max(spread) * 1000:+.1f} ps)" if spread else "")
                  + (f"; {len(misses)} misses: " + "; ".join(misses[:4]) if misses else ""))
    write_table(rows, table_path)


def write_table(rows, path):
    """reStructuredText table of the comparison, one row per mode, corner, port group and check."""
    def worst(row, kind):
        if kind not in row["worst"]:
            return "untimed"
        value, name = row["worst"][kind]
        return f"{value:.4f}" + (f" ({name})" if row["bits"] > 1 else "")

    def spread(row, kind):
        if kind not in row["spread"]:
            return ""
        (low, low_bit), (high, high_bit) = row["spread"][kind]
        if row["bits"] == 1:
            return f"{high * 1000:+.1f}"
        return f"{low * 1000:+.1f} ({low_bit}) to {high * 1000:+.1f} ({high_bit})"

    header = ["mode", "corner", "port group", "check", "flat sign-off, worst bit (ns)", "views, worst bit (ns)",
              "views - flat, bit by bit (ps)", "hand-off SDC - sign-off (ps)", "result"]
    body = []
    for row in rows:
        result = "miss: " + "; ".join(text for _, text in row["misses"][:2]) if row["misses"] else \
            ("untimed in all three" if not row["worst"] else "within bounds")
        body.append([row["mode"], row["corner"], row["group"], row["check"], worst(row, "signoff"),
                     worst(row, "views"), spread(row, "views"), spread(row, "handoff"), result])
    widths = [max(len(str(line[index])) for line in [header] + body) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)), rule]
    lines += ["  ".join(str(text).ljust(width) for text, width in zip(line, widths)).rstrip() for line in body]
    lines.append(rule)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"      table of {len(rows)} rows in {path}")


# ------------------------------------------------------------------------------
# Two instances at the chip level
# ------------------------------------------------------------------------------


def pair_netlist(ports, path):
    """Two tgen instances with every port brought out, clock pins too."""
    buses = port_buses(ports)
    names = [f"{instance}_{name}" for instance in INSTANCES for name in buses]
    lines = ["module tgen_pair (" + ", ".join(names) + ");"]
    for instance in INSTANCES:
        for name, (direction, bits) in buses.items():
            width = f"[{max(bits)}:{min(bits)}] " if bits else ""
            lines.append(f"  {direction} {width}{instance}_{name};")
    for instance in INSTANCES:
        connections = [f".{name}({instance}_{name})" for name in buses]
        lines.append(f"  tgen u_{instance} (" + ", ".join(connections) + ");")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# The hand-off SDC is sourced unchanged. Its port names go to both instances'
# ports, so each clock has a port at each instance, driven as at sign-off and
# propagated to the macro's clock pin, where the models' arcs count from. The
# two clock pins of an instance arrive together, as the macro's clocking
# requires (within the 150 ps that its constraints allow between them).
PAIR_TCL = r"""
read_liberty {kit}
{models}
read_verilog {work}/tgen_pair.v
link_design tgen_pair

rename get_ports pair_get_ports
proc get_ports {{patterns}} {{
    set names {{}}
    foreach pattern $patterns {{
        foreach instance {{{instances}}} {{ lappend names ${{instance}}_$pattern }}
    }}
    return [pair_get_ports $names]
}}

set handoff {sdc}
source $handoff
{drivers}
{derates}
set_timing_derate -early -cell_delay 1.0 [get_lib_cells */tgen]
set_timing_derate -late  -cell_delay 1.0 [get_lib_cells */tgen]
set_propagated_clock [all_clocks]

report_checks -path_delay max -group_path_count 2 -format end
report_checks -path_delay min -group_path_count 2 -format end
report_checks -path_delay max
report_checks -path_delay min
check_setup -verbose -unconstrained_endpoints
foreach side {{max min}} {{
    set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
    puts "worst $side [format %.4f [get_property $path slack]] [get_full_name [get_property $path endpoint]]"
}}
puts "endpoints [llength [sta::endpoints]]"
"""


def check_pair(work, ports, sets, loaded, kit, threads):
    print("\n=== Two instances linked with the views")
    pair_netlist(ports, os.path.join(work, "tgen_pair.v"))
    jobs, labels = [], {}
    for (mode, corner), entry in sorted(sets.items()):
        if entry["late"] == entry["early"]:
            models = f"read_liberty {entry['late']}"
        else:
            models = f"read_liberty -max {entry['late']}\nread_liberty -min {entry['early']}"
        script = PAIR_TCL.format(
            kit=os.path.join(kit, CORNERS[corner]["kit"]), models=models, work=work, sdc=entry["sdc"],
            instances=" ".join(INSTANCES), drivers="\n".join(sdc_comments(entry["sdc"])), derates="\n".join(DERATES))
        tcl = os.path.join(work, f"pair_{mode}_{corner}.tcl")
        with open(tcl, "w") as handle:
            handle.write(script)
        jobs.append((tcl, tcl[:-4] + ".log"))
        labels[(mode, corner)] = tcl[:-4] + ".log"
    logs = run_sessions(jobs, threads)
    for (mode, corner), entry in sorted(sets.items()):
        log = logs[labels[(mode, corner)]]
        late = loaded[(mode, corner, "late")]
        expected_open = sorted(f"{instance}_{name}" for instance in INSTANCES for name, pin in
                               late["pins"].items() if pin["direction"] == "output" and not pin["arcs"])
        worst = dict((side, (float(slack), end)) for side, slack, end in
                     re.findall(r"^worst (max|min) (\S+) (\S+)", log, re.M))
        endpoints = re.search(r"^endpoints (\d+)", log, re.M)
        errors = [line for line in log.splitlines() if re.match(r"(Error|Warning)", line)
                  and "unconstrained endpoints" not in line]
        unconstrained = sorted(set(re.findall(r"^\s+(feed\d_\S+)\s*$", log, re.M)))
        label = f"{mode} {corner}"
        if not check(len(worst) == 2 and endpoints and not errors,
                     f"{label}: the pair links and the hand-off SDC reads" + (f" ({errors[0]})" if errors else "")):
            continue
        check(worst["max"][0] >= 0.0, f"{label}: pair setup slack {worst['max'][0]:.4f} ns at {worst['max'][1]}")
        check(worst["min"][0] >= 0.0, f"{label}: pair hold slack {worst['min'][0]:.4f} ns at {worst['min'][1]}")
        check(unconstrained == expected_open,
              f"{label}: {endpoints.group(1)} endpoints, unconstrained only the constant outputs "
              f"{expected_open}" + (f", found {unconstrained[:6]}" if unconstrained != expected_open else ""))


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------


def run(command, log):
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=900)
        text = result.stdout
        if result.returncode:
            text += f"\nError: {command[0]} ended with status {result.returncode}\n"
    except FileNotFoundError:
        text = f"Error: {command[0]} not found\n"
    except subprocess.TimeoutExpired:
        text = f"Error: {command[0]} timed out\n"
    with open(log, "w") as handle:
        handle.write(text)
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="folder of the views")
    parser.add_argument("--floorplan", required=True, help="folder of the floorplan's Tcl and make fragments")
    parser.add_argument("--rtl", required=True, help="RTL file of the top module")
    parser.add_argument("--constraints", required=True, help="folder of the sign-off mode SDC files")
    parser.add_argument("--work", required=True, help="folder for logs and the port table")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    views = os.path.abspath(args.views)
    work = os.path.abspath(args.work)
    constraints = os.path.abspath(args.constraints)
    kit = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "ihp-sg13g2", "lib")
    os.makedirs(work, exist_ok=True)

    sets, old_form = view_sets(views)
    check(not old_form, "views in the form of late and early models per mode and corner"
          + (", but the folder holds release 1.0's one model per corner, judged below as both" if old_form else ""))
    needed = ["tgen.lef", "tgen.gds", "tgen.v", "tgen_slow.spef", "tgen_fast.spef"]
    needed += sorted({os.path.basename(path) for entry in sets.values() for path in entry.values()})
    missing = [name for name in needed if not os.path.isfile(os.path.join(views, name))]
    if missing:
        print(f"FAIL  views missing in {views}: {' '.join(missing)}")
        sys.exit(1)

    ports = rtl_ports(args.rtl)
    sides, square, die = floorplan(args.floorplan, ports)
    print(f"RTL top module: {len(ports)} port bits")

    # A part that cannot read its view fails, and the others still run.
    loaded = {}
    parts = [
        ("LEF", lambda: check_lef(os.path.join(views, "tgen.lef"), ports, sides, square, die)),
        ("placement", lambda: check_placement(views, work, square, args.threads)),
        ("GDS", lambda: check_gds(os.path.join(views, "tgen.gds"), square)),
        ("Liberty", lambda: loaded.update(check_liberty(sets, ports, kit))),
        ("SPEF, netlist and SDC", lambda: check_spef_netlist_sdc(views, ports, sets)),
        ("ports", lambda: check_ports(views, work, ports, sets, constraints, kit, args.threads,
                                      os.path.join(work, "port_comparison.rst"))),
        ("two instances", lambda: check_pair(work, ports, sets, loaded, kit, args.threads)),
    ]
    steps = []
    for name, part in parts:
        start = time.time()
        try:
            part()
        except Exception as error:
            check(False, f"{name} part stopped: {type(error).__name__} {error}")
        steps.append((name, time.time() - start))

    print("\n" + "  ".join(f"{name} {seconds:.1f} s" for name, seconds in steps))
    if failures:
        print(f"check-views: {len(failures)} failed")
        sys.exit(1)
    print("check-views: all passed")


if __name__ == "__main__":
    main()
