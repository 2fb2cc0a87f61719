import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

import odb

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "flow"))
import eco_wires  # noqa: E402

sys.path.insert(0, str(Path(__file__).resolve().parent))
from shown import show  # noqa: E402

FLOORPLAN = ROOT / "checks" / "floorplan_check.py"
WIRING = ROOT / "checks" / "eco_wiring.py"


def openroad(*command, case, expected="pass", threads=1):
    result = subprocess.run(["openroad", "-python", "-exit", "-no_splash", "-threads", str(threads), *map(str, command)],
                            capture_output=True, text=True, timeout=1800)
    lines = [line for line in result.stdout.splitlines()
             if line.startswith(("FAIL:", "eco", "cells:", "nets:", "net ", "spares: 1", "spares: used", "floorplan check"))]
    if result.returncode not in (0, 1):
        lines.append(result.stdout[-2000:] + result.stderr[-2000:])
    show("test_eco_tools", f"{case} ({Path(command[0]).name})", expected, result.returncode, "\n".join(lines))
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
                        case="trial revision", threads=arguments.threads)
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
# A Metal1 stub from the load's pin of the buffered net, at least 600 um and
# twice the length at which the load's gate reaches its cumulative area
# ratio. It goes on Metal1 because the router joins the spare's output to
# the load on Metal2 or above, and a stub on the joining layer is protected
# there by the spare's diffusion.
database, block = read(good)
net = named_net(block, buffered)
paths = eco_wires.read_paths(net.getWire())
load = next(iterm for iterm in net.getITerms() if iterm.isInputSignal())
driver = next(iterm for iterm in net.getITerms() if iterm.isOutputSignal())
load_name = f"{load.getInst().getName()}/{load.getMTerm().getName()}"

metal1 = [shape for path in paths for shape in eco_wires.path_shapes(path) if shape[0] == "Metal1"]
gate_side = [shape for shape in eco_wires.pin_shapes(load) if shape[0] == "Metal1"]
grown = True
while grown:
    grown = [shape for shape in metal1 if shape not in gate_side and eco_wires.shapes_touch([shape], gate_side)]
    gate_side += grown

layer = block.getDb().getTech().findLayer("Metal1")
model = load.getMTerm().getDefaultAntennaModel()
gate_area = sum(area for area, _ in model.getGateArea()) if model else 0   # um2
length = max(600000, round(2 * layer.getDefaultAntennaRule().getCAR() * gate_area * 1e6 / layer.getWidth()))
driver_side = [shape for shape in metal1 if shape not in gate_side] + eco_wires.pin_shapes(driver)
stub = None
if not gate_side or not gate_area:
    misses.append(f"antenna: no Metal1 pin or no gate area on {load_name}, the stub was not built")
elif eco_wires.shapes_touch(gate_side, eco_wires.pin_shapes(driver)):
    misses.append(f"antenna: {load_name} is joined to the spare's output on Metal1, so no stub breaks a ratio")
else:
    # The first of four ways that stays inside the die and clear of the
    # driver's Metal1 is taken, since touching it would tie the stub to the
    # spare's diffusion.
    _, box = gate_side[0]
    x, y = (box[0] + box[2]) // 20 * 10, (box[1] + box[3]) // 20 * 10
    # The die is read into numbers: a Rect kept until the interpreter ends
    # makes the bindings print a memory-leak note at exit.
    die = block.getDieArea()
    die_box = (die.xMin(), die.yMin(), die.xMax(), die.yMax())
    del die
    toward_x = length if x < (die_box[0] + die_box[2]) // 2 else -length
    toward_y = length if y < (die_box[1] + die_box[3]) // 2 else -length
    for end in ((x + toward_x, y), (x - toward_x, y), (x, y + toward_y), (x, y - toward_y)):
        path = [("path", layer, paths[0][0][2]), ("point", x, y), ("point", *end)]
        if die_box[0] < end[0] < die_box[2] and die_box[1] < end[1] < die_box[3] \
                and not eco_wires.shapes_touch(eco_wires.path_shapes(path), driver_side):
            stub = path
            break
    if stub is None:
        misses.append(f"antenna: no {length / 1000:.0f} um stub from {load_name} stays in the die and clear of the spare")
if stub:
    eco_wires.write_paths(net.getWire(), paths + [stub])
    odb.write_db(database, str(work / "antenna.odb"))
    bad["antenna"] = ([buffered], "breaks an antenna ratio")
    print(f"test_eco_tools: antenna stub of {length / 1000:.0f} um on Metal1 from {load_name} to {stub[-1][1:]}")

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
    code, output = openroad(WIRING, start, work / f"{case}.odb", "--changed", listed, "--work", work / case,
                            case=case, expected="fail")
    named = any(line.startswith("FAIL:") and words in line and any(name in line for name in names)
                for line in output.splitlines())
    if code != 1 or not named:
        misses.append(f"{case}: exit {code}, failure naming {' or '.join(names)} with '{words}' found: {named}")
    elif case == "antenna":
        report = next(line.split(" see ")[-1] for line in output.splitlines() if words in line)
        ratios = re.search(rf"Pin:\s+{re.escape(load_name)} .*?Layer: Metal1\n(.*?)(?=Layer:|Pin:|Net:|\Z)",
                           Path(report).read_text(), re.S)
        if not ratios or "VIOLATED" not in ratios.group(1):
            misses.append(f"antenna: {report} shows no broken Metal1 ratio on {load_name}")
code, output = openroad(WIRING, start, work / "missing.odb", "--changed", listed, "--work", work / "missing",
                        case="missing", expected="fail")
if code != 1 or "missing.odb is missing" not in output:
    misses.append(f"missing database: exit {code}")
code, _ = openroad(WIRING, start, good, "--changed", listed, "--work", work / "good", case="good")
if code != 0:
    misses.append(f"good revision: exit {code}, expected a pass")

# USED-SPARE LIST
# Without the used spare, the floorplan check must name it as a spare that
# drives a net. With it, the check must pass.
(work / "spares_unlisted.txt").write_text("spare_tap_g01_inv_a\n")
code, output = openroad(FLOORPLAN, good, "--spares", "--used-spares", work / "spares_unlisted.txt",
                        case="used spare unlisted", expected="fail")
named = any(line.startswith("FAIL:") and spare_name in line and f"drives net {buffered}" in line
            for line in output.splitlines())
if code != 1 or not named:
    misses.append(f"unlisted used spare: exit {code}, failure naming {spare_name} found: {named}")
code, _ = openroad(FLOORPLAN, good, "--spares", "--used-spares", used, case="used spare listed")
if code != 0:
    misses.append(f"floorplan check of the good revision: exit {code}, expected a pass")

for miss in misses:
    print(f"test_eco_tools: MISS {miss}")
print(f"test_eco_tools: {'FAIL' if misses else 'PASS'}")
sys.exit(1 if misses else 0)
