import bisect
import json
import os
import subprocess
import sys
import time
from pathlib import Path

import odb

flow_dir = Path(__file__).resolve().parent
sys.path.insert(0, str(flow_dir))
import eco_wires  # noqa: E402


def pin_name(iterm):
    return (iterm.getInst().getName(), iterm.getMTerm().getName())


def find_inst(block, name):
    found = block.findInst(name.replace("[", "\\[").replace("]", "\\]")) or block.findInst(name)
    if found is None:
        raise RuntimeError(f"eco: no instance {name}")
    return found


def find_pin(block, name, term):
    iterm = find_inst(block, name).findITerm(term)
    if iterm is None:
        raise RuntimeError(f"eco: no pin {term} on {name}")
    return iterm


# SPARES
# A spare is free while each of its inputs sits on a tie net of its group
# and its output is open. It is reachable if each of its pins still has room
# for a Via1 once its inputs are cut from the tie net: the via's Metal2 pad
# and cut must keep their spacing from every other shape on those layers. A
# neighbour's wire can run over an output that was never routed, and a tie
# can run on past the spare to the next one, and the router can move neither.
def free(spare):
    for iterm in spare.getITerms():
        if iterm.getSigType() != "SIGNAL":
            continue
        net = iterm.getNet()
        if iterm.isOutputSignal():
            if net is not None:
                return False
        elif net is None or "_lo_" not in net.getName():
            return False
    return True


class Access:
    LAYERS = ("Metal2", "Via1")

    def __init__(self, block):
        tech = block.getDb().getTech()
        self.vias = [tech.findVia(name) for name in ("Via1_YY", "Via1_XY")]
        if None in self.vias:
            raise RuntimeError("eco: no Via1_YY or Via1_XY in the technology")
        self.spacing = {name: tech.findLayer(name).getSpacing() for name in self.LAYERS}
        # The router reaches a pin with a via on a Metal2 track, so only
        # those places count.
        self.track_x = sorted(block.findTrackGrid(tech.findLayer("Metal2")).getGridX())
        self.nearby = []
        for net in block.getNets():
            wire = net.getWire()
            if wire is None or net.isSpecial():
                continue
            shapes = [shape for path in eco_wires.read_paths(wire) for shape in eco_wires.path_shapes(path)
                      if shape[0] in self.LAYERS]
            if shapes:
                box = (min(shape[1][0] for shape in shapes), min(shape[1][1] for shape in shapes),
                       max(shape[1][2] for shape in shapes), max(shape[1][3] for shape in shapes))
                self.nearby.append((box, net, shapes))

    def room(self, iterm, obstacles):
        pin_boxes = [box for layer_name, box in eco_wires.pin_shapes(iterm) if layer_name == "Metal1"]
        for via in self.vias:
            boxes = eco_wires.via_boxes(via, 0, 0)
            bottom = [box for layer_name, box in boxes if layer_name == "Metal1"][0]
            for pin_box in pin_boxes:
                low = bisect.bisect_left(self.track_x, pin_box[0] - bottom[0])
                high = bisect.bisect_right(self.track_x, pin_box[2] - bottom[2])
                for x in self.track_x[low:high]:
                    for y in range(pin_box[1] - bottom[1], pin_box[3] - bottom[3] + 1, 5):
                        if self.clear(boxes, x, y, obstacles):
                            return True
        return False

    def clear(self, boxes, x, y, obstacles):
        for layer_name, box in boxes:
            if layer_name not in self.LAYERS:
                continue
            gap = self.spacing[layer_name]
            grown = (box[0] + x - gap, box[1] + y - gap, box[2] + x + gap, box[3] + y + gap)
            if any(other == layer_name and eco_wires.touches(grown, shape) for other, shape in obstacles):
                return False
        return True

    def reachable(self, spare):
        pins = [iterm for iterm in spare.getITerms() if iterm.getSigType() == "SIGNAL"]
        area = spare.getBBox()
        area = (area.xMin() - 2000, area.yMin() - 2000, area.xMax() + 2000, area.yMax() + 2000)
        ties = {iterm.getNet().getId(): iterm.getNet() for iterm in pins if iterm.getNet() is not None}
        obstacles = []
        for box, net, shapes in self.nearby:
            if net.getId() not in ties and eco_wires.touches(box, area):
                obstacles += [shape for shape in shapes if eco_wires.touches(shape[1], area)]
        for tie in ties.values():
            if tie.getWire() is None:
                continue
            cut = [eco_wires.pin_shapes(iterm) for iterm in tie.getITerms() if iterm.getInst().getId() == spare.getId()]
            kept = [eco_wires.pin_shapes(iterm) for iterm in tie.getITerms() if iterm.getInst().getId() != spare.getId()]
            rest, _ = eco_wires.prune(eco_wires.read_paths(tie.getWire()), cut, kept)
            obstacles += [shape for path in rest for shape in eco_wires.path_shapes(path) if shape[0] in self.LAYERS]
        return all(self.room(iterm, obstacles) for iterm in pins)


# NETLIST
# Each move puts a pin on a net, or takes it off with None. Returns, for
# every net that a move touched, the pins it lost and gained.
def rewire(block, moves):
    old_pins = {}

    def remember(net):
        if net is not None and net.getName() not in old_pins:
            old_pins[net.getName()] = {pin_name(iterm) for iterm in net.getITerms()}

    for iterm, net in moves:
        remember(iterm.getNet())
        remember(net)
    for iterm, net in moves:
        if iterm.getNet() is not None:
            iterm.disconnect()
        if net is not None:
            iterm.connect(net)

    changed = {}
    for name in sorted(old_pins):
        new = {pin_name(iterm) for iterm in block.findNet(name).getITerms()}
        changed[name] = {"removed": sorted(old_pins[name] - new), "added": sorted(new - old_pins[name])}
        print(f"eco: {name}: -{len(old_pins[name] - new)} +{len(new - old_pins[name])} pins")
    return changed


# CUTS
# Wiring that led only to a removed pin goes, on Metal1 to Metal3 only.
# Where that leaves a Via3 with nothing else on Metal3, its Metal3 pad gets a
# patch up to the layer's minimum area, along the layer's direction.
def pads_for_upper_vias(block, paths):
    metal3 = block.getDb().getTech().findLayer("Metal3")
    pad_length = -(-int(metal3.getArea() * 1e6 / metal3.getWidth()) // 10) * 10
    patches = []
    for path in paths:
        if eco_wires.path_layers(path) <= set(eco_wires.ECO_METALS + eco_wires.ECO_CUTS):
            continue
        pads = [box for name, box in eco_wires.path_shapes(path) if name == "Metal3"]
        others = [box for other in paths if other is not path
                  for name, box in eco_wires.path_shapes(other) if name == "Metal3"]
        if not pads or any(eco_wires.touches(pad, box) for pad in pads for box in others):
            continue
        x, y = next((op[1], op[2]) for op in path if op[0] in ("point", "point_ext"))
        half = metal3.getWidth() // 2
        patches.append([("path", metal3, "ROUTED"), ("point", x, y),
                        ("rect", -pad_length // 2, -half, pad_length // 2, half)])
        print(f"eco: Metal3 pad patch of {pad_length / 1000:.2f} um at ({x / 1000:.3f}, {y / 1000:.3f})")
    return patches


def cut(block, changed):
    """Cuts every removed pin out of its net's wiring. A net without wiring
    has nothing to cut and is returned in the second list."""
    cuts = {}
    unrouted = []
    for name, pins in changed.items():
        if not pins["removed"]:
            continue
        net = block.findNet(name)
        wire = net.getWire()
        if wire is None:
            unrouted.append(name)
            continue
        cut_shapes = [eco_wires.pin_shapes(find_pin(block, *item)) for item in pins["removed"]]
        kept_shapes = [eco_wires.pin_shapes(iterm) for iterm in net.getITerms()]
        kept, removed = eco_wires.prune(eco_wires.read_paths(wire), cut_shapes, kept_shapes)
        kept += pads_for_upper_vias(block, kept)
        eco_wires.write_paths(wire, kept)
        if len(net.getITerms()) > 1 and len(eco_wires.components(kept, kept_shapes)) > len(pins["added"]) + 1:
            raise RuntimeError(f"eco: the cut split {name}")
        cuts[name] = {"paths_removed": len(removed),
                      "layers": sorted(set().union(*(eco_wires.path_layers(path) for path in removed)))}
        print(f"eco: {name}: {len(removed)} paths cut on {', '.join(cuts[name]['layers'])}")
    return cuts, unrouted


# BRANCHES
# Each added pin is joined to the old wiring at its nearest Metal2 or Metal3
# segment of 2 um or more (its longest, where none is that long), which the
# router sees as a pin of the net. The rest of the old wiring is held as
# another net's, so that the branch keeps its spacing from it. A net without
# wiring is routed whole.
ANCHOR_LENGTH = 2000


def anchor_for(net, added):
    centers = [((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
               for box in (iterm.getBBox() for iterm in added)]
    best = None
    for index, path in enumerate(eco_wires.read_paths(net.getWire())):
        kinds = [op[0] for op in path[1:]]
        layer = path[0][1].getName()
        if kinds not in (["point", "point"], ["point_ext", "point_ext"], ["point", "point_ext"], ["point_ext", "point"]):
            continue
        if layer not in ("Metal2", "Metal3"):
            continue
        (_, box), = eco_wires.path_shapes(path)
        length = max(box[2] - box[0], box[3] - box[1])
        reach = sum(max(box[0] - x, 0, x - box[2]) + max(box[1] - y, 0, y - box[3]) for x, y in centers)
        key = (length < ANCHOR_LENGTH, reach if length >= ANCHOR_LENGTH else -length, index)
        if best is None or key < best[0]:
            best = (key, index, layer, box, reach)
    if best is None:
        raise RuntimeError(f"eco: {net.getName()} has no Metal2 or Metal3 segment to join")
    return {"path": best[1], "layer": best[2], "box": list(best[3]), "reach": best[4]}


def route_branches(design, changed, work_dir, report_dir, threads):
    """Routes the branches of every net that gained pins in a scratch
    session (flow/eco_branches.py) and returns their paths by net."""
    block = design.getBlock()
    branches = []
    for name, pins in changed.items():
        if not pins["added"]:
            continue
        net = block.findNet(name)
        added = [find_pin(block, *item) for item in pins["added"]]
        wire = net.getWire()
        if wire is not None and not eco_wires.read_paths(wire):
            odb.dbWire_destroy(wire)
            wire = None
        if wire is None:
            branch = {"net": name, "pins": [list(pin_name(iterm)) for iterm in net.getITerms()]}
        else:
            branch = {"net": name, "pins": [list(pin_name(iterm)) for iterm in added], "anchor": anchor_for(net, added)}
        branches.append(branch)
    branch_file = work_dir / "branches.json"
    branch_file.write_text(json.dumps(branches, indent=1) + "\n")
    scratch_def = work_dir / "scratch.def"
    design.evalTclString(f"write_def {scratch_def}")

    routes_file = work_dir / "branch_routes.json"
    environment = dict(os.environ, SCRATCH_DEF=str(scratch_def), BRANCHES=str(branch_file),
                       BRANCH_ROUTES=str(routes_file), REPORT_DIR=str(report_dir))
    log = work_dir / "branches.log"
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-python", "-exit", "-no_splash", "-threads", str(threads),
                                 str(flow_dir / "eco_branches.py")], env=environment, stdout=handle,
                                stderr=subprocess.STDOUT)
    if result.returncode != 0 or not routes_file.exists():
        print(log.read_text()[-3000:])
        raise RuntimeError(f"eco: the branch routing failed, see {log}")
    for line in log.read_text().splitlines():
        if line.startswith("branches: "):
            print(line)
    return json.loads(routes_file.read_text())


# SPLICE
# The branch paths are appended to each net's old wiring. The branch was
# routed without its net's old wiring in view. A new cut must equal an old
# one or keep the layer's spacing from it, and a new metal shape must touch
# an old one or keep the spacing. Where a new and an old shape of one net
# face each other across less than the spacing, a patch fills the gap
# between them, as the router does between its own shapes.
def gap(first, second):
    dx = max(0, second[0] - first[2], first[0] - second[2])
    dy = max(0, second[1] - first[3], first[1] - second[3])
    return (dx * dx + dy * dy) ** 0.5


def bridge(first, second, width):
    left, right = max(first[0], second[0]), min(first[2], second[2])
    bottom, top = max(first[1], second[1]), min(first[3], second[3])
    if right - left >= width:
        return (left, min(first[3], second[3]), right, max(first[1], second[1]))
    if top - bottom >= width:
        return (min(first[2], second[2]), bottom, max(first[0], second[0]), top)
    return None


def splice(block, routes):
    tech = block.getDb().getTech()
    lengths = {}
    patches = {}
    clashes = []
    for name, data in sorted(routes.items()):
        net = block.findNet(name)
        new_paths = eco_wires.paths_from_json(block, data)
        wire = net.getWire()
        old_paths = eco_wires.read_paths(wire) if wire is not None else []
        if wire is None:
            wire = odb.dbWire_create(net)
        eco_wires.write_paths(wire, old_paths + new_paths)
        length = {}
        for path in new_paths:
            for key, value in eco_wires.path_length(path).items():
                length[key] = length.get(key, 0) + value
        lengths[name] = {key: (round(value / 1000, 2) if key.startswith("Metal") else value)
                         for key, value in sorted(length.items())}
        print(f"eco: {name}: branch " + ", ".join(f"{key} {value}" for key, value in lengths[name].items()))

        old_shapes = [shape for path in old_paths for shape in eco_wires.path_shapes(path)]
        new_shapes = [shape for path in new_paths for shape in eco_wires.path_shapes(path)]
        added = []
        for layer_name, box in new_shapes:
            layer = tech.findLayer(layer_name)
            for old_layer, old_box in old_shapes:
                if old_layer != layer_name or old_box == box or gap(box, old_box) >= layer.getSpacing():
                    continue
                if layer_name in eco_wires.ECO_CUTS:
                    clashes.append(f"{name}: {layer_name} cut {box} beside {old_box}")
                elif not eco_wires.touches(box, old_box):
                    patch = bridge(box, old_box, layer.getWidth())
                    if patch is None:
                        clashes.append(f"{name}: {layer_name} {box} {gap(box, old_box):.0f} from {old_box}")
                        continue
                    x = (patch[0] + patch[2]) // 2
                    y = (patch[1] + patch[3]) // 2
                    added.append([("path", layer, "ROUTED"), ("point", x, y),
                                  ("rect", patch[0] - x, patch[1] - y, patch[2] - x, patch[3] - y)])
                    print(f"eco: {name}: {layer_name} patch {patch} joins {box} and {old_box}")
        if added:
            eco_wires.write_paths(net.getWire(), old_paths + new_paths + added)
            patches[name] = len(added)
    for clash in clashes:
        print(f"eco: clash {clash}")
    if clashes:
        raise RuntimeError(f"eco: {len(clashes)} clashes between branches and old wiring")
    return lengths, patches


# CHECKS
# The router's own checker runs over the wiring of every changed net, with
# 5 um around it, and any marker stops the run. Every changed net must join
# all of its pins through its wiring, and wiring alone must meet the antenna
# ratios, since a diode would be a new cell.
def check_rules(design, names, work_dir):
    block = design.getBlock()
    markers = 0
    drc_dir = work_dir / "drc"
    drc_dir.mkdir(exist_ok=True)
    for number, name in enumerate(sorted(names)):
        net = block.findNet(name)
        wire = net.getWire()
        shapes = [shape for path in eco_wires.read_paths(wire) for shape in eco_wires.path_shapes(path)] if wire else []
        boxes = [box for _, box in shapes] + [eco_wires.pin_shapes(iterm)[0][1] for iterm in net.getITerms()]
        if not boxes:
            continue
        area = (min(box[0] for box in boxes) - 5000, min(box[1] for box in boxes) - 5000,
                max(box[2] for box in boxes) + 5000, max(box[3] for box in boxes) + 5000)
        report = drc_dir / f"net_{number}.rpt"
        count = int(design.evalTclString(
            f"drt::check_drc -box {{{' '.join(map(str, area))}}} -output_file {report} -marker_name eco_{number}\n"
            f"[[ord::get_db_block] findMarkerCategory eco_{number}] getMarkerCount"))
        if count:
            print(f"eco: {count} markers around {name}, see {report}")
        markers += count
    if markers:
        raise RuntimeError(f"eco: {markers} design-rule markers around the changed nets")
    print("eco: no design-rule marker around the changed nets")


def check_joined(block, names):
    for name in names:
        net = block.findNet(name)
        pins = [eco_wires.pin_shapes(iterm) for iterm in net.getITerms()]
        wire = net.getWire()
        paths = eco_wires.read_paths(wire) if wire is not None else []
        groups = eco_wires.components(paths, pins)
        if len(pins) > 1 and len(groups) != 1:
            raise RuntimeError(f"eco: {name} leaves its pins in {len(groups)} groups")
    print(f"eco: {len(names)} changed nets join all their pins")


def check_antennas(design, names, report_dir):
    violations = 0
    for number, name in enumerate(sorted(names)):
        net = design.getBlock().findNet(name)
        report = report_dir / f"eco_antenna_{number}.rpt"
        violations += int(design.evalTclString(f"check_antennas -net {{{net.getName()}}} -report_file {report}") or 0)
    if violations:
        raise RuntimeError(f"eco: {violations} antenna violations on the changed nets, see {report_dir}")
    print("eco: no antenna violation on the changed nets")
