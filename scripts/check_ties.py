# ==============================================================================
# check_ties.py
# Tied pins keep their constants across tie sharing
# ==============================================================================

import argparse
import re
import sys

import odb

# Tie sharing keeps every pin within 20 um of its group's center, and its
# legalization moves a tie cell up to about 17 um more (run r13 placement).
MAX_FANOUT   = 8
MAX_DISTANCE = 40.0
CONSTANTS    = {"sg13g2_tiehi": 1, "sg13g2_tielo": 0}
BUFFER       = re.compile(r"sg13g2_(buf|dlygate)")
INVERTER     = re.compile(r"sg13g2_inv_")

failures = []


def check(condition, message):
    print(("pass  " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    return block, block.getDbUnitsPerMicron()


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


# Constant on a net, followed back through buffers and inverters, or None.
def constant(net, depth=0):
    source = driver(net)
    if source is None or depth > 8:
        return None
    master = source.getInst().getMaster().getName()
    if master in CONSTANTS:
        return CONSTANTS[master]
    if BUFFER.match(master) or INVERTER.match(master):
        upstream = source.getInst().findITerm("A").getNet()
        value = constant(upstream, depth + 1) if upstream else None
        if value is not None and INVERTER.match(master):
            value = 1 - value
        return value
    return None


def position(iterm):
    found, x, y = iterm.getAvgXY()
    if not found:
        x, y = iterm.getInst().getLocation()
    return x, y


# ------------------------------------------------------------------------------
# Survey
# ------------------------------------------------------------------------------


def survey(block, dbu):
    tied = {}
    cells = {name: 0 for name in CONSTANTS}
    area = 0.0
    fanouts = []
    longest = (0.0, "")
    wire = 0.0
    for net in block.getNets():
        value = constant(net)
        if value is None:
            continue
        for iterm in net.getITerms():
            if iterm.isInputSignal():
                tied[f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"] = value

    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() not in CONSTANTS:
            continue
        cells[master.getName()] += 1
        area += master.getWidth() * master.getHeight() / dbu / dbu
        source = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()][0]
        net = source.getNet()
        if net is None:
            fanouts.append(0)
            continue
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        fanouts.append(len(loads) + len(net.getBTerms()))
        box = inst.getBBox()
        tie_x, tie_y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
        xs, ys = [tie_x], [tie_y]
        for iterm in loads:
            x, y = position(iterm)
            xs.append(x)
            ys.append(y)
            distance = (abs(x - tie_x) + abs(y - tie_y)) / dbu
            if distance > longest[0]:
                longest = (distance, f"{inst.getName()} to {iterm.getInst().getName()}/{iterm.getMTerm().getName()}")
        wire += (max(xs) - min(xs) + max(ys) - min(ys)) / dbu
    return {"tied": tied, "cells": cells, "area": area, "fanouts": fanouts, "longest": longest,
            "wire": wire, "insts": len(block.getInsts())}


def summary(label, figures):
    fanouts = figures["fanouts"]
    print(f"{label:<7} {figures['insts']:>8} instances, tiehi {figures['cells']['sg13g2_tiehi']:>5}, "
          f"tielo {figures['cells']['sg13g2_tielo']:>5}, tie area {figures['area']:>9.1f} um2, "
          f"{len(figures['tied']):>5} tied pins")
    print(f"{'':<7} fanout up to {max(fanouts, default=0)}, mean {sum(fanouts) / max(1, len(fanouts)):.2f}, "
          f"tie net HPWL {figures['wire']:.0f} um, longest {figures['longest'][0]:.1f} um ({figures['longest'][1]})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="database ahead of tie sharing")
    parser.add_argument("--after", required=True, help="database after tie sharing")
    args = parser.parse_args()

    before = survey(*load(args.before))
    after = survey(*load(args.after))
    summary("before", before)
    summary("after", after)

    # Pin by pin
    changed = [pin for pin, value in before["tied"].items() if after["tied"].get(pin) != value]
    added = [pin for pin in after["tied"] if pin not in before["tied"]]
    check(not changed, f"{len(before['tied']) - len(changed)} of {len(before['tied'])} tied pins see the same constant"
          + (f" (first {changed[0]}: {before['tied'][changed[0]]} -> {after['tied'].get(changed[0])})" if changed else ""))
    check(not added, "no pin newly tied" + (f" (first {added[0]})" if added else ""))

    # Fanout and reach
    check(max(after["fanouts"], default=0) <= MAX_FANOUT,
          f"tie fanout {max(after['fanouts'], default=0)}, limit {MAX_FANOUT}")
    check(after["longest"][0] <= MAX_DISTANCE,
          f"longest tie to pin {after['longest'][0]:.1f} um, limit {MAX_DISTANCE:.0f} um")

    if failures:
        print(f"check_ties: {len(failures)} failed")
        sys.exit(1)
    print("check_ties: all passed")


if __name__ == "__main__":
    main()
