# Holds the decap of a routed comal_odc database to its share of the free row area

import argparse
import sys

import odb

parser = argparse.ArgumentParser(prog="check_decap")
parser.add_argument("odb", nargs="?", default="build/comal_odc/6_final.odb")
parser.add_argument("--minimum", type=float, default=5.0, help="least decap share of the free row area, percent")
options = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, options.odb)
block = db.getChip().getBlock() if db.getChip() else None
if block is None:
    sys.exit(f"check_decap: {options.odb} holds no design")
dbu = block.getDbUnitsPerMicron()
print(f"check_decap: {options.odb}")

row_area = sum(row.getBBox().dx() * row.getBBox().dy() for row in block.getRows())
if row_area == 0:
    print("FAIL the database has no rows")
    sys.exit(1)

# Free row area is what the logic leaves: fill and decap both count as free.
decap_area = fill_area = logic_area = 0
decap_count = unplaced = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if not master.isCore():
        continue
    area = master.getWidth() * master.getHeight()
    name = master.getName()
    if name.startswith("sg13g2_decap_"):
        if not inst.isPlaced():
            unplaced += 1
            continue
        decap_area += area
        decap_count += 1
    elif name.startswith("sg13g2_fill_"):
        fill_area += area
    else:
        logic_area += area

free_area = row_area - logic_area
square = dbu * dbu
print(f"rows {row_area / square / 1e6:.4f} mm2, logic {logic_area / square / 1e6:.4f} mm2, "
      f"free {free_area / square / 1e6:.4f} mm2")
print(f"decap {decap_count} cells, {decap_area / square / 1e6:.4f} mm2; fill {fill_area / square / 1e6:.4f} mm2")
if unplaced:
    print(f"{unplaced} decap cells are not placed and are left out")
if free_area <= 0:
    print("FAIL the logic leaves no free row area")
    sys.exit(1)
share = 100.0 * decap_area / free_area
if share < options.minimum:
    print(f"FAIL decap {share:.2f}% of the free row area, under {options.minimum:g}%")
    sys.exit(1)
print(f"PASS decap {share:.2f}% of the free row area, at least {options.minimum:g}%")
