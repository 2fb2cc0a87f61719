import collections
import itertools
import json
import os
import re
import sys
from pathlib import Path

import numpy as np
import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
flow_dir = Path(__file__).resolve().parent
design.evalTclString(f"source {flow_dir}/settings.tcl")


def setting(name):
    return design.evalTclString(f"set {name}")


build_dir = Path(setting("build_dir"))
report_dir = Path(setting("report_dir"))
report_dir.mkdir(parents=True, exist_ok=True)
in_db = os.environ.get("IN_DB", str(build_dir / "5_1_gplace.odb"))
out_db = os.environ.get("OUT_DB", str(build_dir / "5_1_stitch.odb"))
design.readDb(in_db)
block = design.getBlock()
db = block.getDb()
dbu = block.getDbUnitsPerMicron()

# SETTINGS
chain_count = 8
lockup_master = db.findMaster("sg13g2_dllrq_1")
tie_master = db.findMaster("sg13g2_tiehi")
gate_master = db.findMaster("sg13g2_and2_1")
scan_masters = set(setting("scan_twins").split()[1::2])
first_stage = re.compile(r"(^|[./\\])stage1\b")
clock_ports = [clock["port"] for clock in json.loads((flow_dir.parent / "design.json").read_text())["clocks"]]


def fail(message):
    sys.exit(f"scan_stitch: {message}")


if block.findInst("scan_out_gate_0") is not None:
    fail(f"{in_db} is stitched already")


def pad(name):
    found = [inst for inst in block.getInsts()
             if inst.getName().endswith(name) and inst.getMaster().getName().startswith("sg13g2_IOPad")]
    if len(found) != 1:
        fail(f"{len(found)} pads named {name}")
    return found[0]


def pin_xy(iterm):
    _, x, y = iterm.getAvgXY()
    return np.array([x, y], dtype=float)


def center(inst):
    box = inst.getBBox()
    return np.array([(box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2])


# CLOCK DOMAINS
# A flop's domain is the clock pad that its clock pin traces back to through
# buffers, inverters, the TAP's clock wrapper and the clock gates. Other pads
# on the way (test_mode at the TAP's XNOR) are not clocks and are skipped.
root_of_net = {}


def clock_roots(net):
    if net is None:
        return set()
    name = net.getName()
    if name in root_of_net:
        return root_of_net[name]
    root_of_net[name] = set()
    roots = {bterm.getName() for bterm in net.getBTerms() if bterm.getName() in clock_ports}
    for term in net.getITerms():
        if not term.isOutputSignal():
            continue
        driver = term.getInst()
        if driver.getMaster().getName().startswith("sg13g2_IOPad"):
            roots |= clock_roots(driver.findITerm("pad").getNet())
            continue
        inputs = [pin for pin in driver.getITerms() if pin.isInputSignal()]
        gate_clock = driver.findITerm("CLK")
        if gate_clock is not None:
            inputs = [gate_clock]
        for pin in inputs:
            roots |= clock_roots(pin.getNet())
    root_of_net[name] = roots
    return roots


flops = []
for inst in block.getInsts():
    if inst.getMaster().getName() not in scan_masters:
        continue
    if inst.findITerm("SCE").getNet() is None:
        fail(f"{inst.getName()} has no scan enable")
    roots = clock_roots(inst.findITerm("CLK").getNet())
    if len(roots) != 1:
        fail(f"{inst.getName()} has clock roots {sorted(roots)}")
    flops.append({"inst": inst, "xy": center(inst), "domain": next(iter(roots))})
if len(flops) < chain_count:
    fail(f"only {len(flops)} scan flops")
domain_sizes = collections.Counter(flop["domain"] for flop in flops)

# REGIONS
# Every chain starts and ends at the south pads, so the regions are eight
# vertical strips of equal count: a chain climbs its strip and comes back
# down instead of running long wires to a block far from its pads. A domain
# smaller than a chain is kept in one strip by giving all its flops the
# domain's centroid as sort key, so that it adds lockup latches to one chain
# only.
chain_length = len(flops) // chain_count
pinned = {domain for domain, size in domain_sizes.items()
          if size < chain_length and size != max(domain_sizes.values())}
centroid = {domain: np.mean([flop["xy"] for flop in flops if flop["domain"] == domain], axis=0)
            for domain in pinned}
members = sorted(flops, key=lambda flop: (centroid.get(flop["domain"], flop["xy"])[0], flop["domain"], flop["xy"][0]))
count = len(members)
for part in range(1, chain_count):
    cut = count * part // chain_count

    # A pinned domain that straddles a cut moves wholly to the side that
    # holds most of it, trading places with the flops nearest the cut.
    if members[cut - 1]["domain"] == members[cut]["domain"] in pinned:
        domain = members[cut]["domain"]
        span = [index for index, member in enumerate(members) if member["domain"] == domain]
        first, last = span[0], span[-1] + 1
        group = members[first:last]
        if cut - first >= last - cut:
            start = first - (last - cut)
            members = members[:start] + group + members[start:first] + members[last:]
        else:
            end = last + (cut - first)
            members = members[:first] + members[last:end] + group + members[end:]
regions = [members[count * part // chain_count:count * (part + 1) // chain_count] for part in range(chain_count)]

# PADS
test_mode_net = pad("u_pad_test_mode").findITerm("p2c").getNet()
if test_mode_net is None:
    fail("test_mode pad drives no net")
scan_in = [pad(f"u_pad_scan_in_{index}").findITerm("p2c") for index in range(chain_count)]
scan_out = [pad(f"u_pad_scan_out_{index}").findITerm("c2p") for index in range(chain_count)]


# Each region goes to the pad pair that adds the least wire between pads and
# the region's nearest flops. Eight regions give 40,320 assignments, few
# enough to try all.
reach = np.zeros((chain_count, chain_count))
for row, region in enumerate(regions):
    points = np.array([flop["xy"] for flop in region])
    for index in range(chain_count):
        reach[row, index] = (np.abs(points - pin_xy(scan_in[index])).sum(axis=1).min()
                             + np.abs(points - pin_xy(scan_out[index])).sum(axis=1).min())
assignment = min(itertools.permutations(range(chain_count)),
                 key=lambda order: sum(reach[row, index] for row, index in enumerate(order)))
chain_regions = [None] * chain_count
for row, index in enumerate(assignment):
    chain_regions[index] = regions[row]


# ORDER
# A scan connection is costed as the wire that it adds to the previous
# flop's output net (the distance from the next flop's SCD pin to the
# nearest edge of that net's rectilinear spanning tree, each edge taken as
# its bounding box) plus half the straight distance from Q to SCD. The
# routed scan branch can come out anywhere between the two, because the
# router need not hang it off the nearest point of the tapped net.
straight_weight = 0.5


def spanning_edges(points):
    inside = np.zeros(len(points), dtype=bool)
    inside[0] = True
    reach = np.abs(points - points[0]).sum(axis=1)
    parent = np.zeros(len(points), dtype=int)
    edges = []
    for _ in range(len(points) - 1):
        step = int(np.argmin(np.where(inside, np.inf, reach)))
        edges.append((points[parent[step]], points[step]))
        inside[step] = True
        closer = np.abs(points - points[step]).sum(axis=1) < reach
        reach = np.where(closer, np.abs(points - points[step]).sum(axis=1), reach)
        parent = np.where(closer, step, parent)
    return np.array(edges).reshape(-1, 2, 2)


def net_edges(flop):
    net = flop["inst"].findITerm("Q").getNet()
    points = [pin_xy(flop["inst"].findITerm("Q"))]
    if net is not None:
        points += [pin_xy(term) for term in net.getITerms()
                   if not term.isOutputSignal() and term.getMTerm().getName() != "SCD"
                   and term.getSigType() not in ("POWER", "GROUND")]
    points = np.array(points)
    if len(points) == 1:
        return np.array([[points[0], points[0]]])
    return spanning_edges(points)


def pin_points(members, pin):
    return np.array([pin_xy(flop["inst"].findITerm(pin)) for flop in members])


def cost_matrix(members):
    targets = pin_points(members, "SCD")
    costs = np.empty((len(members), len(members)))
    for row, flop in enumerate(members):
        edges = net_edges(flop)
        low = edges.min(axis=1)
        high = edges.max(axis=1)
        outside = (np.maximum(low[:, None, :] - targets[None, :, :], 0)
                   + np.maximum(targets[None, :, :] - high[:, None, :], 0))
        costs[row] = outside.sum(axis=2).min(axis=0)
    costs += straight_weight * np.abs(pin_points(members, "Q")[:, None, :] - targets[None, :, :]).sum(axis=2)
    np.fill_diagonal(costs, 0.0)
    return costs


# LOCAL SEARCH
# Each chain is built nearest-neighbour first. Then 2-opt (the reversed
# stretch costed in its new direction, since costs are asymmetric) and moves
# of runs of up to three flops, either way round, take turns until a round
# gains nothing. Gains are compared against a whole database unit to avoid
# cycling on rounding errors.
least_gain = 1.0


def path_cost(costs, path):
    return float(costs[path[:-1], path[1:]].sum())


def two_opt(costs, path):
    count = len(path)
    improved = True
    while improved and count > 3:
        improved = False
        for i in range(count - 3):
            order = np.array(path)
            forward = np.concatenate(([0.0], np.cumsum(costs[order[:-1], order[1:]])))
            backward = np.concatenate(([0.0], np.cumsum(costs[order[1:], order[:-1]])))
            a, b = order[i], order[i + 1]
            c = order[i + 1:count - 1]
            d = order[i + 2:count]
            inside = np.arange(i + 1, count - 1)
            gain = (costs[a, c] + costs[b, d] - costs[a, b] - costs[c, d]
                    + (backward[inside] - backward[i + 1]) - (forward[inside] - forward[i + 1]))
            j = int(np.argmin(gain))
            if gain[j] < -least_gain:
                path[i + 1:i + j + 2] = path[i + 1:i + j + 2][::-1]
                improved = True
    return path


def move_runs(costs, path):
    improved = True
    while improved:
        improved = False
        for length in (1, 2, 3):
            i = 1
            while i + length < len(path):
                order = np.array(path)
                before, first, last, after = order[i - 1], order[i], order[i + length - 1], order[i + length]
                inner = costs[order[i:i + length - 1], order[i + 1:i + length]].sum()
                flipped = costs[order[i + 1:i + length], order[i:i + length - 1]].sum()
                removal = costs[before, after] - costs[before, first] - costs[last, after]
                rest = path[:i] + path[i + length:]
                left = np.array(rest[:-1])
                right = np.array(rest[1:])
                straight = costs[left, first] + costs[last, right] - costs[left, right]
                turned = costs[left, last] + costs[first, right] - costs[left, right] + flipped - inner
                k = int(np.argmin(straight))
                m = int(np.argmin(turned))
                if length > 1 and turned[m] < straight[k] and removal + turned[m] < -least_gain:
                    path = rest[:m + 1] + path[i:i + length][::-1] + rest[m + 1:]
                    improved = True
                elif removal + straight[k] < -least_gain and k != i - 1:
                    path = rest[:k + 1] + path[i:i + length] + rest[k + 1:]
                    improved = True
                i += 1
    return path


def order_path(costs, start, end):
    if len(costs) == 1:
        return [start]
    left = np.ones(len(costs), dtype=bool)
    left[[start, end]] = False
    path = [start]
    while left.any():
        candidates = np.flatnonzero(left)
        step = candidates[np.argmin(costs[path[-1], candidates])]
        path.append(int(step))
        left[step] = False
    path.append(end)
    cost = path_cost(costs, path)
    while True:
        path = move_runs(costs, two_opt(costs, path))
        previous, cost = cost, path_cost(costs, path)
        if cost > previous - least_gain:
            return path


def nearest(points, target, allowed):
    costs = np.abs(points - target).sum(axis=1)
    costs[~allowed] = np.inf
    return int(np.argmin(costs))


# A change of clock along the chain costs a lockup latch, counted here as
# this much wire, so that the order adds a latch only where that saves more.
# No change may follow a synchronizer's first stage, whose output would then
# reach a latch outside the scan mux, and no chain may end on one.
# Flops on different clock-gate outputs can never share a leaf buffer, and
# a hop between leaves may later need a hold buffer, so a change of clock
# net costs a little wire as well.
clock_change = 1000.0 * dbu
net_change = 20.0 * dbu
forbidden = 1e10


def plan_chain(region, source, sink):
    points = np.array([flop["xy"] for flop in region])
    domains = np.array([flop["domain"] for flop in region])
    clock_nets = np.array([flop["inst"].findITerm("CLK").getNet().getName() for flop in region])
    first = np.array([bool(first_stage.search(flop["inst"].getName())) for flop in region])
    change = domains[:, None] != domains[None, :]
    costs = (cost_matrix(region) + clock_change * change
             + net_change * (clock_nets[:, None] != clock_nets[None, :]))
    costs[first[:, None] & change] = forbidden
    start = nearest(points, source, np.ones(len(region), dtype=bool))
    allowed = ~first
    if len(region) > 1:
        allowed[start] = False
    if not allowed.any():
        fail("every flop of a region is a synchronizer's first stage")
    end = nearest(points, sink, allowed)
    return [region[index] for index in order_path(costs, start, end)]


chains = []
for index in range(chain_count):
    chains.append(plan_chain(chain_regions[index], pin_xy(scan_in[index]), pin_xy(scan_out[index])))
    for before, after in zip(chains[-1], chains[-1][1:]):
        if before["domain"] != after["domain"] and first_stage.search(before["inst"].getName()):
            fail(f"chain {index} changes clock after {before['inst'].getName()}")


# STITCH
def output_net(inst, pin):
    term = inst.findITerm(pin)
    if term.getNet() is None:
        term.connect(odb.dbNet_create(block, f"{inst.getName()}_{pin.lower()}"))
    return term.getNet()


def add_cell(master, name, xy):
    inst = odb.dbInst_create(block, master, name)
    inst.setLocation(int(xy[0]) - master.getWidth() // 2, int(xy[1]) - master.getHeight() // 2)
    inst.setPlacementStatus("PLACED")
    return inst


def drop_tie(net):
    # The RTL ties each scan output low until stitching. The tie goes once
    # nothing else reads it.
    readers = [term for term in net.getITerms() if not term.isOutputSignal()]
    if readers or net.getBTerms():
        return
    for term in list(net.getITerms()):
        if term.getInst().getMaster().getName().startswith("sg13g2_tie"):
            odb.dbInst_destroy(term.getInst())
    odb.dbNet_destroy(net)


core = block.getCoreArea()
lockups = []
for index, chain in enumerate(chains):
    chain_in = scan_in[index].getNet()
    if chain_in is None:
        chain_in = odb.dbNet_create(block, f"scan_in_{index}")
        scan_in[index].connect(chain_in)
    previous = chain_in
    previous_xy = pin_xy(scan_in[index])
    launch = None
    crossings = 0
    for flop in chain:
        if launch is not None and launch["domain"] != flop["domain"]:
            name = f"scan_lockup_{index}_{crossings}"
            crossings += 1
            latch = add_cell(lockup_master, name, launch["xy"])
            tie = add_cell(tie_master, f"{name}_tie", launch["xy"])
            latch.findITerm("D").connect(previous)
            latch.findITerm("GATE_N").connect(launch["inst"].findITerm("CLK").getNet())
            reset = odb.dbNet_create(block, f"{name}_reset_b")
            tie.findITerm("L_HI").connect(reset)
            latch.findITerm("RESET_B").connect(reset)
            previous = output_net(latch, "Q")
            lockups.append((index, name, launch["domain"], flop["domain"],
                            launch["inst"].getName(), flop["inst"].getName()))
        scan_data = flop["inst"].findITerm("SCD")
        scan_data.disconnect()
        scan_data.connect(previous)
        previous = output_net(flop["inst"], "Q")
        previous_xy = flop["xy"]
        launch = flop

    # scan_out reads 0 outside test mode, so the last flop reaches its pad
    # through an AND with test_mode, placed inside the core on the way.
    pad_pin = scan_out[index]
    old = pad_pin.getNet()
    pad_pin.disconnect()
    if old is not None:
        drop_tie(old)
    pad_net = odb.dbNet_create(block, f"scan_out_{index}")
    pad_pin.connect(pad_net)
    halfway = (previous_xy + pin_xy(pad_pin)) / 2
    halfway = np.clip(halfway, [core.xMin(), core.yMin()], [core.xMax(), core.yMax()])
    gate = add_cell(gate_master, f"scan_out_gate_{index}", halfway)
    gate.findITerm("A").connect(test_mode_net)
    gate.findITerm("B").connect(previous)
    gate.findITerm("X").connect(pad_net)

design.evalTclString("global_connect")

# REPORT
lengths = [len(chain) for chain in chains]
lines = [f"scan flops: {len(flops)} in {chain_count} chains",
         f"lengths: {min(lengths)} to {max(lengths)}",
         f"lockup latches: {len(lockups)}",
         "", "flops by clock pad:"]
lines += [f"  {domain:10s} {count:6d}" for domain, count in sorted(domain_sizes.items())]
lines += ["", "chain  length  clocks in order"]
for index, chain in enumerate(chains):
    runs = [(domain, len(list(group))) for domain, group in itertools.groupby(flop["domain"] for flop in chain)]
    lines.append(f"{index:5d}  {lengths[index]:6d}  " + " > ".join(f"{domain} {size}" for domain, size in runs))
if lockups:
    lines += ["", "lockup latches:"]
    lines += [f"  chain {index}: {name} {source} to {target} ({launch} to {capture})"
              for index, name, source, target, launch, capture in lockups]
text = "\n".join(lines) + "\n"
(report_dir / "scan_stitch.txt").write_text(text)
print(text)

design.writeDb(out_db)
