import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent))
from shown import show  # noqa: E402

ROOT = Path(__file__).resolve().parents[2]
CHECK = ROOT / "checks" / "floorplan_check.py"
SETTINGS = (ROOT / "flow" / "settings.tcl").read_text()


def setting(name):
    return float(re.search(rf"^set {name} (\S+)", SETTINGS, re.M).group(1))


def read(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    return database, database.getChip().getBlock()


def spare(block, pattern):
    found = sorted(inst.getName() for inst in block.getInsts() if re.match(pattern, inst.getName()))
    assert found, f"no spare matches {pattern}"
    return block.findInst(found[0])


def run_check(path, expected, *options):
    command = ["openroad", "-python", "-exit", "-no_splash", str(CHECK), str(path), *options]
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    show("test_floorplan_spares", " ".join([path.name, *options]), expected, result.returncode, result.stdout)
    return result.returncode, result.stdout


parser = argparse.ArgumentParser()
parser.add_argument("work", type=Path)
parser.add_argument("--database", type=Path, help="database with spares (made from --start if missing)")
parser.add_argument("--start", type=Path,
                    default=Path(os.environ.get("BUILD", ROOT / "build" / "navelwort")) / "6_5_hold.odb")
arguments = parser.parse_args()
work = arguments.work
work.mkdir(parents=True, exist_ok=True)

# GOOD DATABASE
good = arguments.database
if good is None:
    good = work / "spares_good.odb"
    environment = dict(os.environ, IN_DB=str(arguments.start), OUT_DB=str(good))
    subprocess.run(["openroad", "-python", "-exit", "-no_splash", str(ROOT / "flow" / "eco_spares.py")],
                   env=environment, check=True, timeout=600)
dbu = read(good)[1].getDbUnitsPerMicron()
bad = {}

# SPARE IN A KEPT PIN-CHANNEL ROW
database, block = read(good)
channel = round(setting("pin_channel") * dbu)
target = None
for macro in sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()), key=lambda inst: inst.getName()):
    box = macro.getBBox()
    if macro.getOrient() == "R0":
        strip = (box.xMin(), box.yMin() - channel, box.xMax(), box.yMin())
    else:
        strip = (box.xMin(), box.yMax(), box.xMax(), box.yMax() + channel)
    for row in sorted(block.getRows(), key=lambda row: row.getOrigin()[1]):
        x, y = row.getOrigin()
        right = x + row.getSiteCount() * row.getSpacing()
        if strip[1] <= y and y + row.getSite().getHeight() <= strip[3] and x < strip[2] and right > strip[0]:
            middle = (max(x, strip[0]) + min(right, strip[2])) // 2
            target = (x + (middle - x) // row.getSpacing() * row.getSpacing(), y, row.getOrient())
            break
    if target:
        break
assert target, "no kept row found in any pin channel"
moved = spare(block, r"spare_.*_inv_a$")
moved.setOrient(target[2])
moved.setLocation(target[0], target[1])
bad["channel"] = (moved.getName(), "pin channel")
odb.write_db(database, str(work / "spares_channel.odb"))

# SPARE IN THE KEEP-OUT MARGIN
# Flush with the keep-out's east edge, so only the margin is entered.
database, block = read(good)
# The core is read into numbers: a Rect kept until the interpreter ends
# makes the bindings print a memory-leak note at exit.
core = block.getCoreArea()
core_x, core_y = core.xMin(), core.yMin()
del core
moved = spare(block, r"spare_.*_inv_a$")
moved.setLocation(core_x + round(setting("keepout_size") * dbu), core_y + 100 * dbu)
bad["margin"] = (moved.getName(), "keep-out or its margin")
odb.write_db(database, str(work / "spares_margin.odb"))

# SPARE OUTPUT CONNECTED
database, block = read(good)
driver = spare(block, r"spare_.*_nand2_a$")
driver.findITerm("Y").connect(odb.dbNet_create(block, "eco_probe"))
bad["output"] = (driver.getName(), "drives net eco_probe")
odb.write_db(database, str(work / "spares_output.odb"))

# SPARE FLOP
database, block = read(good)
library = database.getLibs()[0]
beside = spare(block, r"spare_.*_mux2_a$")
flop = odb.dbInst_create(block, library.findMaster("sg13g2_sdfrbp_1"), beside.getName().replace("mux2", "sdfrbp"))
flop.setOrient(beside.getOrient())
flop.setLocation(*beside.getLocation())
flop.setPlacementStatus("PLACED")
bad["flop"] = (flop.getName(), "flop or latch")
odb.write_db(database, str(work / "spares_flop.odb"))

# REGION WITHOUT A GROUP
database, block = read(good)
for inst in [inst for inst in block.getInsts() if inst.getName().startswith("spare_output_")]:
    odb.dbInst_destroy(inst)
for net in [net for net in block.getNets() if net.getName().startswith("spare_output_")]:
    odb.dbNet_destroy(net)
bad["region"] = ("region output", "no spare group")
odb.write_db(database, str(work / "spares_region.odb"))

# USED SPARE
# A revision's spare drives a net and is listed. Unlisted, or listed while
# it drives nothing, or listed under a name that is no spare, it fails.
database, block = read(good)
used = spare(block, r"spare_.*_nor2_a$")
used.findITerm("Y").connect(odb.dbNet_create(block, "eco_revision_probe"))
odb.write_db(database, str(work / "spares_used.odb"))
(work / "spares_used.txt").write_text(used.getName() + "\n")
idle = spare(block, r"spare_.*_nor2_b$")
(work / "spares_idle.txt").write_text(f"{used.getName()}\n{idle.getName()}\n")
(work / "spares_unknown.txt").write_text(f"{used.getName()}\nspare_tap_g99_nor2_a\n")
shutil.copy(work / "spares_used.odb", work / "spares_unlisted.odb")
shutil.copy(work / "spares_used.odb", work / "spares_idle.odb")
shutil.copy(work / "spares_used.odb", work / "spares_unknown.odb")
bad["unlisted"] = (used.getName(), "drives net eco_revision_probe")
bad["idle"] = (idle.getName(), "listed as used but drives no net")
bad["unknown"] = ("spare_tap_g99_nor2_a", "is not a spare of the database")

# RUNS
misses = []
for case, (name, words) in bad.items():
    options = ["--spares"] if case == "region" else []
    if case in ("idle", "unknown"):
        options = ["--used-spares", str(work / f"spares_{case}.txt")]
    code, output = run_check(work / f"spares_{case}.odb", "fail", *options)
    named = any(line.startswith("FAIL:") and name in line and words in line for line in output.splitlines())
    if code != 1 or not named:
        misses.append(f"{case}: exit {code}, failure naming {name} found: {named}")
code, _ = run_check(work / "spares_region.odb", "pass")
if code != 0:
    misses.append(f"region without --spares: exit {code}, expected a pass")
code, _ = run_check(work / "spares_missing.odb", "fail", "--spares")
if code != 1:
    misses.append(f"missing database: exit {code}")
code, _ = run_check(good, "pass", "--spares")
if code != 0:
    misses.append(f"good database: exit {code}")
code, _ = run_check(work / "spares_used.odb", "pass", "--spares", "--used-spares", str(work / "spares_used.txt"))
if code != 0:
    misses.append(f"listed used spare: exit {code}, expected a pass")
for miss in misses:
    print(f"test_floorplan_spares: MISS {miss}")
print(f"test_floorplan_spares: {'FAIL' if misses else 'PASS'}")
sys.exit(1 if misses else 0)
