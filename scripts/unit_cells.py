# ==============================================================================
# unit_cells.py
# Cells and area of each unit in a database
# ==============================================================================

import argparse
import collections

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()
scale = block.getDbUnitsPerMicron() ** 2

# Units by their instance path, lanes apart from the rest of the IFFT
def unit_of(name):
    parts = name.replace(".", "/").split("/")
    if len(parts) > 2 and parts[0] == "u_ifft" and parts[1].startswith("u_lane"):
        return parts[0] + "/" + parts[1]
    return parts[0] if len(parts) > 1 else "(top)"

cells = collections.Counter()
area = collections.Counter()
buffers = collections.Counter()
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        continue
    unit = unit_of(inst.getName())
    kind = master.getName()
    if kind.startswith(("sg13g2_buf_", "sg13g2_tiehi", "sg13g2_tielo")):
        buffers[unit] += 1
        continue
    cells[unit] += 1
    area[unit] += master.getWidth() * master.getHeight() / scale

print(f"{'unit':<16} {'logic cells':>11} {'area um2':>10} {'buffers, ties':>14}")
for unit in sorted(cells, key=lambda u: -area[u]):
    print(f"{unit:<16} {cells[unit]:>11} {area[unit]:>10.0f} {buffers[unit]:>14}")
print(f"{'total':<16} {sum(cells.values()):>11} {sum(area.values()):>10.0f} {sum(buffers.values()):>14}")
