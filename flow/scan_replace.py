import collections
import re
import sys
from pathlib import Path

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
design.readDb(str(build_dir / "2_floorplan.odb"))
block = design.getBlock()
db = block.getDb()

# The kit's scan_replace crashes on this database, so the swap is done here.
# Every flop becomes its scan twin with the same pins plus SCD and SCE.
twins = dict(zip(*[iter(setting("scan_twins").split())] * 2))


def pad_net(pad_name):
    pad = next((inst for inst in block.getInsts() if inst.getName().endswith(pad_name)), None)
    if pad is None:
        sys.exit(f"scan_replace: no pad {pad_name}")
    net = pad.findITerm("p2c").getNet()
    if net is None:
        sys.exit(f"scan_replace: {pad_name}/p2c drives no net")
    return net


scan_enable = pad_net(setting("scan_enable_pad"))

# SWAP
flops = [inst for inst in block.getInsts() if inst.getMaster().getName() in twins]
for inst in flops:
    name = inst.getName()
    master = db.findMaster(twins[inst.getMaster().getName()])
    twin = odb.dbInst_create(block, master, name + "_scan")
    for pin in inst.getITerms():
        net = pin.getNet()
        if net is not None and pin.getSigType() not in ("POWER", "GROUND"):
            twin.findITerm(pin.getMTerm().getName()).connect(net)
    odb.dbInst_destroy(inst)
    twin.rename(name)

    # Until the chains are stitched, SCD takes the flop's own output, so that
    # a shift holds every flop and no input floats.
    twin.findITerm("SCE").connect(scan_enable)
    output = twin.findITerm("Q")
    if output.getNet() is None:
        output.connect(odb.dbNet_create(block, name + "_q"))
    twin.findITerm("SCD").connect(output.getNet())

design.evalTclString("global_connect")

# CHECK
leftover = collections.Counter(inst.getMaster().getName() for inst in block.getInsts()
                               if re.match(r"sg13g2_(df|dl)", inst.getMaster().getName()))
scan_flops = [inst for inst in block.getInsts() if inst.getMaster().getName() in twins.values()]


# Clock domains are traced through the clock pins back to the clock pads.
def clock_sources(pin, seen):
    net = pin.getNet()
    if net is None:
        return {"unclocked"}
    drivers = [term for term in net.getITerms() if term.isOutputSignal()]
    if not drivers:
        return {port.getName() for port in net.getBTerms()} or {"undriven"}
    driver = drivers[0].getInst()
    name = driver.getName()
    if driver.getMaster().getName().startswith("sg13g2_IOPad"):
        return {re.sub(r"^.*u_pad_", "", name)}
    if name in seen:
        return seen[name]
    seen[name] = set()
    clock_inputs = [term for term in driver.getITerms() if term.isInputSignal()]
    gate_clock = driver.findITerm("CLK")
    if gate_clock is not None:
        clock_inputs = [gate_clock]
    sources = set()
    for term in clock_inputs:
        if term.getNet() is not None and not term.getNet().isSpecial():
            sources |= clock_sources(term, seen)
    seen[name] = {source for source in sources if source not in ("undriven", "unclocked")} or sources
    return seen[name]


# Pads other than the clocks (test_mode at the TAP clock's inverter) are
# left out of the name.
clock_pads = set(setting("clock_pads").split())
seen = {}
domains = collections.Counter()
for inst in scan_flops:
    sources = clock_sources(inst.findITerm("CLK"), seen)
    domains["+".join(sorted(sources & clock_pads or sources))] += 1

lines = [f"scan flops: {len(scan_flops)} ({len(flops)} replaced here)",
         f"scan enable: {scan_enable.getName()}",
         "", "flops by clock pad:"]
lines += [f"  {domain:24s} {count:6d}" for domain, count in sorted(domains.items())]
if leftover:
    lines += ["", "sequential cells left without a scan twin:"]
    lines += [f"  {master:24s} {count:6d}" for master, count in sorted(leftover.items())]
text = "\n".join(lines) + "\n"
(report_dir / "scan_replace.txt").write_text(text)
print(text)

design.writeDb(str(build_dir / "3_scan.odb"))
bad = {master: count for master, count in leftover.items() if master.startswith("sg13g2_df")}
if bad:
    sys.exit(f"scan_replace: flops without a scan twin: {bad}")
