import bisect
import json
import os
import subprocess
import sys
import time
from pathlib import Path

import odb
from openroad import Design, Tech

flow_dir = Path(__file__).resolve().parent
sys.path.insert(0, str(flow_dir))
import eco_wires  # noqa: E402

build_dir = Path(os.environ["BUILD"]).resolve()
start_db = Path(os.environ["START_DB"]).resolve()
threads = os.environ.get("THREADS", "4")
report_dir = build_dir / "reports"
work_dir = build_dir / "eco_1p2"
report_dir.mkdir(parents=True, exist_ok=True)
work_dir.mkdir(parents=True, exist_ok=True)
summary = {"start_db": str(start_db)}

tech = Tech()
design = Design(tech)
design.readDb(str(start_db))
block = design.getBlock()


def tcl(command):
    return design.evalTclString(command)


tcl(f"source {flow_dir}/settings.tcl")


def inst(name):
    found = block.findInst(name.replace("[", "\\[").replace("]", "\\]")) or block.findInst(name)
    if found is None:
        raise RuntimeError(f"eco: no instance {name}")
    return found


def pin(name, term):
    iterm = inst(name).findITerm(term)
    if iterm is None:
        raise RuntimeError(f"eco: no pin {term} on {name}")
    return iterm


def pin_name(iterm):
    return (iterm.getInst().getName(), iterm.getMTerm().getName())


# IDCODE VERSION 1 TO 2
# Bits 28 and 29 of the data register hold IDCODE's version field. Each
# bit's hold gate (o21ai on its own inverted output and the enable) takes a
# term that is 0 while the bit captures or shifts. Bit 28's term is an
# o21ai on "capture" or bit 29, so it captures 1; bit 29's is a nand3 on
# the enable, "not capture" and bit 30, so it captures 0. Each bit gets a
# new term from spares at its hold gate, and the old term gates keep their
# inputs and their output nets, which lose their loads. Bit 28: an INV of
# the enable, a NOR2 of that and "capture", and a NAND2 of that and bit 29,
# so it shifts bit 29 and captures 0. Bit 29: an O21AI of "capture" or bit
# 30, and the enable, so it shifts bit 30 and captures 1. "Capture" and the
# enable are taken ahead of their buffers where those already drive eight
# loads, the fanout limit.
TAP = "u_core.u_tap.dr_shift"
hold_28 = f"{TAP}[28]$_SDFFCE_PP1P__D_sg13g2_o21ai_1_Y"
hold_29 = f"{TAP}[29]$_SDFFCE_PP0P__D_sg13g2_o21ai_1_Y"
term_28 = f"{hold_28}_B1_sg13g2_o21ai_1_Y"
term_29 = f"{hold_29}_B1_sg13g2_nand3_1_Y"

capture_net = pin(term_28, "A1").getNet()
enable_net = pin(term_28, "B1").getNet()


def ahead_of_buffer(net):
    driver = next(iterm for iterm in net.getITerms() if iterm.isOutputSignal())
    if not driver.getInst().getMaster().getName().startswith("sg13g2_buf_"):
        raise RuntimeError(f"eco: {net.getName()} is not driven by a buffer")
    return next(iterm for iterm in driver.getInst().getITerms() if iterm.isInputSignal()).getNet()


capture_source = ahead_of_buffer(capture_net)
enable_source = ahead_of_buffer(enable_net)
shift_29 = pin(term_28, "A2").getNet()
checks = [
    (pin(hold_28, "B1").getNet(), pin(term_28, "Y").getNet()),
    (pin(hold_29, "B1").getNet(), pin(term_29, "Y").getNet()),
    (pin(term_29, "A").getNet(), enable_net),
    (pin(hold_28, "A2").getNet(), enable_net),
    (pin(hold_29, "A2").getNet(), enable_net),
]
if any(first.getId() != second.getId() for first, second in checks):
    raise RuntimeError("eco: the IDCODE version bits are not wired as expected")
for net, expected in [(shift_29, "dr_shift\\[29\\]"), (pin(term_29, "C").getNet(), "dr_shift\\[30\\]")]:
    if net.getName() != "u_core.u_tap." + expected:
        raise RuntimeError(f"eco: unexpected shift input {net.getName()}")

# REVISION REGISTER
# Bit 1 of the read data is the NAND4 of the active-low terms of each
# address. The NAND2 after it gates that bit with the read strobe. A spare
# NOR2 decodes 0x0B from the partial decode of addresses 0x08 to 0x0B
# (active low) and from NAND(a0, a1), and a spare O21AI takes the NAND2's
# place with the decode ORed in: ~((bit1 | decode) & read). The NAND2 keeps
# its inputs and loses its output. The O21AI takes the read strobe ahead of
# its buffer, which already drives eight loads.
SPI = "u_core.u_spi.shift_out[1]$_DFFE_PN0P__D_sg13g2_o21ai_1_Y_B1_sg13g2_nand2_1_Y_A_sg13g2_o21ai_1_Y_B1"
read_gate = f"{SPI}_sg13g2_nand2_1_Y"
bit_one = f"{read_gate}_A_sg13g2_nand4_1_Y"
upper_decode = ("u_core.u_spi.shift_out[7]$_DFFE_PN0P__D_sg13g2_o21ai_1_Y_B1_sg13g2_nand2_1_Y_A_sg13g2_o21ai_1_Y_B1_"
                "sg13g2_nand2_1_Y_A_sg13g2_nand4_1_Y_D_sg13g2_a21oi_1_Y_B1_sg13g2_nor2_1_Y_B_sg13g2_nand2_1_Y_A_"
                "sg13g2_nor2_1_Y_B_sg13g2_nor2_1_A_Y_sg13g2_inv_1_A")
low_pair = "u_core.reg_addr[0]_sg13g2_nand2_1_A"

bit_one_net = pin(bit_one, "Y").getNet()
read_net = pin(read_gate, "B").getNet()
gated_net = pin(read_gate, "Y").getNet()
upper_net = pin(upper_decode, "Y").getNet()
pair_net = pin(low_pair, "Y").getNet()
if pin(read_gate, "A").getNet().getId() != bit_one_net.getId():
    raise RuntimeError("eco: the read gate does not take bit 1 of the read multiplexer")
expected_inputs = {"A": "u_core.reg_addr\\[0\\]", "B": "u_core.reg_addr\\[1\\]"}
if {term: pin(low_pair, term).getNet().getName() for term in "AB"} != expected_inputs:
    raise RuntimeError("eco: the address pair NAND2 is not NAND(a0, a1)")

# SPARES
# For each change, the group with free spares of the kinds that it needs
# nearest to the pins that they join. A spare is free while each of its
# inputs sits on a tie net of its group and its output is open. It is
# reachable if each of its pins still has room for a Via1 once its inputs
# are cut from the tie net: the via's Metal2 pad and cut must keep their
# spacing from every other shape on those layers. A neighbour's wire can
# run over an output that was never routed, and a tie can run on past the
# spare to the next one, and the router can move neither. The O21AI of the
# group beside the read multiplexer passes that test, but the router reached
# its output only across a neighbour's Metal2 in a trial, so it is not taken.
UNREACHABLE = {"spare_tap_g03_o21ai_a"}
access_layers = ("Metal2", "Via1")
tech_db = block.getDb().getTech()
access_vias = [tech_db.findVia(name) for name in ("Via1_YY", "Via1_XY")]
if None in access_vias:
    raise RuntimeError("eco: no Via1_YY or Via1_XY in the technology")
spacing = {name: tech_db.findLayer(name).getSpacing() for name in access_layers}
nearby = []
for net in block.getNets():
    wire = net.getWire()
    if wire is not None and not net.isSpecial():
        shapes = [shape for path in eco_wires.read_paths(wire) for shape in eco_wires.path_shapes(path)
                  if shape[0] in access_layers]
        if shapes:
            box = (min(shape[1][0] for shape in shapes), min(shape[1][1] for shape in shapes),
                   max(shape[1][2] for shape in shapes), max(shape[1][3] for shape in shapes))
            nearby.append((box, net, shapes))


# The router reaches a pin with a via on a Metal2 track, so only those
# places count.
track_x = sorted(block.findTrackGrid(tech_db.findLayer("Metal2")).getGridX())


def room(iterm, obstacles):
    pin_boxes = [box for layer_name, box in eco_wires.pin_shapes(iterm) if layer_name == "Metal1"]
    for via in access_vias:
        boxes = eco_wires.via_boxes(via, 0, 0)
        bottom = [box for layer_name, box in boxes if layer_name == "Metal1"][0]
        for pin_box in pin_boxes:
            low = bisect.bisect_left(track_x, pin_box[0] - bottom[0])
            high = bisect.bisect_right(track_x, pin_box[2] - bottom[2])
            for x in track_x[low:high]:
                for y in range(pin_box[1] - bottom[1], pin_box[3] - bottom[3] + 1, 5):
                    clear = True
                    for layer_name, box in boxes:
                        if layer_name not in access_layers:
                            continue
                        placed = (box[0] + x, box[1] + y, box[2] + x, box[3] + y)
                        gap = spacing[layer_name]
                        grown = (placed[0] - gap, placed[1] - gap, placed[2] + gap, placed[3] + gap)
                        if any(other == layer_name and eco_wires.touches(grown, shape) for other, shape in obstacles):
                            clear = False
                            break
                    if clear:
                        return True
    return False


def reachable(spare):
    pins = [iterm for iterm in spare.getITerms() if iterm.getSigType() == "SIGNAL"]
    area = spare.getBBox()
    area = (area.xMin() - 2000, area.yMin() - 2000, area.xMax() + 2000, area.yMax() + 2000)
    ties = {iterm.getNet().getId(): iterm.getNet() for iterm in pins if iterm.getNet() is not None}
    obstacles = []
    for box, net, shapes in nearby:
        if net.getId() not in ties and eco_wires.touches(box, area):
            obstacles += [shape for shape in shapes if eco_wires.touches(shape[1], area)]
    for tie in ties.values():
        cut = [eco_wires.pin_shapes(iterm) for iterm in tie.getITerms() if iterm.getInst().getId() == spare.getId()]
        kept = [eco_wires.pin_shapes(iterm) for iterm in tie.getITerms() if iterm.getInst().getId() != spare.getId()]
        rest, _ = eco_wires.prune(eco_wires.read_paths(tie.getWire()), cut, kept)
        obstacles += [shape for path in rest for shape in eco_wires.path_shapes(path) if shape[0] in access_layers]
    return all(room(iterm, obstacles) for iterm in pins)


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


def distance(first, second):
    a = first.getBBox()
    b = second.getBBox()
    return abs(a.xCenter() - b.xCenter()) + abs(a.yCenter() - b.yCenter())


groups = {}
for candidate in block.getInsts():
    name = candidate.getName()
    if name.startswith("spare_") and name not in UNREACHABLE and free(candidate) and reachable(candidate):
        group, kind = name.rsplit("_", 2)[0], name.rsplit("_", 2)[1]
        groups.setdefault(group, {}).setdefault(kind, []).append(candidate)


for group, kinds in sorted(groups.items()):
    print(f"eco: {group} reachable: " + " ".join(sorted(spare.getName().rsplit("_", 2)[1] + "_" + spare.getName()[-1]
                                                         for spares in kinds.values() for spare in spares)))


def choose(needs):
    """needs: kind and the pins that its output and inputs will join."""
    costs = []
    for group, kinds in sorted(groups.items()):
        picked = {}
        for kind, _ in needs:
            spares = sorted((spare for spare in kinds.get(kind, []) if spare not in picked.values()),
                            key=lambda spare: spare.getName())
            if not spares:
                break
            picked[len(picked)] = spares[0]
        if len(picked) < len(needs):
            continue
        cost = sum(distance(picked[index].findITerm(output), target)
                   for index, (_, targets) in enumerate(needs) for output, target in targets)
        costs.append((cost, group, [picked[index] for index in range(len(needs))]))
    if not costs:
        raise RuntimeError(f"eco: no spare group has {', '.join(kind for kind, _ in needs)} free")
    cost, group, spares = min(costs, key=lambda item: (item[0], item[1]))
    for spare in spares:
        groups[group][spare.getName().rsplit("_", 2)[1]].remove(spare)
    print(f"eco: spares {', '.join(spare.getName() for spare in spares)}, {cost / 1000:.1f} um of pin distance")
    return spares


enable_inverter, shift_gate, version_28 = choose([
    ("inv", [("A", pin(term_28, "B1"))]),
    ("nor2", [("B", pin(term_28, "A1"))]),
    ("nand2", [("Y", pin(hold_28, "B1")), ("B", pin(term_28, "A2"))]),
])
version_29, = choose([
    ("o21ai", [("Y", pin(hold_29, "B1")), ("A1", pin(term_28, "A1")), ("A2", pin(term_29, "C")), ("B1", pin(hold_29, "A2"))]),
])
decode_spare, read_spare = choose([
    ("nor2", [("A", pin(upper_decode, "Y")), ("B", pin(low_pair, "Y"))]),
    ("o21ai", [("Y", pin(read_gate, "Y")), ("A1", pin(bit_one, "Y")), ("B1", pin(read_gate, "B"))]),
])

enable_low_net = odb.dbNet_create(block, "u_core.u_tap.version_enable_n")
shift_28_net = odb.dbNet_create(block, "u_core.u_tap.version_shift_28")
version_28_net = odb.dbNet_create(block, "u_core.u_tap.version_bit_28")
version_29_net = odb.dbNet_create(block, "u_core.u_tap.version_bit_29")
decode_net = odb.dbNet_create(block, "u_core.u_csr.revision_select")
moves = [
    (enable_inverter.findITerm("A"), enable_net),
    (enable_inverter.findITerm("Y"), enable_low_net),
    (shift_gate.findITerm("A"), enable_low_net),
    (shift_gate.findITerm("B"), capture_source),
    (shift_gate.findITerm("Y"), shift_28_net),
    (version_28.findITerm("A"), shift_28_net),
    (version_28.findITerm("B"), shift_29),
    (version_28.findITerm("Y"), version_28_net),
    (pin(hold_28, "B1"), version_28_net),
    (version_29.findITerm("A1"), capture_source),
    (version_29.findITerm("A2"), pin(term_29, "C").getNet()),
    (version_29.findITerm("B1"), enable_source),
    (version_29.findITerm("Y"), version_29_net),
    (pin(hold_29, "B1"), version_29_net),
    (decode_spare.findITerm("A"), upper_net),
    (decode_spare.findITerm("B"), pair_net),
    (decode_spare.findITerm("Y"), decode_net),
    (read_spare.findITerm("A1"), bit_one_net),
    (read_spare.findITerm("A2"), decode_net),
    (read_spare.findITerm("B1"), ahead_of_buffer(read_net)),
    (pin(read_gate, "Y"), None),
    (read_spare.findITerm("Y"), gated_net),
]
used_spares = [enable_inverter, shift_gate, version_28, version_29, decode_spare, read_spare]

# NETLIST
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
    net = block.findNet(name)
    new = {pin_name(iterm) for iterm in net.getITerms()}
    changed[name] = {"removed": sorted(old_pins[name] - new), "added": sorted(new - old_pins[name])}
    print(f"eco: {name}: -{len(old_pins[name] - new)} +{len(new - old_pins[name])} pins")
summary["nets_changed"] = changed
summary["spares_used"] = sorted(spare.getName() for spare in used_spares)
(report_dir / "spares_used.txt").write_text("\n".join(summary["spares_used"]) + "\n")

# CUTS
# Wiring that led only to a removed pin goes, on Metal1 to Metal3 only.
# Where that leaves a Via3 with nothing else on Metal3, its Metal3 pad gets a
# patch up to the layer's minimum area, along the layer's direction.
metal3 = block.getDb().getTech().findLayer("Metal3")
pad_length = -(-int(metal3.getArea() * 1e6 / metal3.getWidth()) // 10) * 10


def pads_for_upper_vias(paths):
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


cuts = {}
for name, pins in changed.items():
    if not pins["removed"]:
        continue
    net = block.findNet(name)
    wire = net.getWire()
    if wire is None:
        raise RuntimeError(f"eco: {name} has no wiring to cut")
    cut_shapes = [eco_wires.pin_shapes(pin(*item)) for item in pins["removed"]]
    kept_shapes = [eco_wires.pin_shapes(iterm) for iterm in net.getITerms()]
    paths = eco_wires.read_paths(wire)
    kept, removed = eco_wires.prune(paths, cut_shapes, kept_shapes)
    kept += pads_for_upper_vias(kept)
    eco_wires.write_paths(wire, kept)
    if len(net.getITerms()) > 1 and len(eco_wires.components(kept, kept_shapes)) > len(pins["added"]) + 1:
        raise RuntimeError(f"eco: the cut split {name}")
    cuts[name] = {"paths_removed": len(removed),
                  "layers": sorted(set().union(*(eco_wires.path_layers(path) for path in removed)))}
    print(f"eco: {name}: {len(removed)} paths cut on {', '.join(cuts[name]['layers'])}")
summary["cuts"] = cuts

# BRANCHES
# Each added pin is joined to the old wiring at its nearest Metal2 or Metal3
# segment of 2 um or more (its longest, where none is that long), which the
# router sees as a pin of the net. The rest of the old wiring is held as
# another net's, so that the branch keeps its spacing from it. A new net is
# routed whole.
ANCHOR_LENGTH = 2000


def anchor_for(net, added):
    centers = [((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2) for box in (iterm.getBBox() for iterm in added)]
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


branches = []
for name, pins in changed.items():
    if not pins["added"]:
        continue
    net = block.findNet(name)
    added = [pin(*item) for item in pins["added"]]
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
tcl(f"write_def {scratch_def}")

started = time.time()
routes_file = work_dir / "branch_routes.json"
environment = dict(os.environ, SCRATCH_DEF=str(scratch_def), BRANCHES=str(branch_file),
                   BRANCH_ROUTES=str(routes_file), REPORT_DIR=str(report_dir))
log = work_dir / "branches.log"
with open(log, "w") as handle:
    result = subprocess.run(["openroad", "-python", "-exit", "-no_splash", "-threads", threads,
                             str(flow_dir / "eco_branches.py")], env=environment, stdout=handle, stderr=subprocess.STDOUT)
if result.returncode != 0 or not routes_file.exists():
    print(log.read_text()[-3000:])
    raise RuntimeError(f"eco: the branch routing failed, see {log}")
summary["branch_route_s"] = round(time.time() - started)
for line in log.read_text().splitlines():
    if line.startswith("branches: "):
        print(line)

# JOIN
routes = json.loads(routes_file.read_text())
branch_report = {}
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
    branch_report[name] = {key: (round(value / 1000, 2) if key.startswith("Metal") else value)
                           for key, value in sorted(length.items())}
    print(f"eco: {name}: branch " + ", ".join(f"{key} {value}" for key, value in branch_report[name].items()))
summary["branches"] = branch_report

# CLASHES WITH THE OLD WIRING
# The branch was routed without its net's old wiring in view. A new cut
# must equal an old one or keep the layer's spacing from it, and a new
# metal shape must touch an old one or keep the spacing. Where a new and an
# old shape of one net face each other across less than the spacing, a patch
# fills the gap between them, as the router does between its own shapes.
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


clashes = []
patches = {}
for name, data in sorted(routes.items()):
    net = block.findNet(name)
    paths = eco_wires.read_paths(net.getWire())
    new_count = len(data)
    old_shapes = [shape for path in paths[:len(paths) - new_count] for shape in eco_wires.path_shapes(path)]
    new_shapes = [shape for path in paths[len(paths) - new_count:] for shape in eco_wires.path_shapes(path)]
    added = []
    for layer_name, box in new_shapes:
        layer = block.getDb().getTech().findLayer(layer_name)
        spacing = layer.getSpacing()
        for old_layer, old_box in old_shapes:
            if old_layer != layer_name or old_box == box or gap(box, old_box) >= spacing:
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
        eco_wires.write_paths(net.getWire(), paths + added)
        patches[name] = len(added)
summary["patches"] = patches
for clash in clashes:
    print(f"eco: clash {clash}")
if clashes:
    raise RuntimeError(f"eco: {len(clashes)} clashes between branches and old wiring")

# DESIGN RULES
# The router's own checker runs over the wiring of every changed net, with
# 5 um around it, and any marker stops the run.
markers = 0
drc_dir = work_dir / "drc"
drc_dir.mkdir(exist_ok=True)
for number, name in enumerate(sorted(changed)):
    wire = block.findNet(name).getWire()
    shapes = [shape for path in eco_wires.read_paths(wire) for shape in eco_wires.path_shapes(path)] if wire else []
    boxes = [box for _, box in shapes] + [eco_wires.pin_shapes(iterm)[0][1] for iterm in block.findNet(name).getITerms()]
    if not boxes:
        continue
    area = (min(box[0] for box in boxes) - 5000, min(box[1] for box in boxes) - 5000,
            max(box[2] for box in boxes) + 5000, max(box[3] for box in boxes) + 5000)
    report = drc_dir / f"net_{number}.rpt"
    count = int(tcl(f"drt::check_drc -box {{{' '.join(map(str, area))}}} -output_file {report} -marker_name eco_{number}\n"
                    f"[[ord::get_db_block] findMarkerCategory eco_{number}] getMarkerCount"))
    if count:
        print(f"eco: {count} markers around {name}, see {report}")
    markers += count
summary["drc_markers"] = markers
if markers:
    raise RuntimeError(f"eco: {markers} design-rule markers around the changed nets")
print("eco: no design-rule marker around the changed nets")

# CONNECTIVITY
# Every changed net must join all of its pins through its wiring.
for name in changed:
    net = block.findNet(name)
    pins = [eco_wires.pin_shapes(iterm) for iterm in net.getITerms()]
    wire = net.getWire()
    paths = eco_wires.read_paths(wire) if wire is not None else []
    groups = eco_wires.components(paths, pins)
    if len(pins) > 1 and len(groups) != 1:
        raise RuntimeError(f"eco: {name} leaves its pins in {len(groups)} groups")
print(f"eco: {len(changed)} changed nets join all their pins")

# ANTENNAS
# Wiring alone must meet the ratios, since a diode would be a new cell.
antenna_report = report_dir / "eco_1p2_antenna.rpt"
violations = int(tcl(f"check_antennas -report_file {antenna_report}") or 0)
summary["antenna_violations"] = violations
if violations:
    raise RuntimeError(f"eco: {violations} antenna violations, see {antenna_report}")

# OUTPUTS
# As the fill stage writes them, the netlist without fill.
design.writeDb(str(build_dir / "6_final.odb"))
tcl(f"write_def {build_dir / '6_final.def'}")
tcl(f"write_verilog -remove_cells {{sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}} {build_dir / '6_final.v'}")
(report_dir / "eco_1p2.json").write_text(json.dumps(summary, indent=2) + "\n")
print(f"eco: {build_dir / '6_final.odb'} written")
