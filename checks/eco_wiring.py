import argparse
import sys
from pathlib import Path

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("start", type=Path)
parser.add_argument("revised", type=Path)
parser.add_argument("--changed", type=Path, required=True, help="nets the revision changed, one a line")
parser.add_argument("--work", type=Path, required=True, help="folder for the marker and antenna reports")
arguments = parser.parse_args()
root = Path(__file__).resolve().parent.parent
failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL: {message}")


def finish():
    print(f"eco wiring: {len(failures)} failures")
    sys.exit(1 if failures else 0)


for path in (arguments.start, arguments.revised, arguments.changed):
    if not path.exists():
        fail(f"{path} is missing")
if failures:
    finish()
changed = [line.strip() for line in arguments.changed.read_text().splitlines() if line.strip()]
if not changed:
    fail(f"{arguments.changed} lists no net")
    finish()
arguments.work.mkdir(parents=True, exist_ok=True)

tech = Tech()
design = Design(tech)
design.evalTclString(f"source {root}/flow/settings.tcl")
design.readDb(str(arguments.revised))
block = design.getBlock()
start_db = odb.dbDatabase.create()
odb.read_db(start_db, str(arguments.start))
start_block = start_db.getChip().getBlock()


# The supply pins that the spares add to a special net are left out.
def pins(net, cells=None):
    return sorted(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in net.getITerms()
                  if cells is None or not net.isSpecial() or iterm.getInst().getName() in cells) + \
        sorted(bterm.getName() for bterm in net.getBTerms())


def raw(wire):
    if wire is None:
        return None
    return [(wire.getOpcode(index), wire.getData(index)) for index in range(wire.length())]


def special(net):
    shapes = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                name = via.getName()
            else:
                name = box.getTechLayer().getName()
            shapes.append((name, box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return sorted(shapes)


# CELLS
# Every cell of the start keeps its master and place, and only spares are new.
start_cells = {inst.getName(): inst for inst in start_block.getInsts()}
cells = {inst.getName(): inst for inst in block.getInsts()}
for name, old in start_cells.items():
    new = cells.get(name)
    if new is None:
        fail(f"cell {name} was removed")
    elif (new.getMaster().getName(), tuple(new.getLocation()), new.getOrient()) != \
            (old.getMaster().getName(), tuple(old.getLocation()), old.getOrient()):
        fail(f"cell {name} moved or changed master")
added = sorted(set(cells) - set(start_cells))
for name in added:
    if not name.startswith("spare_"):
        fail(f"cell {name} was added and is no spare")
print(f"cells: {len(start_cells)} kept in place, {len(added)} added")

# UNTOUCHED NETS
# A net that the revision does not list keeps its pins and its wiring op
# for op.
nets = {net.getName(): net for net in block.getNets()}
unknown = sorted(set(changed) - set(nets))
for name in unknown:
    fail(f"changed net {name} is not in {arguments.revised}")
kept = 0
for old in start_block.getNets():
    name = old.getName()
    if name in changed:
        continue
    new = nets.get(name)
    if new is None:
        fail(f"net {name} was removed")
        continue
    if pins(new, start_cells) != pins(old):
        fail(f"net {name} is not listed as changed but its pins differ")
    if raw(new.getWire()) != raw(old.getWire()):
        fail(f"net {name} is not listed as changed but its wiring differs")
    if old.isSpecial() and special(new) != special(old):
        fail(f"net {name} is not listed as changed but its special wiring differs")
    kept += 1
start_names = {net.getName() for net in start_block.getNets()}
unrouted = 0
for name, net in sorted(nets.items()):
    if name in start_names or name in changed:
        continue
    if net.getWire() is not None:
        fail(f"new net {name} has wiring but is not listed as changed")
    unrouted += 1
print(f"nets: {kept} unchanged; not judged: {unrouted} new nets without wiring (spare ties, routed by the flow)")


# CHANGED NETS
# A listed net joins all its pins through its wiring and leaves no piece
# floating. The wiring is read with OpenDB's own path iterator rather than
# the revision's decoder, so that a fault in the decoder cannot hide itself.
# Shapes of one layer that touch or overlap are joined, and a via joins its
# own boxes on the layers it spans.
def wire_shapes(wire):
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() if shape.getType() == odb.dbShape.TECH_VIA else shape.getVia()
                x, y = shape.getViaXY()
                shapes.append([(box.getTechLayer().getName(), (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y))
                               for box in via.getBoxes()])
            else:
                box = shape.getBox()
                shapes.append([(shape.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))])
    return shapes


def touch(first, second):
    return any(layer_a == layer_b and a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]
               for layer_a, a in first for layer_b, b in second)


def groups(net):
    items = wire_shapes(net.getWire())
    wires = len(items)
    items += [[(layer.getName(), (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))
               for layer, rect in iterm.getGeometries() if layer is not None] for iterm in net.getITerms()]
    parent = list(range(len(items)))

    def top(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    for first in range(len(items)):
        for second in range(first + 1, len(items)):
            if touch(items[first], items[second]):
                parent[top(first)] = top(second)
    with_pins = {top(index) for index in range(wires, len(items))}
    floating = sum(1 for index in range(wires) if top(index) not in with_pins)
    return len(with_pins), floating, wires


judged = [name for name in changed if name in nets]
for name in judged:
    net = nets[name]
    if net.getWire() is None:
        fail(f"changed net {name} has no wiring")
        continue
    count, floating, wires = groups(net)
    if count != 1:
        fail(f"changed net {name} leaves its {len(net.getITerms())} pins in {count} groups")
    if floating:
        fail(f"changed net {name} has {floating} of its {wires} wire shapes joined to no pin")
    print(f"net {name}: {len(net.getITerms())} pins, {wires} wire shapes, {count} group")

# DESIGN RULES
# The router's checker within 5 um of each listed net.
for number, name in enumerate(judged):
    net = nets[name]
    boxes = [box for shape in (wire_shapes(net.getWire()) if net.getWire() else []) for _, box in shape]
    boxes += [(rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()) for iterm in net.getITerms()
              for layer, rect in iterm.getGeometries() if layer is not None]
    area = (min(box[0] for box in boxes) - 5000, min(box[1] for box in boxes) - 5000,
            max(box[2] for box in boxes) + 5000, max(box[3] for box in boxes) + 5000)
    report = arguments.work / f"markers_{number}.rpt"
    count = int(design.evalTclString(
        f"drt::check_drc -box {{{' '.join(map(str, area))}}} -output_file {report} -marker_name judge_{number}\n"
        f"[[ord::get_db_block] findMarkerCategory judge_{number}] getMarkerCount"))
    if count:
        fail(f"{count} design-rule markers within 5 um of changed net {name}, see {report}")
    else:
        print(f"net {name}: no design-rule marker within 5 um")

# ANTENNAS
for number, name in enumerate(judged):
    report = arguments.work / f"antenna_{number}.rpt"
    count = int(design.evalTclString(f"check_antennas -net {{{name}}} -report_file {report}"))
    if count:
        fail(f"changed net {name} breaks an antenna ratio, see {report}")
    else:
        print(f"net {name}: no antenna violation")
finish()
