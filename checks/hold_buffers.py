import argparse
import collections
import re
import sys
from pathlib import Path

import odb

LIMIT_PCT = 8.0

# repair_timing -hold names each buffer it inserts hold<N>, and so does a
# later hold ECO that calls it again.
HOLD_NAME = re.compile(r"hold\d+")

# Fill and decap cells are CORE SPACER in the kit's LEF.
LEFT_OUT = {"CORE_SPACER": "fill and decap", "CORE_ANTENNACELL": "antenna diode", "CORE_WELLTAP": "tap"}

parser = argparse.ArgumentParser()
parser.add_argument("database")
arguments = parser.parse_args()

path = Path(arguments.database)
if not path.is_file():
    print(f"hold buffers: FAIL, {path} is missing")
    sys.exit(1)
database = odb.dbDatabase.create()
odb.read_db(database, str(path))
block = database.getChip().getBlock() if database.getChip() else None
if block is None:
    print(f"hold buffers: FAIL, {path} holds no block")
    sys.exit(1)
dbu = block.getDbUnitsPerMicron()

# CELL AREA
cell_area = hold_area = 0
cell_count = hold_count = 0
hold_masters = collections.Counter()
left_out = collections.Counter()
for inst in block.getInsts():
    master = inst.getMaster()
    if not master.isCore():
        continue
    if master.getType() in LEFT_OUT:
        left_out[LEFT_OUT[master.getType()]] += 1
        continue
    area = master.getWidth() * master.getHeight() / dbu**2
    cell_area += area
    cell_count += 1
    if HOLD_NAME.fullmatch(inst.getName().split("/")[-1]):
        hold_area += area
        hold_count += 1
        hold_masters[master.getName()] += 1

if cell_count == 0:
    print(f"hold buffers: FAIL, no standard cells in {path}")
    sys.exit(1)

# SHARE
share = 100.0 * hold_area / cell_area
print(f"standard cells counted: {cell_count} of class CORE, {cell_area:.1f} um2")
print("left out: " + (", ".join(f"{count} {kind}" for kind, count in sorted(left_out.items())) or "none"))
print(f"hold buffers (hold<N>): {hold_count}, {hold_area:.1f} um2, {share:.2f}% of cell area (limit {LIMIT_PCT:g}%)")
for name, count in hold_masters.most_common():
    print(f"  {name}: {count}")
if share >= LIMIT_PCT:
    print("hold buffers: FAIL")
    sys.exit(1)
print("hold buffers: PASS")
