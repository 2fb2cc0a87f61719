import json
import os
import re
import sys
import time
from pathlib import Path

import odb
from openroad import Design, Tech

flow_dir = Path(__file__).resolve().parent
sys.path.insert(0, str(flow_dir))
import eco_wires  # noqa: E402

# SCRATCH SESSION
# Reads the revised design from its DEF, holds every other net as special
# wiring and routes only the branches on Metal1 to Metal3. The database is
# thrown away; the branch wiring goes back as a list of paths.
def_file = os.environ["SCRATCH_DEF"]
branch_file = Path(os.environ["BRANCHES"])
out_file = Path(os.environ["BRANCH_ROUTES"])
report_dir = Path(os.environ["REPORT_DIR"])
MARGIN = 25000              # dbu around a branch's pins whose wiring is held

tech = Tech()
design = Design(tech)


def tcl(command):
    return design.evalTclString(command)


tcl(f"source {flow_dir}/settings.tcl")
tcl("source $flow_dir/load_kit.tcl")
tcl(f"read_def {def_file}")
block = design.getBlock()
branches = json.loads(branch_file.read_text())


def find_iterm(inst_name, term_name):
    inst = block.findInst(inst_name)
    if inst is None:
        raise RuntimeError(f"no instance {inst_name}")
    iterm = inst.findITerm(term_name)
    if iterm is None:
        raise RuntimeError(f"no pin {term_name} on {inst_name}")
    return iterm


# BRANCH NETS
# A branch net keeps only its new pins. Where it has old wiring, one
# segment of it becomes a pin of the net, and the rest, but for the vias and
# wires that touch that segment, is held under a net of its own, so that
# every branch keeps clear of it. The router leaves a net with special
# wiring of its own unrouted, so the old wiring cannot stay on the branch
# net itself, and the segment's ends stay free for the branch to land.
windows = []
branch_nets = {}
old_wiring = []
for number, branch in enumerate(branches):
    net = block.findNet(branch["net"])
    if net is None:
        raise RuntimeError(f"no net {branch['net']}")
    pins = [find_iterm(inst, term) for inst, term in branch["pins"]]
    wanted = {(inst, term) for inst, term in branch["pins"]}
    for iterm in list(net.getITerms()):
        if (iterm.getInst().getName(), iterm.getMTerm().getName()) not in wanted:
            iterm.disconnect()
    for iterm in pins:
        if iterm.getNet() is None or iterm.getNet().getId() != net.getId():
            raise RuntimeError(f"{branch['net']}: pin {iterm.getInst().getName()}/{iterm.getMTerm().getName()} is not on the net")
    boxes = [(box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in (iterm.getBBox() for iterm in pins)]
    if "anchor" in branch:
        anchor = branch["anchor"]
        boxes.append(tuple(anchor["box"]))
        wire = net.getWire()
        paths = eco_wires.read_paths(wire)
        segment = [(anchor["layer"], tuple(anchor["box"]))]
        if sum(1 for path in paths if eco_wires.path_shapes(path) == segment) != 1:
            raise RuntimeError(f"{branch['net']}: the anchor segment is not in the old wiring")
        rest = [path for path in paths if not eco_wires.shapes_touch(eco_wires.path_shapes(path), segment)]
        old_wiring.append((f"eco_old_wiring_{number}", net.getName(), rest))
        odb.dbWire_destroy(wire)
        terminal = odb.dbBTerm_create(net, f"eco_anchor_{number}")
        terminal.setIoType("INOUT")
        terminal.setSigType("SIGNAL")
        pin_shape = odb.dbBPin_create(terminal)
        odb.dbBox_create(pin_shape, block.getDb().getTech().findLayer(anchor["layer"]), *anchor["box"])
        pin_shape.setPlacementStatus("FIRM")
    windows.append((min(box[0] for box in boxes) - MARGIN, min(box[1] for box in boxes) - MARGIN,
                    max(box[2] for box in boxes) + MARGIN, max(box[3] for box in boxes) + MARGIN))
    branch_nets[net.getName()] = (net, pins, branch.get("anchor"))


def hold(net, paths):
    swire = odb.dbSWire_create(net, "ROUTED")
    for path in paths:
        layer = path[0][1]
        previous = None
        for op in path[1:]:
            kind = op[0]
            if kind in ("point", "point_ext"):
                point = (op[1], op[2], op[3] if kind == "point_ext" else None)
                if previous is not None:
                    box = eco_wires.segment_box(layer, previous, point)
                    odb.dbSBox_create(swire, layer, *box, "NONE")
                previous = point
            elif kind in ("tech_via", "via"):
                odb.dbSBox_create(swire, op[1], previous[0], previous[1], "NONE")
                bottom, top = eco_wires.via_layers(op[1])
                layer = top if layer.getName() == bottom.getName() else bottom
                previous = (previous[0], previous[1], None)
            elif kind == "rect":
                x, y = previous[0], previous[1]
                odb.dbSBox_create(swire, layer, x + op[1], y + op[2], x + op[3], y + op[4], "NONE")


def near(shapes):
    return any(eco_wires.touches(box, window) for _, box in shapes for window in windows)


# HELD WIRING
# Nets away from every branch lose their wiring here, which only this
# session sees.
held = 0
started = time.time()
for net in block.getNets():
    if net.isSpecial():
        continue
    wire = net.getWire()
    if net.getName() in branch_nets:
        if wire is not None:
            raise RuntimeError(f"{net.getName()}: old wiring left on a branch net")
        continue
    if wire is not None:
        paths = eco_wires.read_paths(wire)
        if near([shape for path in paths for shape in eco_wires.path_shapes(path)]):
            hold(net, paths)
            held += 1
        odb.dbWire_destroy(wire)
    net.setSpecial()
for name, _, paths in old_wiring:
    holder = odb.dbNet_create(block, name)
    holder.setSpecial()
    hold(holder, paths)

# OPEN PINS
# A pin on no net is no obstacle to the router, which then lands vias on it.
# Each open signal pin near a branch gets a special net of its own here.
opened = 0
for inst in block.getInsts():
    box = inst.getBBox()
    if not any(eco_wires.touches((box.xMin(), box.yMin(), box.xMax(), box.yMax()), window) for window in windows):
        continue
    for iterm in inst.getITerms():
        if iterm.getSigType() == "SIGNAL" and iterm.getNet() is None:
            holder = odb.dbNet_create(block, f"eco_open_pin_{opened}")
            holder.setSpecial()
            iterm.connect(holder)
            opened += 1
print(f"branches: {len(branch_nets)} nets to route, {held} nets held around them, {opened} open pins held, "
      f"{time.time() - started:.0f} s")

# ROUTE
report_dir.mkdir(parents=True, exist_ok=True)
drc_report = report_dir / "eco_branches_drc.rpt"
tcl("set_routing_layers -signal Metal2-Metal3")
tcl(f"global_route -guide_file {report_dir}/eco_branches.guide -verbose")
tcl(f"detailed_route -output_drc {drc_report} -droute_end_iter {os.environ.get('BRANCH_ITERATIONS', '64')} -verbose 1")

# RESULT
# Every branch must join its pins on the allowed layers, inside its window,
# and the router must leave no violation.
# Where a branch ends on its segment, it meets its own old wiring, held under
# another name, and the router reports a short or a spacing there. Those are
# left to the checks of the joined database, which see one net. Any other
# violation stops the run.
own = {holder: name for holder, name, _ in old_wiring}
violations = []
joins = 0
if drc_report.exists():
    for text in re.split(r"(?=violation type)", drc_report.read_text()):
        if not text.strip():
            continue
        sources = set(re.findall(r"net:(\S+)", text))
        if len(sources) == 2 and any(own.get(source) in sources for source in sources):
            joins += 1
        else:
            violations.append(" ".join(text.split()))
print(f"branches: {joins} reports where a branch meets its own old wiring")
for violation in violations:
    print(f"branches: violation {violation}")
if violations:
    raise RuntimeError(f"branches: {len(violations)} routing violations, see {drc_report}")
routes = {}
for name, (net, pins, anchor) in branch_nets.items():
    wire = net.getWire()
    if wire is None:
        raise RuntimeError(f"branches: {name} was not routed")
    paths = eco_wires.read_paths(wire)
    layers = set().union(*(eco_wires.path_layers(path) for path in paths))
    if not layers <= set(eco_wires.ECO_METALS + eco_wires.ECO_CUTS):
        raise RuntimeError(f"branches: {name} uses {sorted(layers)}")
    shapes = [shape for path in paths for shape in eco_wires.path_shapes(path)]
    if not all(any(window[0] <= box[0] and window[1] <= box[1] and box[2] <= window[2] and box[3] <= window[3]
                   for window in windows) for _, box in shapes):
        raise RuntimeError(f"branches: {name} leaves the held windows")
    ends = [eco_wires.pin_shapes(iterm) for iterm in pins]
    if anchor is not None:
        ends.append([(anchor["layer"], tuple(anchor["box"]))])
    groups = eco_wires.components(paths, ends)
    if len(groups) != 1:
        raise RuntimeError(f"branches: {name} leaves its pins in {len(groups)} groups")
    routes[name] = eco_wires.paths_to_json(paths)
    print(f"branches: {name}: {len(paths)} paths on {', '.join(sorted(layers))}")
out_file.write_text(json.dumps(routes, indent=1) + "\n")
print(f"branches: {out_file} written")
