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
import eco_spares  # noqa: E402

build_dir = Path(os.environ["BUILD"]).resolve()
base_db = Path(os.environ["BASE_DB"]).resolve()
report_dir = build_dir / "reports"
report_dir.mkdir(parents=True, exist_ok=True)
change_db = build_dir / "6_6_eco_change.odb"
grt_db = build_dir / "6_7_eco_grt.odb"
out_db = build_dir / "6_8_eco_route.odb"
summary_file = report_dir / "eco_1p1.json"
summary = {"base_db": str(base_db)}

tech = Tech()
design = Design(tech)
design.readDb(str(base_db))
block = design.getBlock()


def tcl(command):
    return design.evalTclString(command)


tcl(f"source {flow_dir}/settings.tcl")
tcl("source $flow_dir/load_kit.tcl")
tcl("source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl")
tcl("set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]")
tcl("foreach {layer adjustment} $route_adjustment { set_global_routing_layer_adjustment $layer $adjustment }")
tcl("set_dont_use $dont_use_cells")

# START STATE
# Pins of every net and the place of every cell, so that the nets that the
# change touches can be found afterwards.


def net_pins(net):
    return sorted(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in net.getITerms())


def signal_nets():
    return [net for net in block.getNets() if net.getSigType() in ("SIGNAL", "CLOCK")]


def place_of(inst):
    return (tuple(inst.getLocation()), inst.getMaster().getName(), inst.getOrient())


old_pins = {net.getName(): net_pins(net) for net in signal_nets()}
old_place = {inst.getName(): place_of(inst) for inst in block.getInsts()}
summary["cells_before"] = len(old_place)

tcl("global_route -start_incremental")

# FUNCTIONAL CHANGE
# In the start netlist one NOR2 forms "core ready and start" for both the
# request and the refusal flag of the TAP's BIST request. Release 1.1 adds
# "and not running" to that term: the request is not raised and the refusal
# flag is set while the synchronized running flag is high. A NOR3 with the
# running flag on its third input takes the NOR2's place.
prefix = "u_core.u_tap.u_request."
request = block.findInst(prefix + "bist_req$_DFFE_PN0P_")
refusal = block.findInst(prefix + "refused$_DFFE_PN0P_")
running = block.findNet(prefix + "running")
if not (request and refusal and running):
    sys.exit("eco: the BIST request registers or the running flag are missing from the start database")


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


def pin_net(inst, name):
    iterm = inst.findITerm(name)
    return iterm.getNet() if iterm else None


refusal_gate = driver(pin_net(refusal, "D"))
if refusal_gate is None or refusal_gate.getMaster().getName() != "sg13g2_a22oi_1":
    sys.exit("eco: the refusal flag's D is not driven by the expected a22oi_1")
start_term = pin_net(refusal_gate, "B2")
old_gate = driver(start_term)
if old_gate is None or old_gate.getMaster().getName() != "sg13g2_nor2_1":
    sys.exit("eco: the start term is not driven by a nor2_1")
request_gates = {driver(pin_net(request, "D"))}
request_gates |= {driver(pin_net(gate, pin)) for gate in list(request_gates) for pin in ("A", "B")}
if not any(iterm.getInst() in request_gates for iterm in start_term.getITerms()):
    sys.exit("eco: the start term does not feed the request register's D cone")

inputs = {pin: pin_net(old_gate, pin) for pin in ("A", "B")}
old_name, old_origin = old_gate.getName(), old_gate.getLocation()
summary["removed"] = [old_name]

new_master = design.getDb().findMaster("sg13g2_nor3_1")
new_name = prefix + "start_accept_eco_1p1"
odb.dbInst_destroy(old_gate)
new_gate = odb.dbInst_create(block, new_master, new_name)
new_gate.findITerm("A").connect(inputs["A"])
new_gate.findITerm("B").connect(inputs["B"])
new_gate.findITerm("C").connect(running)
new_gate.findITerm("Y").connect(start_term)

# PLACEMENT OF THE NEW GATE
# The nearest free stretch of sites to the removed gate, in rows that the
# placement can use. No other cell moves.
site_rows = [row for row in block.getRows()]
row_ys = sorted({row.getOrigin()[1] for row in site_rows})
row_height = site_rows[0].getSite().getHeight()
occupied = {}
for inst in block.getInsts():
    if inst == new_gate or not inst.isPlaced():
        continue
    box = inst.getBBox()
    for index in range(bisect.bisect_right(row_ys, box.yMin() - row_height), len(row_ys)):
        if row_ys[index] >= box.yMax():
            break
        if row_ys[index] + row_height > box.yMin():
            occupied.setdefault(row_ys[index], []).append((box.xMin(), box.xMax()))


def free_origin(width, x_target, y_target):
    best = None
    for row in site_rows:
        x_row, y_row = row.getOrigin()
        if abs(y_row - y_target) > 20 * row.getSite().getHeight():
            continue
        step = row.getSpacing()
        row_end = x_row + row.getSiteCount() * step
        merged = []
        for left, right in sorted(occupied.get(y_row, [])):
            if merged and left <= merged[-1][1]:
                merged[-1][1] = max(merged[-1][1], right)
            else:
                merged.append([left, right])
        edges = [x_row]
        for left, right in merged:
            edges += [left, right]
        edges.append(row_end)
        for gap_left, gap_right in zip(edges[0::2], edges[1::2]):
            first = x_row + -(-(gap_left - x_row) // step) * step
            last = x_row + ((gap_right - width - x_row) // step) * step
            if last < first:
                continue
            x = min(max(x_row + round((x_target - x_row) / step) * step, first), last)
            cost = abs(x - x_target) + abs(y_row - y_target)
            if best is None or cost < best[0]:
                best = (cost, x, y_row, row.getOrient())
    return best


width = new_master.getWidth()
found = free_origin(width, old_origin[0], old_origin[1])
if found is None:
    sys.exit("eco: no free site near the removed gate")
_, x, y, orient = found
new_gate.setOrient(orient)
new_gate.setLocation(x, y)
new_gate.setPlacementStatus("PLACED")
occupied.setdefault(y, []).append((x, x + width))
summary["added_change"] = [new_name]
summary["change_place_um"] = [x / 1000, y / 1000]
print(f"eco: {old_name} (nor2_1) removed, {new_name} (nor3_1) placed at ({x / 1000:.2f}, {y / 1000:.2f})")

# SPARE GROUPS
spare_summary = eco_spares.insert_spares(design)
summary["spares"] = spare_summary

tcl("global_connect")
tcl(f"check_placement -verbose -report_file_name {report_dir}/check_placement_eco_1p1.rpt")
design.writeDb(str(change_db))

# CHANGED NETS
# A net loses its wires when its pins or the place of one of its cells
# changed, and the incremental global router routes it again.
moved = [name for name, place in old_place.items()
         if block.findInst(name) is not None and place_of(block.findInst(name)) != place]
if moved:
    sys.exit(f"eco: {len(moved)} start cells moved, the first {moved[0]}")
rerouted = []
for net in signal_nets():
    name = net.getName()
    touched = old_pins.get(name) != net_pins(net)
    if not touched:
        touched = any(iterm.getInst().getName() not in old_place for iterm in net.getITerms())
    if touched:
        wire = net.getWire()
        if wire is not None:
            odb.dbWire_destroy(wire)
        rerouted.append(name)
summary["nets_to_route"] = len(rerouted)
summary["nets_to_route_names"] = sorted(name for name in rerouted if not name.startswith("spare_"))
print(f"eco: nets to route: {len(rerouted)}")

start = time.time()
tcl(f"global_route -end_incremental -congestion_report_file {report_dir}/congestion_eco_1p1.rpt")
design.writeDb(str(grt_db))
summary["global_route_s"] = round(time.time() - start)

# DETAILED ROUTE
start = time.time()
tcl(f"detailed_route -output_drc {report_dir}/eco_1p1_route_drc.rpt -verbose 1")
summary["detailed_route_s"] = round(time.time() - start)

# ANTENNAS
# Only what the checks need is repaired: a round of diodes where the rerouted
# nets break an antenna ratio, then the change is routed again.
tcl("set diode_cell sg13g2_antennanp")
tcl("unset_dont_use $diode_cell")
antenna_rounds = 0
for round_index in range(1, 4):
    violations = int(tcl(f"check_antennas -report_file {report_dir}/eco_1p1_antenna_{round_index}.rpt"))
    if violations == 0:
        break
    antenna_rounds += 1
    tcl("repair_antennas $diode_cell -iterations 1 -ratio_margin 10")
    tcl(f"detailed_route -output_drc {report_dir}/eco_1p1_route_drc_{round_index}.rpt -verbose 1")
violations = int(tcl(f"check_antennas -report_file {report_dir}/eco_1p1_antenna.rpt"))
summary["antenna_rounds"] = antenna_rounds
if violations:
    sys.exit(f"eco: {violations} antenna violations remain")

drc_report = report_dir / "eco_1p1_route_drc.rpt"
summary["route_drc_lines"] = sum(1 for line in drc_report.read_text().splitlines() if "violation type" in line.lower()) \
    if drc_report.exists() else None

tcl("global_connect")
design.writeDb(str(out_db))
summary["cells_after"] = sum(1 for _ in block.getInsts())
summary_file.write_text(json.dumps(summary, indent=2) + "\n")
print(f"eco: {out_db} written")
