import argparse
import json
import re
import shutil
import sys
import time
from pathlib import Path

import odb
from openroad import Design, Tech

root = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(root / "flow"))
import eco_revision  # noqa: E402
import eco_spares  # noqa: E402
import eco_wires  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("start", type=Path, help="routed database before fill")
parser.add_argument("work", type=Path)
parser.add_argument("--threads", type=int, default=4)
arguments = parser.parse_args()
if not arguments.start.exists():
    sys.exit(f"eco trial: {arguments.start} is missing; make eco builds it")
work = arguments.work
reports = work / "reports"
reports.mkdir(parents=True, exist_ok=True)
start_db = work / "start.odb"
shutil.copy(arguments.start, start_db)
started = time.time()

tech = Tech()
design = Design(tech)
design.evalTclString(f"source {root}/flow/settings.tcl")
design.readDb(str(start_db))
block = design.getBlock()
summary = {"start": str(arguments.start)}

# START
# The routed database before fill can hold antenna diodes that the ECO
# stage's last repair added after its global connect, with their supply pins
# off the nets until fill connects them (two in run 013). The start is
# connected first, so that the spares' own global connect moves no supply
# pin of a kept cell.
design.evalTclString("global_connect")
design.evalTclString(f"write_db {start_db}")

# SPARE GROUPS
spares = eco_spares.insert_spares(design)
eco_spares.print_summary(spares)
summary["spare_cells"] = sum(spares["cells"].values())
summary["spare_groups"] = sum(spares["groups"].values())

# SPARE AND LOAD
# The first spare buffer by name that is free and reachable, and the
# nearest input of a combinational cell within REACH whose net can lose it:
# a routed signal net with one driver, no port and at least two other pins,
# whose wiring to the load lies on Metal1 to Metal3 and keeps the other pins
# joined once cut.
REACH = 40000                # dbu
SEQUENTIAL = re.compile(r"sg13g2_(s?df|dl[hl]|s?lgcp)")


def center(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def can_lose(net, load):
    if net is None or net.isSpecial() or net.getSigType() != "SIGNAL" or net.getWire() is None:
        return False
    if net.getName().startswith("spare_") or len(net.getBTerms()) or len(net.getITerms()) < 3:
        return False
    if sum(1 for iterm in net.getITerms() if iterm.isOutputSignal()) != 1:
        return False
    kept = [eco_wires.pin_shapes(iterm) for iterm in net.getITerms() if iterm.getId() != load.getId()]
    try:
        rest, _ = eco_wires.prune(eco_wires.read_paths(net.getWire()), [eco_wires.pin_shapes(load)], kept)
    except RuntimeError:
        return False
    if len(eco_wires.components(rest, kept)) != 1:
        return False
    return any(path[0][1].getName() in ("Metal2", "Metal3") and len(path) == 3 for path in rest)


cells = [(center(inst), inst) for inst in block.getInsts()
         if inst.getMaster().isCore() and not inst.getName().startswith("spare_")
         and not SEQUENTIAL.match(inst.getMaster().getName())]
access = eco_revision.Access(block)
choice = None
for spare in sorted((inst for inst in block.getInsts() if re.match(r"spare_.*_buf_[a-z]$", inst.getName())),
                    key=lambda inst: inst.getName()):
    if not eco_revision.free(spare) or not access.reachable(spare):
        continue
    x, y = center(spare)
    loads = sorted((abs(place[0] - x) + abs(place[1] - y), inst.getName(), inst) for place, inst in cells
                   if abs(place[0] - x) <= REACH and abs(place[1] - y) <= REACH)
    for _, _, inst in loads:
        for iterm in inst.getITerms():
            if iterm.isInputSignal() and can_lose(iterm.getNet(), iterm):
                choice = (spare, iterm)
                break
        if choice:
            break
    if choice:
        break
if choice is None:
    sys.exit("eco trial: no free, reachable spare buffer has a load within reach that its net can lose")
spare, load = choice
net = load.getNet()
print(f"eco trial: {spare.getName()} goes ahead of {load.getInst().getName()}/{load.getMTerm().getName()} "
      f"on {net.getName()}")
summary.update(spare=spare.getName(), net=net.getName(), load="/".join(eco_revision.pin_name(load)))

# NETLIST
# The buffer goes ahead of the load: its input joins the load's net by a
# branch, and a new net, routed whole, takes its output to the load.
buffered = odb.dbNet_create(block, "eco_trial_buffered")
changed = eco_revision.rewire(block, [
    (spare.findITerm("A"), net),
    (spare.findITerm("X"), buffered),
    (load, buffered),
])
summary["nets_changed"] = changed

# CUT, BRANCHES AND SPLICE
# The spare's tie net has no wiring here, since the flow routes the ties
# after it inserts them, so it has nothing to cut.
cuts, unrouted = eco_revision.cut(block, changed)
summary.update(cuts=cuts, unrouted=unrouted)
for name in unrouted:
    print(f"eco trial: {name} has no wiring, nothing cut")
routes = eco_revision.route_branches(design, changed, work, reports, arguments.threads)
summary["branches"], summary["patches"] = eco_revision.splice(block, routes)

# CHECKS OF THE TOOLS
routed = [name for name in changed if name not in unrouted]
eco_revision.check_joined(block, routed)
eco_revision.check_rules(design, routed, work)
eco_revision.check_antennas(design, routed, reports)

# OUTPUTS
design.writeDb(str(work / "eco.odb"))
eco_spares.write_used([spare], work / "spares_used.txt")
(work / "nets_changed.txt").write_text("\n".join(sorted(routed)) + "\n")
summary["seconds"] = round(time.time() - started)
(work / "eco_trial.json").write_text(json.dumps(summary, indent=2) + "\n")
print(f"eco trial: {work / 'eco.odb'} written in {summary['seconds']} s")
