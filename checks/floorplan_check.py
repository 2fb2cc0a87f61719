import argparse
import collections
import re
import sys
from pathlib import Path

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
root = Path(__file__).resolve().parent.parent
design.evalTclString(f"source {root}/flow/settings.tcl")


def setting(name):
    return design.evalTclString(f"set {name}")


def words(name):
    return setting(name).split()


parser = argparse.ArgumentParser()
parser.add_argument("database", nargs="?", type=Path, default=Path(setting("build_dir")) / "5_2_dplace.odb")
parser.add_argument("--spares", action="store_true", help="every unit region must hold a spare group")
parser.add_argument("--used-spares", type=Path, help="list of spares that a metal revision has used")
arguments = parser.parse_args()
database = arguments.database
if not database.exists():
    print(f"FAIL: {database} is missing")
    sys.exit(1)
design.readDb(str(database))
block = design.getBlock()
db_tech = block.getTech()
dbu = block.getDbUnitsPerMicron()
failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL: {message}")


def um(value):
    return value / dbu


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box_of(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def row_box(row):
    x, y = row.getOrigin()
    return x, y, x + row.getSiteCount() * row.getSpacing(), y + row.getSite().getHeight()


def level(layer_name):
    return db_tech.findLayer(layer_name).getRoutingLevel()


# DIE AND CORE
die = box_of(block.getDieArea())
core = box_of(block.getCoreArea())
die_width, die_height = die[2] - die[0], die[3] - die[1]
print(f"die {um(die_width):.2f} x {um(die_height):.2f} um, "
      f"core {um(core[2] - core[0]):.2f} x {um(core[3] - core[1]):.2f} um")
if die_width != die_height:
    fail(f"die is not square: {um(die_width)} x {um(die_height)} um")
if abs(um(die_width) - float(setting("die_size"))) > 0.001:
    fail(f"die width {um(die_width)} um differs from the planned {setting('die_size')} um")

# UTILIZATION
keepout_size = round(float(setting("keepout_size")) * dbu)
keepout = (core[0], core[1], core[0] + keepout_size, core[1] + keepout_size)
cell_area = macro_area = 0
for inst in block.getInsts():
    master = inst.getMaster()
    area = master.getWidth() * master.getHeight()
    if master.isBlock():
        macro_area += area
    elif master.isCore() and not re.match(r"sg13g2_(fill|decap)_", master.getName()):
        cell_area += area
free_area = (core[2] - core[0]) * (core[3] - core[1]) - keepout_size ** 2
utilization = 100.0 * (cell_area + macro_area) / free_area
target = float(setting("utilization_target"))
print(f"utilization {utilization:.1f}% (cells {cell_area / dbu ** 2 / 1e6:.3f} mm2, "
      f"macros {macro_area / dbu ** 2 / 1e6:.3f} mm2, core less keep-out {free_area / dbu ** 2 / 1e6:.3f} mm2); "
      f"target {target:.0f}% on the routed database")
if utilization > target:
    fail(f"utilization {utilization:.1f}% is above the {target:.0f}% target before the tree and repair")

# KEEP-OUT
# Cells are judged by their centre, since before legalization a cell may
# straddle the edge. A legal cell sits on a row, and no row may reach in.
for inst in block.getInsts():
    box = box_of(inst.getBBox())
    centre = ((box[0] + box[2]) // 2, (box[1] + box[3]) // 2)
    if inst.getMaster().isBlock() or inst.getMaster().isPad():
        continue
    if overlaps(box, keepout):
        fail(f"instance {inst.getName()} reaches into the keep-out")
for row in block.getRows():
    if overlaps(row_box(row), keepout):
        fail(f"row {row.getName()} reaches into the keep-out")
def covers(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


if not any(covers(box_of(blockage.getBBox()), keepout) and not blockage.isSoft()
           for blockage in block.getBlockages()):
    fail("the keep-out has no placement blockage")
blocked = {obstruction.getBBox().getTechLayer().getName() for obstruction in block.getObstructions()
           if box_of(obstruction.getBBox()) == keepout}
for name in words("keepout_layers"):
    if name not in blocked:
        fail(f"the keep-out has no routing blockage on {name}")

# Every wire below TopMetal1, supply or signal, must stay out of the keep-out.
lowest_supply = level(words("supply_layers")[0])
for net in block.getNets():
    for swire in net.getSWires():
        for shape in swire.getWires():
            if shape.isVia():
                via = shape.getTechVia() or shape.getBlockVia()
                layers = [via.getBottomLayer(), via.getTopLayer()]
            else:
                layers = [shape.getTechLayer()]
            low = [layer for layer in layers if 0 < layer.getRoutingLevel() < lowest_supply]
            if low and overlaps(box_of(shape), keepout):
                fail(f"supply wire of {net.getName()} on {low[0].getName()} in the keep-out "
                     f"at ({um(shape.xMin()):.2f}, {um(shape.yMin()):.2f})")
                break
    wire = net.getWire()
    if wire is None or net.isSpecial():
        continue
    # Each segment runs between consecutive points of one path; its box is
    # widened by a track so that a wire along the edge counts too.
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    previous = None
    crossing = False
    while not crossing:
        opcode = decoder.next()
        if opcode == decoder.END_DECODE:
            break
        if opcode in (decoder.PATH, decoder.JUNCTION, decoder.SHORT, decoder.VWIRE):
            previous = None
        elif opcode in (decoder.POINT, decoder.POINT_EXT):
            x, y = decoder.getPoint()[:2]
            if previous is not None:
                half = 240
                segment = (min(x, previous[0]) - half, min(y, previous[1]) - half,
                           max(x, previous[0]) + half, max(y, previous[1]) + half)
                crossing = overlaps(segment, keepout)
            previous = (x, y)
    if crossing:
        fail(f"signal net {net.getName()} is routed across the keep-out")

# PADS
pads = {}
for inst in block.getInsts():
    if inst.getMaster().getName().startswith("sg13g2_IOPad"):
        match = re.search(r"u_pad_([A-Za-z0-9_]+)$", inst.getName())
        pads[match.group(1) if match else inst.getName()] = inst
planned = {}
for side in ("north", "east", "south", "west"):
    for name in words(f"pad_order({side})"):
        planned[name] = side
for name, inst in sorted(pads.items()):
    box = box_of(inst.getBBox())
    distance = {"west": box[0] - die[0], "east": die[2] - box[2], "south": box[1] - die[1], "north": die[3] - box[3]}
    side = min(distance, key=distance.get)
    if name not in planned:
        fail(f"pad {inst.getName()} has no planned side")
    elif side != planned[name]:
        fail(f"pad {inst.getName()} is on the {side} side, planned {planned[name]}")
    supply = re.match(r"(io)?v(dd|ss)_", name)
    if side == "west" and not supply and box[1] < keepout[3]:
        fail(f"west signal pad {inst.getName()} at y {um(box[1]):.1f} um is beside the keep-out corner")
for name in planned:
    if name not in pads:
        fail(f"planned pad u_pad_{name} is missing")
print(f"pads: {len(pads)} found, {len(planned)} planned")

# MACROS
plan = words("macro_plan")
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
grid = db_tech.getManufacturingGrid()
channel = round(float(setting("pin_channel")) * dbu)
pin_channels = []
for index in range(0, len(plan), 4):
    wrapper, column, row, orient = plan[index:index + 4]
    pattern = re.compile(rf"(^|[./\\]){wrapper}[./\\](.*[./\\])?u_macro$")
    found = [inst for inst in macros if pattern.search(inst.getName())]
    if len(found) != 1:
        fail(f"{len(found)} macros match {wrapper}/u_macro")
        continue
    inst = found[0]
    box = box_of(inst.getBBox())
    name = inst.getName()
    actual = inst.getOrient()
    if actual not in ("R0", "MX"):
        fail(f"macro {name} is placed {actual}, only R0 and MX are allowed")
    elif actual != orient:
        fail(f"macro {name} is placed {actual}, planned {orient}")
    if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
        fail(f"macro {name} is {inst.getPlacementStatus()}, not fixed")
    if box[0] % grid or box[1] % grid:
        fail(f"macro {name} at ({um(box[0])}, {um(box[1])}) is off the manufacturing grid")
    if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
        fail(f"macro {name} leaves the core")
    if overlaps(box, keepout):
        fail(f"macro {name} overlaps the keep-out")
    for other in macros:
        if other.getId() < inst.getId() and overlaps(box, box_of(other.getBBox())):
            fail(f"macros {name} and {other.getName()} overlap")
    if (column == "west") != (box[0] - core[0] < core[2] - box[2]):
        fail(f"macro {name} is not in the {column} column")

    # The pin edge is where the signal pins are, whatever the orientation
    # says. Their height in the master is turned with the instance.
    master = inst.getMaster()
    heights = [(shape.yMin() + shape.yMax()) / 2 for term in master.getMTerms() if term.getSigType() == "SIGNAL"
               for pin in term.getMPins() for shape in pin.getGeometry()]
    middle = sum(heights) / len(heights)
    if actual in ("MX", "R180"):
        middle = master.getHeight() - middle
    middle += box[1]
    if middle < (box[1] + box[3]) / 2:
        strip = (box[0], box[1] - channel, box[2], box[1])
    else:
        strip = (box[0], box[3], box[2], box[3] + channel)
    if strip[1] < core[1] or strip[3] > core[3]:
        fail(f"macro {name} faces its pins to the core edge")
    for other in macros:
        if other.getId() != inst.getId() and overlaps(strip, box_of(other.getBBox())):
            fail(f"macro {name} faces its pins to macro {other.getName()}")
    if overlaps(strip, keepout):
        fail(f"macro {name} faces its pins to the keep-out")
    pin_channels.append((name, strip))
    if not any(overlaps(strip, row_box(row)) for row in block.getRows()):
        fail(f"macro {name} faces no logic band")
print(f"macros: {len(macros)} found, {len(plan) // 4} planned")
if len(macros) != len(plan) // 4:
    fail(f"{len(macros)} macros in the design, {len(plan) // 4} planned")

# ROUTING LAYERS
top_signal = setting("top_signal_layer")
supply_layers = words("supply_layers")
signal_range = words("signal_layers")
if level(signal_range[1]) > level(top_signal) or top_signal != "Metal5":
    fail(f"signal routing reaches {signal_range[1]}, above Metal5")
if supply_layers != ["TopMetal1", "TopMetal2"]:
    fail(f"supply layers are {supply_layers}, not TopMetal1 and TopMetal2")
max_level = block.getMaxRoutingLayer()
if max_level > level(top_signal):
    fail(f"the database allows signal routing up to level {max_level}")
for net in block.getNets():
    wire = net.getWire()
    if wire is None or net.isSpecial():
        continue
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while decoder.next() != decoder.END_DECODE:
        layer = decoder.getLayer()
        if layer is not None and layer.getRoutingLevel() > level(top_signal):
            fail(f"signal net {net.getName()} uses {layer.getName()}")
            break

# Supply straps and rings stand on the top metals. Below them only the
# followpins on Metal1 and the SRAM stripes on Metal5 are allowed, besides vias.
sram_boxes = [box_of(inst.getBBox()) for inst in macros]
tm2_shapes = []
for net_name in ("VDD", "VSS"):
    net = block.findNet(net_name)
    if net is None:
        fail(f"supply net {net_name} is missing")
        continue
    wrong = collections.Counter()
    for swire in net.getSWires():
        for shape in swire.getWires():
            if shape.isVia():
                continue
            layer = shape.getTechLayer().getName()
            kind = shape.getWireShapeType()
            if layer in supply_layers:
                if layer == "TopMetal2":
                    tm2_shapes.append(box_of(shape))
                continue
            if layer == "Metal1" and kind == "FOLLOWPIN":
                continue
            if layer == "Metal5" and any(overlaps(box_of(shape), sram) for sram in sram_boxes):
                continue
            if kind == "DRCFILL":
                continue
            wrong[layer] += 1
    for layer, count in wrong.items():
        fail(f"{count} supply wires of {net_name} on {layer} outside the followpins and SRAM stripes")

# TopMetal2 lines wider than 5 um need 5 um to a neighbour that runs beside
# them for more than 50 um.
wide, run, gap = 5.0 * dbu, 50.0 * dbu, 5.0 * dbu
tm2_shapes.sort()
for i, a in enumerate(tm2_shapes):
    for b in tm2_shapes[i + 1:]:
        if b[0] > a[2] + gap:
            break
        width_a = min(a[2] - a[0], a[3] - a[1])
        width_b = min(b[2] - b[0], b[3] - b[1])
        if max(width_a, width_b) <= wide:
            continue
        x_run = min(a[2], b[2]) - max(a[0], b[0])
        y_run = min(a[3], b[3]) - max(a[1], b[1])
        if x_run > run and 0 < -y_run < gap or y_run > run and 0 < -x_run < gap:
            fail(f"TopMetal2 lines at ({um(a[0]):.1f}, {um(a[1]):.1f}) and ({um(b[0]):.1f}, {um(b[1]):.1f}) "
                 f"are {um(-min(x_run, y_run)):.2f} um apart")

# SCAN
twins = words("scan_twins")
plain, scan = twins[0::2], twins[1::2]
counts = collections.Counter(inst.getMaster().getName() for inst in block.getInsts())
plain_flops = {name: counts[name] for name in counts if re.match(r"sg13g2_df", name)}
scan_flops = [inst for inst in block.getInsts() if inst.getMaster().getName() in scan]
if plain_flops:
    fail(f"flops without scan: {plain_flops}")
if not scan_flops:
    fail("the design has no scan flop")
enable_pad = setting("scan_enable_pad")


def reaches_pad(net):
    """True if the net is driven by the scan-enable pad through buffers alone."""
    seen = set()
    while net is not None and net.getId() not in seen:
        seen.add(net.getId())
        drivers = [pin for pin in net.getITerms() if pin.isOutputSignal()]
        if len(drivers) != 1:
            return False
        inst = drivers[0].getInst()
        if inst.getName().endswith(enable_pad):
            return True
        if not re.match(r"sg13g2_buf_", inst.getMaster().getName()):
            return False
        net = inst.findITerm("A").getNet()
    return False


checked = {}
loose = 0
for inst in scan_flops:
    for pin_name in ("SCE", "SCD"):
        if inst.findITerm(pin_name).getNet() is None:
            fail(f"scan flop {inst.getName()} has {pin_name} unconnected")
    net = inst.findITerm("SCE").getNet()
    if net is not None:
        if net.getId() not in checked:
            checked[net.getId()] = reaches_pad(net)
        loose += not checked[net.getId()]
if loose:
    fail(f"{loose} scan flops take SCE from elsewhere than the {enable_pad} pad")
print(f"scan: {len(scan_flops)} scan flops")

# SPARES
# Groups are found by name, spare_<region>_g<number>_<kind>_<letter>. Only
# tie cells may drive a net, and no spare may stand where the floorplan
# keeps room for the buffers of the SRAM pins or in the keep-out margin.
regions = ["engine0", "engine1", "engine2", "engine3", "spine", "capture", "output", "tap"]
spare_name = re.compile(r"^spare_([a-z0-9]+)_g(\d+)_([a-z0-9]+)_([a-z])$")
sequential = re.compile(r"sg13g2_(s?df|dl[hl]|s?lgcp)")
margin = round(float(setting("keepout_margin")) * dbu)
cell_free = (keepout[0], keepout[1], keepout[2] + margin, keepout[3] + margin)
groups = {region: set() for region in regions}
used_spares = set()
if arguments.used_spares:
    if not arguments.used_spares.exists():
        fail(f"no list of used spares {arguments.used_spares}")
    else:
        used_spares = {line.strip() for line in arguments.used_spares.read_text().splitlines() if line.strip()}
        if not used_spares:
            fail(f"{arguments.used_spares} lists no spare")
found_used = set()
spare_cells = collections.Counter()
spare_area = collections.Counter()
for inst in block.getInsts():
    name = inst.getName()
    if not name.startswith("spare_"):
        continue
    master = inst.getMaster()
    match = spare_name.match(name)
    if not match or match.group(1) not in groups:
        fail(f"spare {name} does not name a known region, group and kind")
        continue
    region, number, kind = match.group(1), int(match.group(2)), match.group(3)
    groups[region].add(number)
    spare_cells[region] += 1
    spare_area[region] += master.getWidth() * master.getHeight()
    box = box_of(inst.getBBox())
    if sequential.match(master.getName()):
        fail(f"spare {name} is a flop or latch ({master.getName()})")
    if inst.getPlacementStatus() not in ("PLACED", "FIRM", "LOCKED"):
        fail(f"spare {name} is {inst.getPlacementStatus()}")
    if overlaps(box, cell_free):
        fail(f"spare {name} at ({um(box[0]):.2f}, {um(box[1]):.2f}) is in the keep-out or its margin")
    for macro, strip in pin_channels:
        if overlaps(box, strip):
            fail(f"spare {name} at ({um(box[0]):.2f}, {um(box[1]):.2f}) is in the pin channel of {macro}")
    tie = kind == "tie" and re.match(r"sg13g2_tie(lo|hi)$", master.getName())
    if kind == "tie" and not tie:
        fail(f"spare {name} is named a tie but is {master.getName()}")
    # A used spare keeps its name and must drive a net. Every other one is
    # judged as before.
    if name in used_spares:
        found_used.add(name)
        if tie or not any(pin.isOutputSignal() and pin.getNet() is not None for pin in inst.getITerms()):
            fail(f"spare {name} is listed as used but drives no net")
        continue
    for pin in inst.getITerms():
        if pin.isOutputSignal() and pin.getNet() is not None and not tie:
            fail(f"spare {name} drives net {pin.getNet().getName()} from {pin.getMTerm().getName()}")
        if pin.isInputSignal() and pin.getNet() is None:
            fail(f"spare {name} has input {pin.getMTerm().getName()} open")
for name in sorted(used_spares - found_used):
    fail(f"used spare {name} is not a spare of the database")
if used_spares:
    print(f"spares: {len(found_used)} used ({', '.join(sorted(found_used))})")
total_groups = sum(len(numbers) for numbers in groups.values())
if total_groups:
    print("spares: region    groups  cells  area (um2)")
    for region in regions:
        print(f"spares: {region:<9} {len(groups[region]):>6} {spare_cells[region]:>6} "
              f"{spare_area[region] / dbu ** 2:>11.1f}")
    area = sum(spare_area.values())
    print(f"spares: {total_groups} groups, {area / dbu ** 2:.1f} um2, "
          f"{100.0 * area / (cell_area - area):.2f}% of the standard-cell area without them")
else:
    print("spares: none")
if arguments.spares:
    for region in regions:
        if not groups[region]:
            fail(f"region {region} has no spare group")

print(f"floorplan check: {len(failures)} failures")
sys.exit(1 if failures else 0)
