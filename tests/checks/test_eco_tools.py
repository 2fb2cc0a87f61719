import argparse
import shutil
import subprocess
import sys
from pathlib import Path

import odb

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "flow"))
import eco_wires  # noqa: E402

FLOORPLAN = ROOT / "checks" / "floorplan_check.py"
WIRING = ROOT / "checks" / "eco_wiring.py"


def openroad(*command, threads=1):
    result = subprocess.run(["openroad", "-python", "-exit", "-no_splash", "-threads", str(threads), *map(str, command)],
                            capture_output=True, text=True, timeout=1800)
    lines = [line for line in result.stdout.splitlines()
             if line.startswith(("FAIL:", "eco", "cells:", "nets:", "net ", "spares: 1", "spares: used", "floorplan check"))]
    print("\n".join(lines))
    if result.returncode not in (0, 1):
        print(result.stdout[-2000:] + result.stderr[-2000:])
    return result.returncode, result.stdout + result.stderr


def read(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    return database, database.getChip().getBlock()


def named_net(block, name):
    return next(net for net in block.getNets() if net.getName() == name)


parser = argparse.ArgumentParser()
parser.add_argument("work", type=Path)
parser.add_argument("--start", type=Path, required=True, help="routed database before fill")
parser.add_argument("--threads", type=int, default=4)
arguments = parser.parse_args()
work = arguments.work
if work.exists():
    shutil.rmtree(work)
work.mkdir(parents=True)
trial = work / "trial"
misses = []

# TRIAL REVISION
code, output = openroad(ROOT / "tests" / "eco_trial.py", arguments.start, trial, "--threads", arguments.threads,
                   threads=arguments.threads)
if code != 0 or not (trial / "eco.odb").exists():
    print("\n".join(output.splitlines()[-5:]))
    print(f"test_eco_tools: MISS the trial revision failed (exit {code}); no check was run")
    print("test_eco_tools: FAIL")
    sys.exit(1)
start = trial / "start.odb"
good = trial / "eco.odb"
used = trial / "spares_used.txt"
listed = trial / "nets_changed.txt"
spare_name = used.read_text().split()[0]
changed = listed.read_text().split()
database, block = read(good)
buffered = next(name for name in changed
                if any(iterm.getInst().getName() == spare_name for iterm in named_net(block, name).getITerms()
                       if iterm.isOutputSignal()))
print(f"test_eco_tools: used spare {spare_name}, changed nets {' '.join(changed)}, buffered net {buffered}")
bad = {}

# SPARE MOVED
# Ten sites to the right, off its routed pins.
database, block = read(good)
spare = block.findInst(spare_name)
x, y = spare.getLocation()
spare.setLocation(x + 10 * block.getRows()[0].getSite().getWidth(), y)
odb.write_db(database, str(work / "moved.odb"))
bad["moved"] = (changed, "pins in 2 groups")

# BRANCH LEFT OPEN
# The paths of the buffered net that reach the spare's output go.
database, block = read(good)
net = named_net(block, buffered)
output = [eco_wires.pin_shapes(iterm) for iterm in net.getITerms() if iterm.getInst().getName() == spare_name]
paths = eco_wires.read_paths(net.getWire())
eco_wires.write_paths(net.getWire(), [path for path in paths
                                      if not any(eco_wires.shapes_touch(eco_wires.path_shapes(path), pin) for pin in output)])
odb.write_db(database, str(work / "open.odb"))
bad["open"] = ([buffered], "pins in 2 groups")

# CUT NOT MADE
# The paths that the cut took from the net go back, onto the moved load's
# pin, which now belongs to the buffered net.
_, start_block = read(start)
database, block = read(good)
cut_net = next(name for name in changed if name != buffered)
old_paths = eco_wires.read_paths(named_net(start_block, cut_net).getWire())
net = named_net(block, cut_net)
new_paths = eco_wires.read_paths(net.getWire())
taken = [path for path in old_paths if eco_wires.path_shapes(path) not in [eco_wires.path_shapes(kept) for kept in new_paths]]
eco_wires.write_paths(net.getWire(), new_paths + eco_wires.paths_from_json(block, eco_wires.paths_to_json(taken)))
odb.write_db(database, str(work / "uncut.odb"))
bad["uncut"] = ([cut_net], "design-rule markers")

# ANTENNA
# A 600 um Metal2 stub on the buffered net, toward the middle of the die,
# breaks the cumulative area ratio of the load's gate (200).
database, block = read(good)
net = named_net(block, buffered)
paths = eco_wires.read_paths(net.getWire())
segment = next(path for path in paths if path[0][1].getName() == "Metal2" and len(path) == 3)
x, y = segment[1][1], segment[1][2]
length = 600000 if y < block.getDieArea().yCenter() else -600000
eco_wires.write_paths(net.getWire(), paths + [[segment[0], ("point", x, y), ("point", x, y + length)]])
odb.write_db(database, str(work / "antenna.odb"))
bad["antenna"] = ([buffered], "breaks an antenna ratio")

# UNTOUCHED NET REWIRED
# The last path of the first routed signal net by name that the revision
# did not list.
database, block = read(good)
other = sorted(net.getName() for net in block.getNets()
               if net.getName() not in changed and net.getWire() is not None and not net.isSpecial()
               and len(eco_wires.read_paths(net.getWire())) > 2)[0]
net = named_net(block, other)
eco_wires.write_paths(net.getWire(), eco_wires.read_paths(net.getWire())[:-1])
odb.write_db(database, str(work / "untouched.odb"))
bad["untouched"] = ([other], "wiring differs")

# RUNS
for case, (names, words) in bad.items():
    code, output = openroad(WIRING, start, work / f"{case}.odb", "--changed", listed, "--work", work / case)
    named = any(line.startswith("FAIL:") and words in line and any(name in line for name in names)
                for line in output.splitlines())
    if code != 1 or not named:
        misses.append(f"{case}: exit {code}, failure naming {' or '.join(names)} with '{words}' found: {named}")
code, output = openroad(WIRING, start, work / "missing.odb", "--changed", listed, "--work", work / "missing")
if code != 1 or "missing.odb is missing" not in output:
    misses.append(f"missing database: exit {code}")
code, _ = openroad(WIRING, start, good, "--changed", listed, "--work", work / "good")
if code != 0:
    misses.append(f"good revision: exit {code}, expected a pass")

# USED-SPARE LIST
# Without the used spare, the floorplan check must name it as a spare that
# drives a net. With it, the check must pass.
(work / "spares_unlisted.txt").write_text("spare_tap_g01_inv_a\n")
code, output = openroad(FLOORPLAN, good, "--spares", "--used-spares", work / "spares_unlisted.txt")
named = any(line.startswith("FAIL:") and spare_name in line and f"drives net {buffered}" in line
            for line in output.splitlines())
if code != 1 or not named:
    misses.append(f"unlisted used spare: exit {code}, failure naming {spare_name} found: {named}")
code, _ = openroad(FLOORPLAN, good, "--spares", "--used-spares", used)
if code != 0:
    misses.append(f"floorplan check of the good revision: exit {code}, expected a pass")

for miss in misses:
    print(f"test_eco_tools: MISS {miss}")
print(f"test_eco_tools: {'FAIL' if misses else 'PASS'}")
sys.exit(1 if misses else 0)
