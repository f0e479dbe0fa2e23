# ==============================================================================
# check_floorplan.py
# Floorplan and scan targets of the placed tgen
# ==============================================================================

import argparse
import fnmatch
import re
import sys

import odb

UTILIZATION = (54.0, 2.0)
ASPECT      = (1.4, 0.01)
MIN_COLUMN  = 80.0
BACK_GAP    = (10.0, 20.0)
SRAM_MASTER = "RM_IHPSG13_1P_64x64_c2_bm_bist"
METALS      = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]

# Upright strips along the north edge, west to east, with the side that
# holds their pins; the tail memory lies along the south edge, pins up.
ARRAY = [("u_tc0", "east"), ("u_tc1", "west"), ("u_x0", "east"), ("u_y0", "west"),
         ("u_x1", "east"), ("u_y1", "west")]
TAIL  = ("u_tail", "north")

PORTS = [
    ("tone",   "left",   ["tone_*", "frame_trigger"]),
    ("dac",    "right",  ["dac_*"]),
    ("axi",    "bottom", ["s_axi_*"]),
    ("clock",  "bottom", ["clk_core", "clk_cfg"]),
    ("reset",  "bottom", ["rst_core_n", "rst_cfg_n"]),
    ("test",   "bottom", ["scan_*", "test_mode"]),
]

failures = []


def check(condition, message):
    print(("pass  " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def settings(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2)
    return values


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    return block, block.getDbUnitsPerMicron()


def overlaps(box, area):
    return box.xMin() < area[2] and box.xMax() > area[0] and box.yMin() < area[3] and box.yMax() > area[1]


# ------------------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------------------


def check_outline(block, start, dbu):
    die = block.getDieArea()
    width, height = die.dx() / dbu, die.dy() / dbu
    check(abs(width / height - ASPECT[0]) <= ASPECT[0] * ASPECT[1],
          f"aspect {width:.2f} / {height:.2f} um = {width / height:.4f}, target {ASPECT[0]} within 1%")

    first, first_dbu = load(start)
    core = first.getCoreArea()
    cells = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                for inst in first.getInsts())

    # Spare groups join after global placement and count as start cells
    spares = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                 for inst in block.getInsts() if inst.getName().startswith("spare_"))
    utilization = 100.0 * (cells + spares) / (core.dx() * core.dy())
    check(abs(utilization - UTILIZATION[0]) <= UTILIZATION[1],
          f"starting utilization {utilization:.1f}% with {spares / dbu / dbu:.0f} um2 of spare cells, "
          f"target {UTILIZATION[0]:.0f} +- {UTILIZATION[1]:.0f}")
    return die, height


# ------------------------------------------------------------------------------
# Keep-out
# ------------------------------------------------------------------------------


def check_keepout(block, die, height, dbu):
    side = height / 5
    area = (die.xMax() - side * dbu, die.yMax() - side * dbu, die.xMax(), die.yMax())
    slack = 0.01 * dbu

    def covers(box):
        return all(abs(a - b) <= slack for a, b in
                   zip((box.xMin(), box.yMin(), box.xMax(), box.yMax()), area))

    hard = [blockage for blockage in block.getBlockages()
            if not blockage.isSoft() and covers(blockage.getBBox())]
    check(bool(hard), f"keep-out placement blockage {side:.2f} um square at the north-east corner")
    layers = {obstruction.getBBox().getTechLayer().getName() for obstruction in block.getObstructions()
              if covers(obstruction.getBBox())}
    check(set(METALS) <= layers, f"keep-out routing blockage on {' '.join(METALS)} (found {sorted(layers)})")

    inside = [inst.getName() for inst in block.getInsts() if overlaps(inst.getBBox(), area)]
    check(not inside, f"no cell in the keep-out ({len(inside)} found{', first ' + inside[0] if inside else ''})")

    shapes = []
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer()
                if box.isVia():
                    layer = box.getBlockVia().getBottomLayer() if box.getBlockVia() else box.getTechVia().getBottomLayer()
                if layer.getName() in METALS and overlaps(box, area):
                    shapes.append(f"{net.getName()} {layer.getName()}")
        wire = net.getWire()
        if wire:
            for layer, box in wire_shapes(wire):
                if layer in METALS and overlaps(box, area):
                    shapes.append(f"{net.getName()} {layer}")
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer().getName() in METALS and overlaps(box, area):
                    shapes.append(f"pin {bterm.getName()}")
    check(not shapes, f"no Metal1-5 shape in the keep-out ({len(shapes)} found"
                      f"{', first ' + shapes[0] if shapes else ''})")
    return area


def wire_shapes(wire):
    iterator = odb.dbWireShapeItr()
    shape = odb.dbShape()
    iterator.begin(wire)
    while iterator.next(shape):
        if shape.isVia():
            via = shape.getTechVia() or shape.getVia()
            for box in via.getBoxes():
                layer = box.getTechLayer()
                if layer is not None:
                    yield layer.getName(), odb.Rect(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
        else:
            yield shape.getTechLayer().getName(), odb.Rect(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


# ------------------------------------------------------------------------------
# SRAM array
# ------------------------------------------------------------------------------


def pin_side(inst):
    box = inst.getBBox()
    pins = [iterm.getBBox() for iterm in inst.getITerms()
            if iterm.getSigType() == "SIGNAL" and iterm.getMTerm().getMPins()]
    x = sum((pin.xMin() + pin.xMax()) / 2 for pin in pins) / len(pins) - (box.xMin() + box.xMax()) / 2
    y = sum((pin.yMin() + pin.yMax()) / 2 for pin in pins) / len(pins) - (box.yMin() + box.yMax()) / 2
    if abs(x) > abs(y):
        return "east" if x > 0 else "west"
    return "north" if y > 0 else "south"


def check_array(block, dbu):
    core = block.getCoreArea()
    macros = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() == SRAM_MASTER:
            macros[re.split(r"[./]", inst.getName())[0]] = inst
    check(sorted(macros) == sorted(unit for unit, _ in ARRAY + [TAIL]),
          f"SRAM instances {' '.join(sorted(macros))}")

    spans = {}
    for unit, facing in ARRAY + [TAIL]:
        if unit not in macros:
            continue
        inst = macros[unit]
        box = inst.getBBox()
        side = pin_side(inst)
        check(side == facing, f"{unit} ({inst.getOrient()}) has its pins {side}, plan {facing}")
        spans[unit] = (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)

    tail = spans.get(TAIL[0])
    if tail:
        check(tail[0] == core.xMin() / dbu and tail[1] == core.yMin() / dbu,
              f"{TAIL[0]} in the south-west corner of the core")

    array = [(unit, facing, spans[unit]) for unit, facing in ARRAY if unit in spans]
    if array:
        check(array[0][2][0] == core.xMin() / dbu, f"{array[0][0]} flush with the west core edge")
    for unit, facing, span in array:
        check(core.yMax() / dbu - span[3] < 3.78, f"{unit} within a row of the north core edge")
        check(span[3] - span[1] > span[2] - span[0], f"{unit} upright")
    for (west, west_facing, one), (east, east_facing, two) in zip(array, array[1:]):
        gap = two[0] - one[2]
        if west_facing == "east" and east_facing == "west":
            check(gap >= MIN_COLUMN, f"column between {west} and {east} is {gap:.2f} um")
        elif west_facing == "west" and east_facing == "east":
            check(BACK_GAP[0] <= gap <= BACK_GAP[1], f"{west} and {east} back to back, {gap:.2f} um apart")
        else:
            check(False, f"{west} and {east} face the same way")
    return spans


# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------


def check_pins(block, die, keepout, spans, dbu):
    core = block.getCoreArea()
    array_low = min((span[1] for unit, span in spans.items() if unit != TAIL[0]), default=core.yMax() / dbu)
    tail_top = spans[TAIL[0]][3] if TAIL[0] in spans else core.yMin() / dbu
    tone_span = (tail_top, array_low)
    south_span = (core.yMin() / dbu, array_low)
    middle = (die.xMin() + die.xMax()) / 2 / dbu
    for group, edge, patterns in PORTS:
        bad = []
        for bterm in block.getBTerms():
            if not any(fnmatch.fnmatchcase(bterm.getName(), pattern) for pattern in patterns):
                continue
            boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
            if not boxes:
                bad.append(f"{bterm.getName()} unplaced")
                continue
            box = boxes[0]
            sides = {"left": box.xMin() == die.xMin(), "right": box.xMax() == die.xMax(),
                     "bottom": box.yMin() == die.yMin(), "top": box.yMax() == die.yMax()}
            y = (box.yMin() + box.yMax()) / 2 / dbu
            x = (box.xMin() + box.xMax()) / 2 / dbu
            if not sides[edge]:
                bad.append(f"{bterm.getName()} not on the {edge} edge")
            elif group == "tone" and not tone_span[0] <= y <= tone_span[1]:
                bad.append(f"{bterm.getName()} at y {y:.2f}, not between the tail memory and the array")
            elif group == "dac" and not (south_span[0] <= y <= south_span[1] and y < keepout[1] / dbu):
                bad.append(f"{bterm.getName()} at y {y:.2f}, not beside the south region")
            elif group == "clock" and abs(x - middle) > 0.05 * die.dx() / dbu:
                bad.append(f"{bterm.getName()} at x {x:.2f}, not at the middle")
        check(not bad, f"{group} pins on the {edge} edge" + (f" ({len(bad)} wrong, first {bad[0]})" if bad else ""))


# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------


def clock_root(iterm):
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [item for item in net.getITerms() if item.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        inputs = [inst.findITerm(pin) for pin in ("CLK", "A")]
        inputs = [item for item in inputs if item is not None and item.getNet() is not None]
        if not inputs:
            return None
        net = inputs[0].getNet()
    return None


def is_scan_enable(net):
    """True where the net is scan_en, directly or through repair buffers."""
    while net is not None:
        if any(bterm.getName() == "scan_en" for bterm in net.getBTerms()):
            return True
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or not re.match(r"sg13g2_buf_\d+$", drivers[0].getInst().getMaster().getName()):
            return False
        net = drivers[0].getInst().findITerm("A").getNet()
    return False


def scan_loads(net, lockup):
    """Scan-path loads of a net, through repair buffers and the scan_en gate
    in front of each scan output."""
    found, pending = [], [net]
    while pending:
        current = pending.pop()
        found += [("port", bterm) for bterm in current.getBTerms() if bterm.getName().startswith("scan_out")]
        for iterm in current.getITerms():
            master = iterm.getInst().getMaster().getName()
            pin = iterm.getMTerm().getName()
            if pin == "SCD":
                found.append(("flop", iterm.getInst()))
            elif master == lockup and pin == "D":
                found.append(("latch", iterm.getInst()))
            elif re.match(r"sg13g2_buf_\d+$", master) and pin == "A":
                output = iterm.getInst().findITerm("X").getNet()
                if output is not None:
                    pending.append(output)
            elif re.match(r"sg13g2_and2_\d+$", master) and pin == "A" and is_scan_enable(iterm.getInst().findITerm("B").getNet()):
                output = iterm.getInst().findITerm("X").getNet()
                if output is not None:
                    pending.append(output)
    return found


def check_scan(block, values):
    chains = int(values.get("TGEN_SCAN_CHAINS", "0"))
    lockup = values.get("TGEN_SCAN_LOCKUP", "")
    groups = values.get("TGEN_SCAN_SYNCHRONIZERS", "").split()
    # Spare flip-flops stay off the chains until a fix stitches one in
    spares = [inst for inst in block.getInsts() if inst.getName().startswith("spare_")]
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_sdf")
             and not inst.getName().startswith("spare_")]
    plain = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_df")]
    check(not plain, f"every flip-flop is a scan flip-flop ({len(plain)} plain)")
    check(chains == 8, f"TGEN_SCAN_CHAINS is {chains}")

    lengths, seen, problems = [], set(), []
    for index in range(chains):
        bterm = block.findBTerm(f"scan_in[{index}]")
        if bterm is None or bterm.getNet() is None:
            problems.append(f"scan_in[{index}] missing")
            continue
        net, count, previous, end = bterm.getNet(), 0, None, None
        for _ in range(len(flops) + 16):
            loads = scan_loads(net, lockup)
            if len(loads) != 1:
                problems.append(f"chain {index} forks or stops after {count} flip-flops ({len(loads)} loads)")
                break
            kind, item = loads[0]
            if kind == "port":
                end = item.getName()
                break
            if kind == "flop":
                if item.getName() in seen:
                    problems.append(f"chain {index} revisits {item.getName()}")
                    break
                seen.add(item.getName())
                count += 1
                root = clock_root(item.findITerm("CLK"))
                if previous is not None and previous[1] != root and not previous[2]:
                    problems.append(f"chain {index} changes clock at {item.getName()} without a lockup latch")
                previous = (item, root, False)
            else:
                previous = (previous[0], previous[1], True) if previous else None
            net = item.findITerm("Q").getNet()
            if net is None:
                problems.append(f"chain {index} has an open output at {item.getName()}")
                break
        if end != f"scan_out[{index}]":
            problems.append(f"chain {index} ends at {end}")
        if previous and any(fnmatch.fnmatchcase(previous[0].getName(), group) for group in groups):
            q = previous[0].findITerm("Q").getNet()
            stages = [iterm for iterm in q.getITerms() if iterm.getMTerm().getName() == "D"
                      and any(fnmatch.fnmatchcase(iterm.getInst().getName(), group) for group in groups)]
            if stages:
                problems.append(f"chain {index} ends on synchronizer stage {previous[0].getName()}")
        lengths.append(count)

    check(not problems, "chains traced from scan_in to scan_out" + (f" ({problems[0]})" if problems else ""))
    check(len(lengths) == 8 and sum(lengths) == len(flops),
          f"{sum(lengths)} of {len(flops)} flip-flops in {len(lengths)} chains")
    if lengths:
        check(max(lengths) - min(lengths) <= 1, f"chain lengths {min(lengths)} to {max(lengths)}")
    chained = sorted(name for name in seen if name.startswith("spare_"))
    spare_flops = sum(1 for inst in spares if inst.getMaster().getName().startswith("sg13g2_sdf"))
    check(not chained, f"{len(chained)} of {spare_flops} spare flip-flops on a chain"
          + (f" (first {chained[0]})" if chained else ""))


# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------


def check_layers(block, values):
    check(values.get("MAX_ROUTING_LAYER") == "Metal5" and values.get("MIN_ROUTING_LAYER") in METALS,
          f"signal routing {values.get('MIN_ROUTING_LAYER')} to {values.get('MAX_ROUTING_LAYER')}")
    high = []
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia() and box.getTechLayer().getName() == "TopMetal2":
                    high.append(net.getName())
        wire = net.getWire()
        if wire:
            for layer, _ in wire_shapes(wire):
                if layer not in METALS:
                    high.append(f"{net.getName()} {layer}")
    for obstruction in block.getObstructions():
        if obstruction.getBBox().getTechLayer().getName() == "TopMetal2":
            high.append("obstruction")
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer().getName() == "TopMetal2" or (
                        bterm.getSigType() not in ("POWER", "GROUND") and box.getTechLayer().getName() not in METALS):
                    high.append(f"pin {bterm.getName()}")
    check(not high, "nothing on TopMetal2, no signal above Metal5" + (f" (first {high[0]})" if high else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, help="placed (or later) database")
    parser.add_argument("--start", required=True, help="database at the end of the floorplan's first step")
    parser.add_argument("--config", required=True, help="flow/config.mk")
    args = parser.parse_args()

    values = settings(args.config)
    block, dbu = load(args.odb)
    die, height = check_outline(block, args.start, dbu)
    keepout = check_keepout(block, die, height, dbu)
    spans = check_array(block, dbu)
    check_pins(block, die, keepout, spans, dbu)
    check_scan(block, values)
    check_layers(block, values)

    print(f"{len(failures)} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
