# ==============================================================================
# check_spares.py
# Spare cell groups of the placed or final tgen
# ==============================================================================

import argparse
import os
import re
import sys
import time
import traceback
from collections import defaultdict

import numpy
import odb
from openroad import Design, Tech, Timing

import spare_list

KINDS = [
    ("sdfrbpq", "sg13g2_sdfrbpq_1", 2),
    ("nand2",   "sg13g2_nand2_2",   2),
    ("nor2",    "sg13g2_nor2_2",    2),
    ("inv",     "sg13g2_inv_2",     2),
    ("mux2",    "sg13g2_mux2_2",    2),
    ("a21oi",   "sg13g2_a21oi_2",   1),
    ("o21ai",   "sg13g2_o21ai_1",   1),
    ("xor2",    "sg13g2_xor2_1",    1),
    ("buf",     "sg13g2_buf_4",     1),
    ("tielo",   "sg13g2_tielo",     5),
]
MASTERS     = {kind: master for kind, master, _ in KINDS}
GROUP_SIZE  = sum(count for _, _, count in KINDS)
TIE         = "tielo"
TIE_PIN     = "L_LO"
FLIP_FLOP   = "sdfrbpq"
FLOP_PINS   = ["CLK", "D", "SCD", "SCE", "RESET_B"]
TIE_FANOUT  = 8
FIXED       = {"FIRM", "LOCKED", "COVER"}
REACH       = 200.0
AREA_SHARE  = 2.5
LEAF_SINKS  = 8
CLOCK_PORTS = ["clk_core", "clk_cfg"]
SUPPLY      = {"POWER", "GROUND"}
PHYSICAL    = {"CORE_SPACER", "CORE_ANTENNACELL", "CORE_WELLTAP"}
SHOWN       = 25

# Leaf load that each buffer size takes at the tree step (flow/clock_tree.tcl),
# and the added wire of a fix (specification, 13.4)
LEAF_SIZES  = {"sg13g2_buf_2": 44e-15, "sg13g2_buf_4": 85e-15, "sg13g2_buf_8": 176e-15}
WIRE_CAP    = 0.16e-15
BALANCE_PAD = re.compile(r"(^|/)tgen_(tree|route)_(pad|sram)_")

SPARE_CELL  = re.compile(r"^spare_g(\d{2})_([a-z0-9]+)_(\d+)$")
SPARE_NET   = re.compile(r"^spare_g(\d{2})_lo_(\d+)$")
CLOCK_GATE  = re.compile(r"^sg13g2_s?lgcp_")
CLOCK_STAGE = re.compile(r"^sg13g2_(buf|inv|dlygate)")

failures = []
report = None
listed = {}
used = set()


def say(text=""):
    print(text, flush=True)
    if report:
        report.write(text + "\n")
        report.flush()


def check(condition, message):
    say(("pass  " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


# One FAIL line per finding, the first few of them shown
def findings(item, found, passed):
    if not found:
        say(f"pass  {passed}")
        return
    for message in found[:SHOWN]:
        say(f"FAIL  {message}")
    if len(found) > SHOWN:
        say(f"FAIL  {len(found) - SHOWN} more findings of item {item} not listed")
    failures.extend(found)


def title(text):
    say()
    say(text)


def centre(box):
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def pin(iterm):
    return f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"


def signal_pins(inst):
    return [iterm for iterm in inst.getITerms() if iterm.getSigType() not in SUPPLY]


def is_listed(iterm):
    return (iterm.getInst().getName(), iterm.getMTerm().getName()) in listed


def in_use(inst):
    return inst.getName() in used


def physical_only(master):
    return master.getType() in PHYSICAL or all(mterm.getSigType() in SUPPLY for mterm in master.getMTerms())


# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------


def collect(block):
    groups = defaultdict(dict)
    strays = []
    for inst in block.getInsts():
        name = inst.getName()
        if not name.startswith("spare_"):
            continue
        match = SPARE_CELL.match(name)
        if match:
            groups[f"spare_g{match.group(1)}"][name] = inst
        else:
            strays.append(name)
    return dict(sorted(groups.items())), strays


def check_groups(groups, strays, expected_groups):
    title("1  Groups")
    check(bool(groups), f"{len(groups)} spare group{'s' if len(groups) > 1 else ''} in the database" if groups
          else "no spare group in the database (no instance named spare_gNN_KIND_I)")
    if expected_groups is not None and groups:
        check(len(groups) == expected_groups, f"{len(groups)} groups, {expected_groups} planned")
    found = [f"{name} does not parse as spare_gNN_KIND_I" for name in strays]
    complete = 0
    for group, cells in groups.items():
        expected = {f"{group}_{kind}_{index}": master for kind, master, count in KINDS for index in range(count)}
        missing = sorted(name for name in expected if name not in cells)
        extra = sorted(name for name in cells if name not in expected)
        wrong = [f"{name} is a {inst.getMaster().getName()}, not a {expected[name]}" for name, inst in sorted(cells.items())
                 if name in expected and inst.getMaster().getName() != expected[name]]
        if missing:
            found.append(f"{group} lacks {', '.join(missing)}")
        if extra:
            found.append(f"{group} has extra cells {', '.join(extra)}")
        found.extend(f"{group}: {message}" for message in wrong)
        complete += not (missing or extra or wrong)
    findings(1, found, f"{complete} of {len(groups)} groups hold exactly their {GROUP_SIZE} cells with the right masters")


# ------------------------------------------------------------------------------
# Ties, outputs, fixing, clocks
# ------------------------------------------------------------------------------


def kind_of(name):
    return SPARE_CELL.match(name).group(2)


def spare_group(inst):
    match = SPARE_CELL.match(inst.getName())
    return f"spare_g{match.group(1)}" if match else None


def tie_driver(net, group):
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    if len(drivers) != 1:
        return None
    driver = drivers[0]
    name = driver.getInst().getName()
    if (spare_group(driver.getInst()) == group and kind_of(name) == TIE
            and driver.getInst().getMaster().getName() == MASTERS[TIE] and driver.getMTerm().getName() == TIE_PIN):
        return driver
    return None


def describe_drivers(net):
    drivers = [pin(iterm) for iterm in net.getITerms() if iterm.isOutputSignal()]
    drivers += [f"port {bterm.getName()}" for bterm in net.getBTerms()]
    return ", ".join(drivers) if drivers else "nothing"


def check_ties(block, groups):
    title("2  Ties")
    found = []
    inputs = 0
    for group, cells in groups.items():
        for name, inst in sorted(cells.items()):
            if kind_of(name) == TIE:
                continue
            for iterm in signal_pins(inst):
                if not iterm.isInputSignal() or is_listed(iterm):
                    continue
                inputs += 1
                net = iterm.getNet()
                if net is None:
                    found.append(f"{pin(iterm)} is open, on no tie of {group}")
                    continue
                driver = tie_driver(net, group)
                if driver is None:
                    found.append(f"{pin(iterm)} is on {net.getName()}, driven by {describe_drivers(net)}, "
                                 f"not by a tie of {group}")
                    continue
                tie_index = SPARE_CELL.match(driver.getInst().getName()).group(3)
                if net.getName() != f"{group}_lo_{tie_index}":
                    found.append(f"{pin(iterm)} is on {net.getName()}, not {group}_lo_{tie_index} of its tie")

    # Loads and members of each tie net
    nets = {}
    for group, cells in groups.items():
        for name, inst in cells.items():
            output = inst.findITerm(TIE_PIN) if kind_of(name) == TIE else None
            if output is not None and output.getNet() is not None and not is_listed(output):
                nets[output.getNet().getName()] = group
    for net in block.getNets():
        match = SPARE_NET.match(net.getName())
        if match:
            nets.setdefault(net.getName(), f"spare_g{match.group(1)}")
        elif net.getName().startswith("spare_"):
            found.append(f"net {net.getName()} does not parse as spare_gNN_lo_T")
    loads = []
    for name, group in sorted(nets.items()):
        net = block.findNet(name)
        if not SPARE_NET.match(name) or not name.startswith(f"{group}_"):
            found.append(f"tie net {name} of {group} is not named {group}_lo_T")
        if net.getITerms() and tie_driver(net, group) is None:
            found.append(f"tie net {name} is driven by {describe_drivers(net)}, not by one tie of {group}")
        for bterm in net.getBTerms():
            found.append(f"tie net {name} holds port {bterm.getName()}")
        count = sum(1 for iterm in net.getITerms() if not iterm.isOutputSignal()) + len(net.getBTerms())
        loads.append(count)
        if count > TIE_FANOUT:
            found.append(f"tie net {name} drives {count} pins, limit {TIE_FANOUT}")
        for iterm in net.getITerms():
            other = spare_group(iterm.getInst())
            if other is not None and other != group:
                found.append(f"tie net {name} of {group} reaches {pin(iterm)} of {other}")
    findings(2, found, f"{inputs} spare inputs on {len(nets)} tie nets of their own groups, "
                       f"up to {max(loads, default=0)} pins a tie (limit {TIE_FANOUT}), no port")


def check_outputs(groups):
    title("3  Outputs")
    found = []
    outputs = 0
    for cells in groups.values():
        for name, inst in sorted(cells.items()):
            if kind_of(name) == TIE:
                continue
            for iterm in signal_pins(inst):
                if not iterm.isOutputSignal() or is_listed(iterm):
                    continue
                outputs += 1
                net = iterm.getNet()
                if net is not None and (len(net.getITerms()) > 1 or net.getBTerms()):
                    others = [pin(other) for other in net.getITerms() if other != iterm]
                    others += [f"port {bterm.getName()}" for bterm in net.getBTerms()]
                    found.append(f"{pin(iterm)} drives {net.getName()} to {', '.join(others[:4])}"
                                 + (f" and {len(others) - 4} more" if len(others) > 4 else ""))
    findings(3, found, f"{outputs} spare outputs open")


def check_fixed(groups):
    title("4  Fixing and do-not-touch")
    found = []
    unfixed = []
    cells = 0
    for members in groups.values():
        for name, inst in sorted(members.items()):
            cells += 1
            status = inst.getPlacementStatus()
            if status not in FIXED:
                unfixed.append(f"{name} is {status}, not fixed")
            if kind_of(name) == FLIP_FLOP:
                if inst.isDoNotTouch():
                    found.append(f"{name} is do-not-touch, which stops the clock tree builder")
            elif not inst.isDoNotTouch() and not in_use(inst):
                found.append(f"{name} is not do-not-touch")
            if kind_of(name) == TIE and not in_use(inst):
                net = inst.findITerm(TIE_PIN).getNet() if inst.findITerm(TIE_PIN) else None
                if net is not None and not net.isDoNotTouch():
                    found.append(f"tie net {net.getName()} is not do-not-touch")
    findings(4, unfixed, f"{cells} spare cells fixed ({', '.join(sorted(FIXED))})")
    findings(4, found, "ties, logic gates and tie nets do-not-touch, flip-flops not")

    # global_connect skips do-not-touch cells (ODB-0383), so spare supply
    # pins can stay on no net; sign-off's grid check fails on them.
    loose = [pin(iterm) for members in groups.values() for inst in members.values()
             for iterm in inst.getITerms() if iterm.getSigType() in SUPPLY and iterm.getNet() is None]
    if loose:
        say(f"note  {len(loose)} spare supply pins on no net, e.g. {', '.join(loose[:3])}")


def check_clocks(groups):
    title("5  Scan chains and clock tree")
    found = []
    pins = 0
    for members in groups.values():
        for name, inst in sorted(members.items()):
            for iterm in signal_pins(inst):
                net = iterm.getNet()
                if net is None or is_listed(iterm):
                    continue
                pins += 1
                function = [pin(other) for other in net.getITerms() if spare_group(other.getInst()) is None]
                if function:
                    found.append(f"{pin(iterm)} shares {net.getName()} with function pin {function[0]}"
                                 + (f" and {len(function) - 1} more" if len(function) > 1 else ""))
                if net.getSigType() == "CLOCK":
                    found.append(f"{pin(iterm)} is on clock net {net.getName()}")
    findings(5, found, f"{pins} connected spare pins off function nets and clock nets")

    found = []
    flops = 0
    for group, members in groups.items():
        for name, inst in sorted(members.items()):
            if kind_of(name) != FLIP_FLOP:
                continue
            flops += 1
            for pin_name in FLOP_PINS:
                iterm = inst.findITerm(pin_name)
                if iterm is None:
                    found.append(f"{name} has no pin {pin_name}")
                elif is_listed(iterm):
                    continue
                elif iterm.getNet() is None or tie_driver(iterm.getNet(), group) is None:
                    found.append(f"{pin(iterm)} is not on a tie net of {group}")
    findings(5, found, f"{flops} spare flip-flops with {', '.join(FLOP_PINS)} on their groups' ties")


# ------------------------------------------------------------------------------
# Reach
# ------------------------------------------------------------------------------


def group_centres(groups):
    centres = {}
    for group, members in groups.items():
        boxes = [inst.getBBox() for inst in members.values()]
        centres[group] = ((min(box.xMin() for box in boxes) + max(box.xMax() for box in boxes)) / 2,
                          (min(box.yMin() for box in boxes) + max(box.yMax() for box in boxes)) / 2)
    return centres


def check_reach(block, dbu, centres):
    title("6  Reach")
    names = []
    points = []
    macros = defaultdict(int)
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macros[master.getName()] += 1
            continue
        if not master.getType().startswith("CORE") or physical_only(master) or inst.getName().startswith("spare_"):
            continue
        names.append(inst.getName())
        points.append(centre(inst.getBBox()))
    say(f"cells of the function: {len(names)} standard cells; fillers, decaps, antenna diodes and spares left out")
    for master, count in sorted(macros.items()):
        say(f"left out: {count} macros {master} (SRAM), not reached by spares")
    if not centres:
        check(False, "no spare group to reach the cells from")
        return None
    if not names:
        check(False, "no standard cell of the function found")
        return None

    cells = numpy.array(points) / dbu
    groups = list(centres)
    sites = numpy.array([centres[group] for group in groups]) / dbu
    nearest = numpy.empty(len(cells))
    owner = numpy.empty(len(cells), dtype=int)
    for start in range(0, len(cells), 8192):
        part = cells[start:start + 8192]
        distances = numpy.abs(part[:, None, 0] - sites[None, :, 0]) + numpy.abs(part[:, None, 1] - sites[None, :, 1])
        owner[start:start + 8192] = distances.argmin(axis=1)
        nearest[start:start + 8192] = distances.min(axis=1)

    worst = int(nearest.argmax())
    percentiles = numpy.percentile(nearest, [50, 90, 99])
    say(f"reach (um): median {percentiles[0]:.1f}, 90% {percentiles[1]:.1f}, 99% {percentiles[2]:.1f}, "
        f"worst {nearest[worst]:.1f}")
    edges = list(range(0, int(REACH) + 1, 25)) + [numpy.inf]
    counts, _ = numpy.histogram(nearest, bins=edges)
    for low, high, count in zip(edges, edges[1:], counts):
        label = f"{low:>4}-{high:<4}" if high != numpy.inf else f"{'>' + str(low):<9}"
        say(f"  {label} um  {count:>7}  {'#' * int(round(60 * count / len(nearest)))}")

    far = int((nearest > REACH).sum())
    check(far == 0, f"worst reach {nearest[worst]:.1f} um, {names[worst]} to {groups[owner[worst]]}, limit {REACH:.0f} um"
          + (f"; {far} of {len(names)} cells lie beyond it" if far else ""))
    return nearest[worst]


# ------------------------------------------------------------------------------
# Area
# ------------------------------------------------------------------------------


# Cell area follows sign-off's cell_area_um2: row cells (LEF class CORE)
# with a signal pin, so tie cells and antenna diodes count, and fillers,
# decaps and the SRAM macros do not. On release 1.4's final database this
# gives 724176 um2 as recorded; with the seven SRAMs it would be 1077600 um2.
def check_area(block, dbu, groups):
    title("7  Area")
    cell_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType().startswith("CORE") and not all(mterm.getSigType() in SUPPLY for mterm in master.getMTerms()):
            box = inst.getBBox()
            cell_area += box.getDX() * box.getDY()
    spares = [inst for members in groups.values() for inst in members.values()]
    spare_area = sum(inst.getBBox().getDX() * inst.getBBox().getDY() for inst in spares) / dbu / dbu
    cell_area /= dbu * dbu
    if cell_area <= 0:
        check(False, "no standard cell area to compare the spares with")
        return None
    share = 100.0 * spare_area / cell_area
    say(f"spare cells {len(spares)}, spare area {spare_area:.1f} um2, cell area {cell_area:.1f} um2, "
        f"spares {share:.2f}% of the cell area")
    check(share <= AREA_SHARE, f"spare area {share:.2f}% of the cell area, limit {AREA_SHARE}%")
    return spare_area, cell_area, share


# ------------------------------------------------------------------------------
# Clock leaves near each group
# ------------------------------------------------------------------------------


# Leaves below the clock ports, each with the nearest clock gate above it
def clock_leaves(block):
    leaves = []
    stages = 0
    visited = set()
    pending = []
    for port in CLOCK_PORTS:
        bterm = block.findBTerm(port)
        if bterm is None or bterm.getNet() is None:
            check(False, f"clock port {port} missing or unconnected")
            continue
        pending.append((bterm.getNet(), f"ungated {port}"))
    while pending:
        net, owner = pending.pop()
        if net.getId() in visited:
            continue
        visited.add(net.getId())
        sinks = 0
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            outputs = [output for output in inst.getITerms() if output.isOutputSignal() and output.getNet()]
            if CLOCK_GATE.match(master.getName()) and iterm.getMTerm().getName() == "CLK":
                pending.extend((output.getNet(), inst.getName()) for output in outputs)
            elif CLOCK_STAGE.match(master.getName()):
                stages += 1
                pending.extend((output.getNet(), owner) for output in outputs)
            elif master.getType() != "CORE_ANTENNACELL":
                sinks += 1
        if sinks:
            drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
            where = centre(drivers[0].getBBox()) if drivers else None
            leaves.append((owner, drivers[0] if drivers else None, net, sinks, where))
    return leaves, stages


# Pins of the leaf and its wire, estimated from the half perimeter of its pins
def leaf_load(net, timing, corner, dbu):
    pins = 0.0
    xs, ys = [], []
    for iterm in net.getITerms():
        x, y = centre(iterm.getInst().getBBox())
        xs.append(x)
        ys.append(y)
        if iterm.isInputSignal() and iterm.getInst().getMaster().isBlock():
            raise RuntimeError(f"leaf {net.getName()} drives a macro pin, which has no standard-cell Liberty")
        if iterm.isInputSignal():
            pins += timing.getPortCap(iterm, corner, timing.Max)
    wire = WIRE_CAP * ((max(xs) - min(xs)) + (max(ys) - min(ys))) / dbu
    return pins + wire


# A leaf has room for a spare flip-flop at a given distance while its load,
# the added wire and one more clock pin stay within the load that its
# buffer size takes. Leaves driven by balance pads are left out, since a
# pad's delay follows its load.
def list_leaves(block, dbu, centres, timing):
    title("8  Clock leaves with room, by group (information)")
    leaves, stages = clock_leaves(block)
    if not stages:
        say(f"the database has no clock tree yet: no buffer, inverter or delay cell below "
            f"{' or '.join(CLOCK_PORTS)} ({len(leaves)} clock nets drive sinks directly)")
        return
    corner = timing.getCorners()[0]
    flop_pin = None
    small = []
    padded = 0
    for owner, driver, net, sinks, where in leaves:
        if sinks >= LEAF_SINKS or driver is None or where is None:
            continue
        if BALANCE_PAD.search(driver.getName()) or driver.getMaster().getName() not in LEAF_SIZES or \
                any(iterm.getInst().getMaster().isBlock() for iterm in net.getITerms()):
            padded += 1
            continue
        if flop_pin is None:
            flop_pin = max(timing.getPortCap(iterm, corner, timing.Max) for iterm in net.getITerms()
                           if iterm.isInputSignal())
        load = leaf_load(net, timing, corner, dbu)
        small.append((owner, driver.getName(), sinks, where, load, LEAF_SIZES[driver.getMaster().getName()] - load))
    say(f"{len(leaves)} leaves; {len(small)} with fewer than {LEAF_SINKS} sinks on a sized leaf buffer, "
        f"{padded} others (driven by a balance pad or another cell, or clocking an SRAM) left out")
    say("load is the sink pins and the wire at 0.16 fF/um of half perimeter; headroom is the buffer size's "
        "load less that")
    for group, (gx, gy) in centres.items():
        nearest = {}
        for owner, driver, sinks, (x, y), load, headroom in small:
            distance = (abs(x - gx) + abs(y - gy)) / dbu
            if distance > REACH or headroom < WIRE_CAP * distance + flop_pin:
                continue
            if owner not in nearest or distance < nearest[owner][2]:
                nearest[owner] = (driver, sinks, distance, load, headroom)
        say(f"{group}: {len(nearest)} clock gates or ungated clocks with a leaf in reach and room for a flip-flop")
        for owner, (driver, sinks, distance, load, headroom) in sorted(nearest.items(), key=lambda item: item[1][2]):
            say(f"  {owner:<40} leaf {driver:<48} sinks {sinks:>2}  {distance:>6.1f} um  "
                f"load {load * 1e15:5.1f} fF  headroom {headroom * 1e15:5.1f} fF")


# ------------------------------------------------------------------------------
# Spares in use
# ------------------------------------------------------------------------------


def is_tie(net):
    return bool(SPARE_NET.match(net.getName())) or any(
        iterm.isOutputSignal() and spare_group(iterm.getInst()) and kind_of(iterm.getInst().getName()) == TIE
        for iterm in net.getITerms())


def listed_net(block, row):
    if row.reference is None:
        net = block.findNet(row.net)
        return (net, None) if net else (None, f"line {row.line}: no net {row.net} in the database")
    owner = block.findInst(row.reference[0])
    iterm = owner.findITerm(row.reference[1]) if owner else None
    listing = f"line {row.line}: {row.instance}/{row.pin} is listed with {spare_list.target(row)[1:]}"
    if iterm is None:
        return None, f"{listing}, a pin that the database lacks"
    if iterm.getNet() is None:
        return None, f"{listing}, which is on no net"
    return iterm.getNet(), None


# Output pins and input ports drive a net
def drivers(net):
    return ([pin(iterm) for iterm in net.getITerms() if iterm.isOutputSignal()]
            + [f"port {bterm.getName()}" for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"])


def fully_tied(inst):
    for iterm in signal_pins(inst):
        net = iterm.getNet()
        if iterm.isInputSignal() and (net is None or not is_tie(net)):
            return False
        if iterm.isOutputSignal() and net is not None and (len(net.getITerms()) > 1 or net.getBTerms()):
            return False
    return True


def group_tied(group, cells):
    for name, inst in cells.items():
        if kind_of(name) == TIE:
            continue
        for iterm in signal_pins(inst):
            net = iterm.getNet()
            if iterm.isInputSignal() and (net is None or tie_driver(net, group) is None):
                return False
            if iterm.isOutputSignal() and net is not None and (len(net.getITerms()) > 1 or net.getBTerms()):
                return False
    return True


def check_in_use(block, groups, path, rows, errors):
    title("9  Spares in use")
    say(f"list {path}: {len(rows)} pins of {len({row.instance for row in rows})} spares")
    found = list(errors)
    if not rows and not errors:
        found.append(f"{path} lists no spare pin")
    members = {name: inst for cells in groups.values() for name, inst in cells.items()}

    # Listed pins on their nets
    for row in rows:
        inst = members.get(row.instance)
        iterm = inst.findITerm(row.pin) if inst else None
        if inst is None:
            found.append(f"line {row.line}: {row.instance} is not a spare cell of the database")
            continue
        if iterm is None or iterm.getSigType() in SUPPLY:
            found.append(f"line {row.line}: {row.instance} ({inst.getMaster().getName()}) has no signal pin {row.pin}")
            continue
        expected, problem = listed_net(block, row)
        if problem:
            found.append(problem)
            continue
        net = iterm.getNet()
        listing = expected.getName() + (f" (the net of {spare_list.target(row)[1:]})" if row.reference else "")
        if is_tie(expected):
            found.append(f"line {row.line}: {pin(iterm)} is listed on {listing}, which is a tie net")
        elif net is None:
            found.append(f"{pin(iterm)} is open, listed on {listing}")
        elif net.getId() != expected.getId():
            found.append(f"{pin(iterm)} is on {net.getName()}{', a tie net,' if is_tie(net) else ''} "
                         f"listed on {listing}")
        elif len(drivers(net)) != 1:
            found.append(f"{pin(iterm)} is on {net.getName()} as listed, which is driven by "
                         f"{', '.join(drivers(net)) or 'nothing'}")
        else:
            say(f"      {pin(iterm):<24} on {net.getName()}"
                + (f" with {spare_list.target(row)}" if row.reference else ""))

    for name in sorted(used):
        if name in members and fully_tied(members[name]):
            found.append(f"{name} is listed in use but still fully tied")

    # Use by group
    say()
    say(f"{'group':<11} {'used':>4} {'left':>4}  spares used, then spares left by kind")
    complete = 0
    busy = []
    for group, cells in groups.items():
        taken = sorted(name for name in cells if name in used)
        left = defaultdict(int)
        for name in cells:
            if name not in used and kind_of(name) != TIE:
                left[kind_of(name)] += 1
        spare = ", ".join(f"{kind} {left[kind]}" for kind, _, _ in KINDS if left[kind])
        say(f"{group:<11} {len(taken):>4} {sum(left.values()):>4}  "
            + (f"{' '.join(name[len(group) + 1:] for name in taken)}; left " if taken else "") + spare)
        expected = {f"{group}_{kind}_{index}" for kind, _, count in KINDS for index in range(count)}
        if taken:
            busy.append(group)
        elif set(cells) == expected and group_tied(group, cells):
            complete += 1
    say()
    for name in sorted(used):
        if name in members:
            inst = members[name]
            say(f"      {name} {inst.getPlacementStatus()}, "
                f"{'do-not-touch' if inst.isDoNotTouch() else 'not do-not-touch'}")
    findings(9, found, f"every listed pin on its net, {complete} groups complete and tied, "
                       f"{', '.join(busy) if busy else 'no group'} in use as listed")
    return complete, busy


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------


def main():
    global report
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, help="database to check")
    parser.add_argument("--report", help="copy of the printed report")
    parser.add_argument("--groups", type=int, help="number of groups planned")
    parser.add_argument("--liberty", required=True, help="slow standard-cell Liberty, for the clock pin loads")
    parser.add_argument("--in-use", help="list of spare pins in use, INSTANCE PIN NET a row")
    args = parser.parse_args()
    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        report = open(args.report, "w")

    start = time.time()
    say(f"spare-cells {args.odb}")
    groups = {}
    worst = area = usage = None
    try:
        if not os.path.isfile(args.odb):
            raise FileNotFoundError(f"no database {args.odb}")
        if args.in_use:
            if not os.path.isfile(args.in_use):
                raise FileNotFoundError(f"no list of spares in use {args.in_use}")
            rows, errors = spare_list.read(args.in_use)
            listed.update(((row.instance, row.pin), row) for row in rows)
            used.update(row.instance for row in rows)
        if not os.path.isfile(args.liberty):
            raise FileNotFoundError(f"no Liberty {args.liberty}")
        tech = Tech()
        tech.readLiberty(args.liberty)
        design = Design(tech)
        design.readDb(args.odb)
        block = design.getBlock()
        if block is None:
            raise RuntimeError(f"{args.odb} holds no block")
        timing = Timing(design)
        dbu = block.getDbUnitsPerMicron()
        say(f"read in {time.time() - start:.1f} s: {len(block.getInsts())} instances, {len(block.getNets())} nets")

        groups, strays = collect(block)
        check_groups(groups, strays, args.groups)
        check_ties(block, groups)
        check_outputs(groups)
        check_fixed(groups)
        check_clocks(groups)
        centres = group_centres(groups)
        worst = check_reach(block, dbu, centres)
        area = check_area(block, dbu, groups)
        list_leaves(block, dbu, centres, timing)
        if args.in_use:
            usage = check_in_use(block, groups, args.in_use, rows, errors)
    except Exception as error:
        say(traceback.format_exc().rstrip())
        check(False, f"check stopped: {type(error).__name__}: {error}")

    say()
    figures = [f"{len(groups)} group{'' if len(groups) == 1 else 's'}"]
    if usage is not None:
        figures.append(f"{usage[0]} complete, {' and '.join(usage[1]) or 'none'} in use as listed")
    if worst is not None:
        figures.append(f"worst reach {worst:.1f} um")
    if area is not None:
        figures.append(f"spares {area[2]:.2f}% of cell area")
    figures.append(f"{time.time() - start:.1f} s")
    if failures:
        say(f"spare-cells: FAIL {len(failures)} failure{'s' if len(failures) > 1 else ''}; {', '.join(figures)}")
    else:
        say(f"spare-cells: PASS {', '.join(figures)}")
    if report:
        report.close()
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
