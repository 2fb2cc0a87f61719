import argparse
import collections
import csv
import os
import re
import sys
from pathlib import Path

import odb

LIMIT_SHARE = 0.70
COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
           "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]

# Coordinates are kept in half database units, since the solver puts nodes at
# the centres of shapes and the file prints them to 0.1 nm.
SCALE = 2
BUCKET_UM = 4

default_lef = Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"
parser = argparse.ArgumentParser()
parser.add_argument("signoff_dir", help="sign-off output folder, with ir/ and layout/final.odb")
parser.add_argument("--lef", default=str(default_lef), help="technology LEF")
parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
parser.add_argument("--worst", type=int, default=5, help="places to print over the limit")
arguments = parser.parse_args()

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL: {message}")


def stop(message):
    print(f"current density: FAIL, {message}")
    sys.exit(1)


# LIMITS FROM THE TECHNOLOGY LEF
# The kit states mA per um of width for routing layers and mA per cut for cut
# layers.
lef_path = Path(arguments.lef)
if not lef_path.is_file():
    stop(f"technology LEF {lef_path} is missing")
lef_text = re.sub(r"#[^\n]*", "", lef_path.read_text())
layer_order = []
layer_type = {}
limit = {}
unparsed_limit = {}
for match in re.finditer(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1\b", lef_text, re.M | re.S):
    name, body = match.groups()
    layer_order.append(name)
    kind = re.search(r"^\s*TYPE\s+(\w+)\s*;", body, re.M)
    layer_type[name] = kind.group(1) if kind else None
    statements = re.findall(r"DCCURRENTDENSITY\b[^;]*;", body)
    if not statements:
        continue
    value = re.fullmatch(r"DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;", statements[0].strip())
    if len(statements) == 1 and value:
        limit[name] = float(value.group(1))
    else:
        unparsed_limit[name] = " ".join(statements[0].split())
if not limit:
    stop(f"no DCCURRENTDENSITY in {lef_path}")


def cut_between(lower, upper):
    if lower not in layer_order or upper not in layer_order:
        return None
    first, last = sorted((layer_order.index(lower), layer_order.index(upper)))
    between = layer_order[first + 1:last]
    if len(between) != 1 or layer_type.get(between[0]) != "CUT":
        return None
    return between[0]


# SHAPES OF EACH NET
database_path = Path(arguments.signoff_dir) / "layout" / "final.odb"
if not database_path.is_file():
    stop(f"{database_path} is missing")
database = odb.dbDatabase.create()
odb.read_db(database, str(database_path))
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
bucket = BUCKET_UM * dbu * SCALE


def scaled(xlo, ylo, xhi, yhi):
    return xlo * SCALE, ylo * SCALE, xhi * SCALE, yhi * SCALE


# Every shape carries the index of its owner, so that a figure can name the
# special wire or the cell pin that it was taken on.
Owner = collections.namedtuple("Owner", "kind shape instance master pin")
owners = []


def add_owner(kind, shape="", instance="", master="", pin=""):
    owners.append(Owner(kind, shape, instance, master, pin))
    return len(owners) - 1


def describe(owner_index):
    if isinstance(owner_index, tuple):
        return " and ".join(describe(one) for one in owner_index)
    owner = owners[owner_index]
    if owner.kind == "cell pin":
        return f"cell pin {owner.pin} of {owner.instance} ({owner.master})"
    if owner.kind == "special wire":
        return f"special wire ({owner.shape.lower()})"
    return owner.kind


def is_cell_pin(owner_index):
    if isinstance(owner_index, tuple):
        return any(is_cell_pin(one) for one in owner_index)
    return owners[owner_index].kind == "cell pin"


def net_shapes(net):
    shapes = collections.defaultdict(list)
    counts = collections.Counter()
    instances = set()
    for wire in net.getSWires():
        for box in wire.getWires():
            if not box.isVia():
                owner = add_owner("special wire", box.getWireShapeType())
                layer = box.getTechLayer().getName()
                shapes[layer].append((box.xMin(), box.yMin(), box.xMax(), box.yMax(), owner))
                counts[("special wire", layer)] += 1
                continue
            via = box.getTechVia() or box.getBlockVia()
            x, y = box.getViaXY()
            owner = add_owner("via array")
            counts[("via array", via.getBottomLayer().getName())] += 1
            for part in via.getBoxes():
                layer = part.getTechLayer()
                if layer.getType() == "ROUTING":
                    shapes[layer.getName()].append((x + part.xMin(), y + part.yMin(), x + part.xMax(), y + part.yMax(), owner))
    for port in net.getBTerms():
        for pin in port.getBPins():
            owner = add_owner(f"port pin {port.getName()}")
            for box in pin.getBoxes():
                layer = box.getTechLayer().getName()
                shapes[layer].append((box.xMin(), box.yMin(), box.xMax(), box.yMax(), owner))
                counts[("port pin", layer)] += 1
    for terminal in net.getITerms():
        instance = terminal.getInst()
        owner = add_owner("cell pin", "", instance.getName().replace("\\", ""), instance.getMaster().getName(),
                          terminal.getMTerm().getName())
        for layer, rect in terminal.getGeometries():
            if layer is not None:
                shapes[layer.getName()].append((rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax(), owner))
                counts[("cell pin", layer.getName())] += 1
                instances.add(instance.getId())

    index = {}
    for layer, boxes in shapes.items():
        grid = collections.defaultdict(list)
        for box in boxes:
            box = scaled(*box[:4]) + (box[4],)
            for i in range(box[0] // bucket, box[2] // bucket + 1):
                for j in range(box[1] // bucket, box[3] // bucket + 1):
                    grid[(i, j)].append(box)
        index[layer] = grid
    return index, counts, len(instances)


def counted(counts, kind):
    layers = sorted({layer for k, layer in counts if k == kind}, key=layer_order.index)
    return ", ".join(f"{layer} {counts[(kind, layer)]}" for layer in layers) or "none"


def candidates(grid, xlo, ylo, xhi, yhi):
    found = set()
    for i in range(xlo // bucket, xhi // bucket + 1):
        for j in range(ylo // bucket, yhi // bucket + 1):
            for box in grid.get((i, j), ()):
                if box[0] <= xhi and box[2] >= xlo and box[1] <= yhi and box[3] >= ylo:
                    found.add(box)
    return found


def cross_section(boxes, horizontal, line, start, end):
    # Narrowest cross-section of the metal along a straight segment. At each
    # point it spans every shape that covers the point, and it changes only at
    # shape edges, so those edges and the midpoints between them are enough.
    along, across = (0, 1) if horizontal else (1, 0)
    stops = {start, end}
    for box in boxes:
        for edge in (box[along], box[along + 2]):
            if start < edge < end:
                stops.add(edge)
    stops = sorted(stops)
    narrowest = None
    for point in stops + [(a + b) // 2 for a, b in zip(stops, stops[1:])]:
        spanning = [box for box in boxes
                    if box[along] <= point <= box[along + 2] and box[across] <= line <= box[across + 2]]
        if not spanning:
            return None, None
        width = max(box[across + 2] for box in spanning) - min(box[across] for box in spanning)
        if narrowest is None or width < narrowest[0]:
            narrowest = (width, spanning)
    return narrowest[0], owner_of(narrowest[1])


def owner_of(boxes):
    # A cross-section that any wire or via array takes part in belongs to it.
    # Only one made of cell pins alone is put down to a cell.
    wires = [box for box in boxes if owners[box[4]].kind != "cell pin"]
    chosen = wires or boxes
    return max(chosen, key=lambda box: (box[2] - box[0]) * (box[3] - box[1]))[4]


def segment_width(grid, x0, y0, x1, y1):
    xlo, xhi = min(x0, x1), max(x0, x1)
    ylo, yhi = min(y0, y1), max(y0, y1)
    boxes = candidates(grid, xlo, ylo, xhi, yhi)
    if y0 == y1:
        return cross_section(boxes, True, y0, xlo, xhi)
    if x0 == x1:
        return cross_section(boxes, False, x0, ylo, yhi)

    # Where a cell's supply pin overlaps the followpin, the solver joins their
    # nodes diagonally. Such a join takes the narrowest side of any shape
    # that it touches, which can only overstate its density.
    for x, y in ((x0, y0), (x1, y1)):
        if not any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in boxes):
            return None, None
    width = min(min(box[2] - box[0], box[3] - box[1]) for box in boxes)
    ends = [box[4] for box in boxes if min(box[2] - box[0], box[3] - box[1]) == width
            and any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for x, y in ((x0, y0), (x1, y1)))]
    narrowest = [box[4] for box in boxes if min(box[2] - box[0], box[3] - box[1]) == width]
    return width, tuple(sorted(set(ends or narrowest)))


# CURRENTS
# A segment is one solver resistor on a routing layer and is judged by the
# narrowest metal under it. A via is one solver connection between two
# routing layers and is judged on the cut layer between them.
Worst = collections.namedtuple("Worst", "share current size x y owner")
ir_dir = Path(arguments.signoff_dir) / "ir"
for net_name in arguments.nets:
    path = ir_dir / f"{net_name}.current.csv"
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"{path} is missing or empty")
        continue
    net = block.findNet(net_name)
    if net is None:
        fail(f"no net {net_name} in {database_path}")
        continue
    if net.getWire() is not None:
        fail(f"{net_name} has routed signal wires, which this check does not read")
        continue
    index, shape_counts, pin_instances = net_shapes(net)

    print(f"{net_name}: shapes counted from {database_path}")
    print(f"  special wires (rings, straps, followpins): {counted(shape_counts, 'special wire')}")
    print(f"  via arrays by bottom layer, their metal counted on both layers: {counted(shape_counts, 'via array')}")
    print(f"  cell supply pins of {pin_instances} instances: {counted(shape_counts, 'cell pin')}")
    print(f"  port pins: {counted(shape_counts, 'port pin')}")

    worst = {}
    worst_pin = None
    diagonal = collections.Counter()
    diagonal_worst = 0.0
    over = collections.Counter()
    rows = collections.Counter()
    pin_rows = collections.Counter()
    places_over = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, [])
        if sorted(header) != sorted(COLUMNS):
            fail(f"{path}: header {header} differs from the expected {COLUMNS}")
            continue
        column = {name: header.index(name) for name in COLUMNS}
        for line_number, row in enumerate(reader, start=2):
            try:
                if len(row) != len(COLUMNS):
                    raise ValueError(f"{len(row)} fields")
                layer0 = row[column["Node0 Layer"]]
                layer1 = row[column["Node1 Layer"]]
                x0, y0, x1, y1 = (round(float(row[column[name]]) * dbu * SCALE) for name in
                                  ("Node0 X location", "Node0 Y location", "Node1 X location", "Node1 Y location"))
                current_ma = abs(float(row[column["Current"]])) * 1000.0
            except ValueError as error:
                fail(f"{path}:{line_number}: cannot read {','.join(row)} ({error})")
                continue

            owner = None
            if layer0 == layer1:
                layer = layer0
                if layer not in index:
                    fail(f"{path}:{line_number}: {net_name} has no shape on {layer}")
                    continue
                width, owner = segment_width(index[layer], x0, y0, x1, y1)
                if not width:
                    fail(f"{path}:{line_number}: segment ({x0 / SCALE / dbu}, {y0 / SCALE / dbu}) to "
                         f"({x1 / SCALE / dbu}, {y1 / SCALE / dbu}) on {layer} is not covered by {net_name}")
                    continue
                size = width / SCALE / dbu
                density = current_ma / size
            else:
                # The solver merges the cuts of a via array into a few
                # connections between its nodes and does not say how many
                # cuts each holds. Each connection is taken as one cut,
                # which bounds the current per cut from above.
                layer = cut_between(layer0, layer1)
                if layer is None:
                    fail(f"{path}:{line_number}: no single cut layer between {layer0} and {layer1}")
                    continue
                size = 1
                density = current_ma
            if layer in unparsed_limit:
                fail(f"{path}:{line_number}: cannot read the limit of {layer} in {lef_path}: {unparsed_limit[layer]}")
                continue
            if layer not in limit:
                fail(f"{path}:{line_number}: {layer} has no DCCURRENTDENSITY in {lef_path}")
                continue

            share = density / limit[layer]
            x, y = (x0 + x1) / 2 / SCALE / dbu, (y0 + y1) / 2 / SCALE / dbu
            entry = Worst(share, current_ma, size, x, y, owner)
            rows[layer] += 1
            if layer not in worst or share > worst[layer].share:
                worst[layer] = entry
            if owner is not None and is_cell_pin(owner):
                pin_rows[layer] += 1
                if worst_pin is None or share > worst_pin[1].share:
                    worst_pin = (layer, entry)
            if layer0 == layer1 and x0 != x1 and y0 != y1:
                diagonal[layer] += 1
                diagonal_worst = max(diagonal_worst, share)
            if share >= LIMIT_SHARE:
                over[layer] += 1
                places_over.append((share, layer, x, y, owner))

    if not rows:
        fail(f"{path} holds no segment or via")
        continue

    # REPORT
    print(f"{net_name}: {sum(rows.values())} segments and vias in {path}, "
          f"{sum(over.values())} at or over {LIMIT_SHARE:.0%} of the DC limit")
    print("  layer       limit          worst   current (mA)  width        place (um)              on")
    for layer in sorted(worst, key=layer_order.index):
        entry = worst[layer]
        if layer_type[layer] == "CUT":
            unit, size, on = "mA/cut", "1 cut", "via array"
        else:
            unit, size, on = "mA/um", f"{entry.size:.3f} um", describe(entry.owner)
        place = f"({entry.x:.3f}, {entry.y:.3f})"
        print(f"  {layer:<10}  {limit[layer]:>5g} {unit:<6}  {entry.share:6.1%}  {entry.current:12.4f}  "
              f"{size:<11}  {place:<22}  {on}")
    if worst_pin:
        layer, entry = worst_pin
        print(f"  {sum(pin_rows.values())} segments are judged on cell pin shapes ("
              + ", ".join(f"{name} {count}" for name, count in sorted(pin_rows.items()))
              + f"), worst {entry.share:.1%} on {layer} at ({entry.x:.3f}, {entry.y:.3f}) um, "
              f"{entry.current:.4f} mA in {entry.size:.3f} um of {describe(entry.owner)}")
    if diagonal:
        print(f"  {sum(diagonal.values())} diagonal joins of overlapping shapes ("
              + ", ".join(f"{layer} {count}" for layer, count in sorted(diagonal.items()))
              + f") take the narrowest side of the shapes that they touch, worst {diagonal_worst:.1%}")
    for share, layer, x, y, owner in sorted(places_over, key=lambda place: place[:4], reverse=True)[:arguments.worst]:
        on = "" if owner is None else f", on {describe(owner)}"
        fail(f"{net_name} {layer} at ({x:.3f}, {y:.3f}) um: {share:.1%} of the DC limit{on}")

if failures:
    print(f"current density: FAIL, {len(failures)} failures above")
    sys.exit(1)
print(f"current density: PASS, every segment and via under {LIMIT_SHARE:.0%} of the DC limit")
