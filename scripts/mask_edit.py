# ==============================================================================
# mask_edit.py
# GDS copy with one cell moved or a box added
# ==============================================================================

import argparse
import os
import re
import sys

import klayout.db as kdb


def numbers(text, count, what):
    try:
        values = [float(value) for value in text.split(",")]
    except ValueError:
        values = []
    if len(values) != count:
        sys.exit(f"mask_edit: {what} {text} is not {count} numbers separated by commas")
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True, help="GDS to copy")
    parser.add_argument("--out", required=True, help="GDS to write")
    parser.add_argument("--top", default="tgen")
    parser.add_argument("--move", metavar="CELL", help="moves the first placement of a cell whose name matches")
    parser.add_argument("--by", default="0.48,0", metavar="DX,DY", help="offset of the move, um")
    parser.add_argument("--box", metavar="LAYER/DATATYPE", help="layer of a box to add in the top cell")
    parser.add_argument("--at", default="10,10,20,11", metavar="X1,Y1,X2,Y2", help="corners of the box, um")
    args = parser.parse_args()
    if not (args.move or args.box):
        sys.exit("mask_edit: give --move or --box")
    if os.path.realpath(args.out) == os.path.realpath(args.gds):
        sys.exit("mask_edit: will not write over the GDS it reads")
    if not os.path.isfile(args.gds):
        sys.exit(f"mask_edit: no GDS {args.gds}")

    layout = kdb.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"mask_edit: {args.gds} has no cell {args.top}")

    if args.move:
        pattern = re.compile(args.move)
        dx, dy = numbers(args.by, 2, "offset")
        for instance in top.each_inst():
            if pattern.fullmatch(instance.cell.name):
                before = instance.dcplx_trans
                instance.transform(kdb.DTrans(dx, dy))
                print(f"mask_edit: moved {instance.cell.name} at {before.disp} by {dx:g}, {dy:g} um")
                break
        else:
            sys.exit(f"mask_edit: no placement of a cell matching {args.move} in {args.top}")

    if args.box:
        layer, _, datatype = args.box.partition("/")
        if not layer.isdigit() or not datatype.isdigit():
            sys.exit(f"mask_edit: layer {args.box} is not LAYER/DATATYPE")
        corners = numbers(args.at, 4, "box")
        top.shapes(layout.layer(int(layer), int(datatype))).insert(kdb.DBox(*corners))
        print(f"mask_edit: added a box on {args.box} at {', '.join(f'{value:g}' for value in corners)} um")

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    layout.write(args.out)
    print(f"mask_edit: wrote {args.out}")


if __name__ == "__main__":
    main()
