import argparse
import sys
import time

import klayout.db as kdb

# IHP SG13G2 GDS layers: TopMetal2.drawing and the inductor marker, which the
# kit's own deck takes out of this rule
TOP_METAL2 = (134, 0)
INDUCTOR = (27, 0)

# TM2.bR
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--top", help="top cell, default the layout's only top cell")
parser.add_argument("--worst", type=int, default=10, help="places to print")
arguments = parser.parse_args()

started = time.time()
layout = kdb.Layout()
try:
    layout.read(arguments.gds)
except RuntimeError as error:
    print(f"tm2 spacing: FAIL, cannot read {arguments.gds}: {error}")
    sys.exit(1)

if arguments.top:
    top = layout.cell(arguments.top)
    if top is None:
        print(f"tm2 spacing: FAIL, no cell {arguments.top} in {arguments.gds}")
        sys.exit(1)
else:
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"tm2 spacing: FAIL, {len(tops)} top cells in {arguments.gds}, name one with --top")
        sys.exit(1)
    top = tops[0]


def flat_region(layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return kdb.Region()
    return kdb.Region(top.begin_shapes_rec(index))


# LINES
metal = flat_region(*TOP_METAL2)
metal.merge()
if metal.is_empty():
    print(f"tm2 spacing: FAIL, no TopMetal2 ({TOP_METAL2[0]}/{TOP_METAL2[1]}) under {top.name}")
    sys.exit(1)
dbu = layout.dbu
metal = metal - flat_region(*INDUCTOR)

# Opening by half the width keeps every part of a line that is wider than
# 5 um, and drops the narrow rest.
half_wide = round(WIDE_UM / 2 / dbu)
wide = metal.sized(-half_wide).sized(half_wide)

# SPACING
# A pair counts when the facing edges project onto each other over more than
# 50 um, so the lower projection limit sits one database unit above it.
# Shielding is off because every wide edge coincides with an edge of the
# whole layer, and with shielding on those hide every pair.
pairs = metal.separation_check(
    wide,
    round(SPACE_UM / dbu),
    False,
    kdb.Region.Euclidian,
    None,
    round(RUN_UM / dbu) + 1,
    None,
    False,
)


def describe(pair):
    first, second = pair.first, pair.second
    box = pair.bbox()
    run = max(
        min(first.bbox().right, second.bbox().right) - max(first.bbox().left, second.bbox().left),
        min(first.bbox().top, second.bbox().top) - max(first.bbox().bottom, second.bbox().bottom),
    )
    return pair.distance() * dbu, box.center().x * dbu, box.center().y * dbu, run * dbu


# Both lines of a wide pair report it, once from each side.
unique = {pair.bbox().to_s(): pair for pair in pairs.each()}
places = sorted((describe(pair) for pair in unique.values()), key=lambda item: item[0])
print(f"TopMetal2 under {top.name}: {metal.count()} merged polygons, "
      f"{wide.count()} parts wider than {WIDE_UM:g} um")
print(f"pairs closer than {SPACE_UM:g} um beside a wide line over more than {RUN_UM:g} um: {len(places)}")
if places:
    print("  space (um)  run (um)  x (um)     y (um)")
    for space, x, y, run in places[: arguments.worst]:
        print(f"  {space:10.3f}  {run:8.1f}  {x:9.2f}  {y:9.2f}")
print(f"({time.time() - started:.0f} s)")
if places:
    print("tm2 spacing: FAIL")
    sys.exit(1)
print("tm2 spacing: PASS")
