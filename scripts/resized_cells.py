#!/usr/bin/env python3
# ==============================================================================
# resized_cells.py
# Logic cells of synthesis that the flow resized, by direction and area
# ==============================================================================

"""Usage: resized_cells.py --synth 1_2_yosys.v --final tgen.v --liberty LIB

Flattens the synthesized netlist by its module hierarchy, with the final
netlist's separator, reads the final netlist, and compares the master of every instance that both hold under the same name.
An instance whose master changed within one function (sg13g2_nand2_1 to
sg13g2_nand2_2) was resized; the larger drive number is an upsize. Cells of
synthesis that the final netlist no longer holds, and cells that the flow
added, are counted but not split. Areas come from the Liberty given. Fails
if either netlist yields no instance or a master has no area.
"""

import argparse
import re
import sys

MODULE = re.compile(r"^module\s+(\\\S+|\S+)\s*\((.*?)^endmodule", re.M | re.S)
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}
DRIVE = re.compile(r"^(sg13g2_\w+?)_(\d+)$")


def clean(name):
    return name[1:] if name.startswith("\\") else name


def modules(text):
    found = {}
    for name, body in MODULE.findall(text):
        found[clean(name)] = [(clean(kind), clean(inst)) for kind, inst in INSTANCE.findall(body)
                              if kind not in KEYWORDS]
    return found


def flatten(found, top, prefix=""):
    cells = {}
    for kind, inst in found[top]:
        path = prefix + inst
        if kind in found:
            cells.update(flatten(found, kind, path + "/"))
        elif kind.startswith("sg13g2_"):
            cells[path] = kind
    return cells


def areas(liberty):
    text = open(liberty).read()
    found = {}
    for match in re.finditer(r"cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        area = re.search(r"\barea\s*:\s*([0-9.]+)", text[match.end():match.end() + 400])
        if area:
            found[match.group(1)] = float(area.group(1))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--liberty", required=True)
    args = parser.parse_args()

    hierarchy = modules(open(args.synth).read())
    if "tgen" not in hierarchy:
        sys.exit(f"resized_cells: {args.synth} holds no module tgen")
    synth = flatten(hierarchy, "tgen")
    final_modules = modules(open(args.final).read())
    if "tgen" not in final_modules:
        sys.exit(f"resized_cells: {args.final} holds no module tgen")
    final = flatten(final_modules, "tgen")
    if not synth or not final:
        sys.exit("resized_cells: a netlist holds no sg13g2 instance")
    area = areas(args.liberty)

    up = down = other = 0
    up_area = down_area = 0.0
    pairs = {}
    for name, master in synth.items():
        now = final.get(name)
        if now is None or now == master:
            continue
        before, after = DRIVE.match(master), DRIVE.match(now)
        if not before or not after or before.group(1) != after.group(1):
            other += 1
            continue
        for cell in (master, now):
            if cell not in area:
                sys.exit(f"resized_cells: no area for {cell} in {args.liberty}")
        delta = area[now] - area[master]
        if int(after.group(2)) > int(before.group(2)):
            up += 1
            up_area += delta
        else:
            down += 1
            down_area += delta
        pairs[(master, now)] = pairs.get((master, now), 0) + 1

    kept = sum(1 for name in synth if name in final)
    print(f"synthesis instances {len(synth)}, kept by name in the final netlist {kept}, "
          f"gone {len(synth) - kept}, final instances {len(final)}")
    print(f"upsized {up} (+{up_area:,.1f} um2), downsized {down} ({down_area:+,.1f} um2), "
          f"other master changes {other}")
    for (master, now), count in sorted(pairs.items(), key=lambda item: -item[1])[:12]:
        print(f"  {count:6d}  {master} -> {now}")


if __name__ == "__main__":
    main()
