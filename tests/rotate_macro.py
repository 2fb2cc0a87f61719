import re
import sys

from openroad import Design, Tech

# Writes a copy of a placed database with one macro turned R180, as a bad
# input on which checks/floorplan_check.py must fail.
if len(sys.argv) != 4:
    sys.exit("usage: openroad -python -exit tests/rotate_macro.py IN.odb OUT.odb WRAPPER")
source, target, wrapper = sys.argv[1:]

tech = Tech()
design = Design(tech)
design.readDb(source)
pattern = re.compile(rf"(^|[./\\]){wrapper}[./\\](.*[./\\])?u_macro$")
found = [inst for inst in design.getBlock().getInsts() if pattern.search(inst.getName())]
if len(found) != 1:
    sys.exit(f"rotate_macro: {len(found)} macros match {wrapper}")

macro = found[0]
x, y = macro.getLocation()
macro.setPlacementStatus("PLACED")
macro.setOrient("R180")
macro.setLocation(x, y)
macro.setPlacementStatus("FIRM")
design.writeDb(target)
print(f"rotate_macro: {macro.getName()} turned R180 in {target}")
