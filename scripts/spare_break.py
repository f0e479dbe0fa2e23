# ==============================================================================
# spare_break.py
# Broken, bare or rewired copy of a spares database
# ==============================================================================

import argparse
import os
import sys

import odb

import spare_list


# Do-not-touch cells and nets refuse to be cut or removed, so clear the
# marks first and give the nets theirs back afterwards.
def destroy(inst):
    nets = [(iterm.getNet(), iterm.getNet().isDoNotTouch()) for iterm in inst.getITerms() if iterm.getNet() is not None]
    inst.setDoNotTouch(False)
    for net, _ in nets:
        net.setDoNotTouch(False)
    odb.dbInst.destroy(inst)
    for net, touch in nets:
        net.setDoNotTouch(touch)


def strip(block):
    insts = [inst for inst in block.getInsts() if inst.getName().startswith("spare_")]
    if not insts:
        sys.exit("spare_break: no spare cell to strip")
    for inst in insts:
        destroy(inst)
    nets = [net for net in block.getNets() if net.getName().startswith("spare_")]
    for net in nets:
        net.setDoNotTouch(False)
        odb.dbNet.destroy(net)
    print(f"spare_break: stripped {len(insts)} spare cells and {len(nets)} spare nets")


def remove(block, name):
    inst = block.findInst(name)
    if inst is None or not name.startswith("spare_"):
        sys.exit(f"spare_break: no spare cell {name}")
    destroy(inst)
    print(f"spare_break: removed {name}")


def cut(block, name):
    inst_name, _, pin_name = name.rpartition("/")
    inst = block.findInst(inst_name)
    iterm = inst.findITerm(pin_name) if inst is not None and inst_name.startswith("spare_") else None
    if iterm is None:
        sys.exit(f"spare_break: no spare pin {name}")
    net = iterm.getNet()
    if net is None or not net.getName().startswith("spare_"):
        sys.exit(f"spare_break: {name} is on no spare tie net")

    touch = inst.isDoNotTouch(), net.isDoNotTouch()
    inst.setDoNotTouch(False)
    net.setDoNotTouch(False)
    iterm.disconnect()
    inst.setDoNotTouch(touch[0])
    net.setDoNotTouch(touch[1])
    print(f"spare_break: cut {name} from {net.getName()}")


def find_pin(block, name):
    inst_name, _, pin_name = name.rpartition("/")
    inst = block.findInst(inst_name)
    iterm = inst.findITerm(pin_name) if inst is not None else None
    if iterm is None:
        sys.exit(f"spare_break: no pin {name}")
    return iterm


def move(iterm, net):
    old = iterm.getNet()
    if old is not None and old.getId() == net.getId():
        return
    marks = [(item, item.isDoNotTouch()) for item in (iterm.getInst(), old, net) if item is not None]
    for item, _ in marks:
        item.setDoNotTouch(False)
    if old is not None:
        iterm.disconnect()
    iterm.connect(net)
    for item, touch in marks:
        item.setDoNotTouch(touch)
    print(f"spare_break: {iterm.getInst().getName()}/{iterm.getMTerm().getName()} "
          f"from {old.getName() if old else 'no net'} to {net.getName()}")


def wire(block, name, net_name):
    net = block.findNet(net_name) or odb.dbNet_create(block, net_name)
    move(find_pin(block, name), net)


# A pin listed with @INSTANCE/PIN joins the net of that pin, unless that
# net is a tie or the listed pin would drive a function input there. Then
# both go onto a new net, as a fix would wire them.
def wire_list(block, path):
    rows, errors = spare_list.read(path)
    if errors or not rows:
        sys.exit("spare_break: " + ("; ".join(errors) if errors else f"{path} lists no spare pin"))
    created = 0
    for row in rows:
        name = f"{row.instance}/{row.pin}"
        if row.reference is None:
            wire(block, name, row.net)
            continue
        iterm = find_pin(block, name)
        other = find_pin(block, spare_list.target(row)[1:])
        net = other.getNet()
        if net is None or net.getName().startswith("spare_") or (iterm.isOutputSignal() and other.isInputSignal()):
            created += 1
            net = odb.dbNet_create(block, f"eco_net_{created}")
            move(other, net)
        move(iterm, net)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, help="database with spares")
    parser.add_argument("--out", required=True, help="database to write")
    parser.add_argument("--strip", action="store_true", help="remove every spare cell and net")
    parser.add_argument("--remove", help="spare cell to remove")
    parser.add_argument("--cut", help="spare input INST/PIN to take off its tie")
    parser.add_argument("--wire-list", help="list of spares in use to wire as listed")
    parser.add_argument("--wire", action="append", default=[], metavar="INST/PIN=NET",
                        help="pin to move onto a net, made if missing")
    args = parser.parse_args()
    if not (args.strip or args.remove or args.cut or args.wire_list or args.wire):
        sys.exit("spare_break: give --strip, --remove, --cut, --wire-list or --wire")
    if os.path.realpath(args.out) == os.path.realpath(args.odb):
        sys.exit("spare_break: will not write over the database it reads")
    if not os.path.isfile(args.odb):
        sys.exit(f"spare_break: no database {args.odb}")

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    if db.getChip() is None or db.getChip().getBlock() is None:
        sys.exit(f"spare_break: {args.odb} holds no block")
    block = db.getChip().getBlock()
    if args.strip:
        strip(block)
    if args.remove:
        remove(block, args.remove)
    if args.cut:
        cut(block, args.cut)
    if args.wire_list:
        wire_list(block, args.wire_list)
    for item in args.wire:
        name, _, net_name = item.partition("=")
        if not net_name:
            sys.exit(f"spare_break: --wire {item} is not INST/PIN=NET")
        wire(block, name, net_name)

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    odb.write_db(db, args.out)
    print(f"spare_break: wrote {args.out}")


if __name__ == "__main__":
    main()
