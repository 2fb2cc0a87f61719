import argparse
import json
import os
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent))
import shown  # noqa: E402

ROOT = Path(__file__).resolve().parents[2]

parser = argparse.ArgumentParser()
parser.add_argument("work", type=Path)
parser.add_argument("--start", type=Path,
                    default=Path(os.environ.get("BUILD", ROOT / "build" / "navelwort")) / "5_2_dplace.odb")
parser.add_argument("--check", type=Path, default=ROOT / "checks" / "scan_chains.py")
parser.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", "4")))
arguments = parser.parse_args()
work = arguments.work
work.mkdir(parents=True, exist_ok=True)


def read(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    block = database.getChip().getBlock()
    insts = {inst.getName().replace("\\", ""): inst for inst in block.getInsts()}
    return database, block, insts


def run_check(path, *options):
    command = ["openroad", "-python", "-exit", "-no_splash", str(arguments.check), str(path), *options]
    result = subprocess.run(command, capture_output=True, text=True, timeout=1800)
    return result.returncode, result.stdout, result.stderr


def show(case, path, expected, code, output, errors, complete=False):
    lines = output.splitlines()
    start = next((index for index, line in enumerate(lines) if line.startswith("violations:")), 0)
    kept = lines if complete else lines[start:]
    shown.show("test_scan_chains", f"{case}, {path.name}", expected, code, "\n".join(kept + errors.splitlines()[-20:]))


def clock_net(inst):
    net = inst.findITerm("CLK").getNet()
    return net.getName() if net is not None else None


def scan_input(inst):
    return inst.findITerm("SCD")


def rejoin(term, net):
    term.disconnect()
    term.connect(net)


# GOOD DATABASE
good = work / "chains_good.odb"
shutil.copy(arguments.start, good)
summary_path = work / "chains_good.json"
summary_path.unlink(missing_ok=True)
code, output, errors = run_check(good, "--json", str(summary_path))
show("good copy", good, "pass", code, output, errors, complete=True)
if not summary_path.exists():
    sys.exit("test_scan_chains: FAIL, the check wrote no chains for the good copy")
summary = json.loads(summary_path.read_text())
misses = []
if code != 0 or "SCAN CHAINS PASS" not in output:
    misses.append(f"good copy: exit {code}, expected a pass")

chains = {chain["index"]: chain for chain in summary["chains"]}
if len(chains) != 8 or not all(chain["complete"] for chain in chains.values()):
    sys.exit("test_scan_chains: FAIL, the good copy has no eight complete chains to break")
latch_names = {lockup["name"] for chain in chains.values() for lockup in chain["lockups"]}
if not latch_names:
    sys.exit("test_scan_chains: FAIL, the good copy has no lockup latch to remove")
bad = {}

# CHAIN CUT
# The scan input of a flop well inside chain 3 is left open.
elements = chains[3]["elements"]
position = next(index for index in range(100, len(elements))
                if elements[index] not in latch_names and elements[index - 1] not in latch_names)
database, block, insts = read(good)
scan_input(insts[elements[position]]).disconnect()
bad["chain cut"] = (work / "chains_cut.odb", f"chain 3: broken after {elements[position - 1]},")
odb.write_db(database, str(bad["chain cut"][0]))

# LOCKUP LATCH REMOVED
# The chain is joined around the first latch, so it stays complete but
# changes clock without a latch.
index, lockup = next((index, chain["lockups"][0]) for index, chain in sorted(chains.items()) if chain["lockups"])
database, block, insts = read(good)
latch = insts[lockup["name"]]
joined = latch.findITerm("D").getNet()
reset = latch.findITerm("RESET_B").getNet()
output_net = latch.findITerm("Q").getNet()
rejoin(scan_input(insts[lockup["before"]]), joined)
odb.dbInst_destroy(latch)
for term in list(reset.getITerms()):
    if term.getInst().getMaster().getName().startswith("sg13g2_tie"):
        odb.dbInst_destroy(term.getInst())
if reset.getITermCount() == 0:
    odb.dbNet_destroy(reset)
if output_net.getITermCount() == 0:
    odb.dbNet_destroy(output_net)
bad["lockup latch removed"] = (work / "chains_no_lockup.odb",
                               f"chain {index}: {lockup['from']} to {lockup['to']} after {lockup['after']} "
                               "with 0 latches")
odb.write_db(database, str(bad["lockup latch removed"][0]))

# LOCKUP LATCH ON THE CAPTURING CLOCK
# Another latch keeps its place but opens on the clock of the flop after it.
index, lockup = [(index, lockup) for index, chain in sorted(chains.items()) for lockup in chain["lockups"]][-1]
database, block, insts = read(good)
gate = insts[lockup["name"]].findITerm("GATE_N")
rejoin(gate, insts[lockup["before"]].findITerm("CLK").getNet())
bad["lockup latch on the capturing clock"] = (
    work / "chains_lockup_clock.odb",
    f"chain {index}: lockup latch {lockup['name']} is not open on the low phase of {lockup['from']}")
odb.write_db(database, str(bad["lockup latch on the capturing clock"][0]))

# UNBALANCED CHAINS
# A run of flops moves from the shortest chain into the longest, all on one
# clock net so that no latch is needed. The fewest flops that take the
# spread over 1% make the bad copy, one flop fewer a copy that must pass.
lengths = {index: chain["length"] for index, chain in chains.items()}
donor = min(lengths, key=lambda index: (lengths[index], index))
taker = max(lengths, key=lambda index: (lengths[index], -index))


def spread(moved):
    after = dict(lengths)
    after[donor] -= moved
    after[taker] += moved
    return 100.0 * (max(after.values()) - min(after.values())) / max(after.values())


moved = next(count for count in range(1, 100) if spread(count) > 1.0)
database, block, insts = read(good)
donor_flops = chains[donor]["elements"]
taker_flops = chains[taker]["elements"]
clock_of = {name: None if name in latch_names else clock_net(insts[name]) for name in donor_flops + taker_flops}
slot = None
for start in range(1, len(donor_flops) - moved - 1):
    clocks = {clock_of[name] for name in donor_flops[start - 1:start + moved + 1]}
    if len(clocks) != 1 or None in clocks:
        continue
    for place in range(len(taker_flops) - 1):
        if {clock_of[name] for name in taker_flops[place:place + 2]} == clocks:
            slot = (start, place)
            break
    if slot:
        break
if slot is None:
    sys.exit(f"test_scan_chains: FAIL, no run of {moved + 2} flops on one clock net in chain {donor} "
             f"with a place for it in chain {taker}")


def move_flops(count, path):
    start, place = slot
    database, block, insts = read(good)
    first = insts[donor_flops[start]]
    after = insts[donor_flops[start + count]]
    taker_next = insts[taker_flops[place + 1]]
    donor_net = scan_input(first).getNet()
    run_net = scan_input(after).getNet()
    taker_net = scan_input(taker_next).getNet()
    rejoin(scan_input(after), donor_net)
    rejoin(scan_input(first), taker_net)
    rejoin(scan_input(taker_next), run_net)
    odb.write_db(database, str(path))


move_flops(moved, work / "chains_unbalanced.odb")
bad["unbalanced chains"] = (work / "chains_unbalanced.odb",
                            f"chain lengths differ by {spread(moved):.2f}%, over 1.0%")
near = work / "chains_near_limit.odb"
move_flops(moved - 1, near)
print(f"test_scan_chains: {moved} flops from chain {donor} into chain {taker} give {spread(moved):.2f}%, "
      f"{moved - 1} give {spread(moved - 1):.2f}%")

# NO SIGNAL WIRE
database = odb.dbDatabase.create()
lef = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_stdcell" / "lef"
odb.read_lef(database, str(lef / "sg13g2_tech.lef"))
odb.dbChip.create(database, database.getTech())
odb.dbBlock.create(database.getChip(), "empty")
bad["no signal wire"] = (work / "chains_empty.odb", "scan wire: no signal wire measured")
odb.write_db(database, str(bad["no signal wire"][0]))

# RUNS
missing = work / "chains_missing.odb"
missing.unlink(missing_ok=True)
cases = {case: path for case, (path, _) in bad.items()}
cases.update({"unbalanced within 1%": near, "missing database": missing})
with ThreadPoolExecutor(max_workers=max(1, arguments.threads)) as pool:
    results = dict(zip(cases, pool.map(run_check, cases.values())))

for case, (path, expected) in bad.items():
    code, output, errors = results[case]
    show(case, path, "fail", code, output, errors)
    if code != 1 or "SCAN CHAINS FAIL" not in output or expected not in output:
        misses.append(f"{case}: exit {code}, expected a failure naming '{expected}'")
code, output, errors = results["unbalanced within 1%"]
show("unbalanced within 1%", near, "pass", code, output, errors)
if code != 0 or "SCAN CHAINS PASS" not in output:
    misses.append(f"unbalanced within 1%: exit {code}, expected a pass")
code, output, errors = results["missing database"]
show("missing database", missing, "fail", code, output, errors)
if code == 0 or "SCAN CHAINS PASS" in output:
    misses.append(f"missing database: exit {code}, expected a failure")

for miss in misses:
    print(f"test_scan_chains: MISS {miss}")
print(f"test_scan_chains: {'FAIL' if misses else 'PASS'}")
sys.exit(1 if misses else 0)
