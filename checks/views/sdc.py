import argparse
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
TOP = "navelwort_chip"
MODES = ["func", "bist", "shift", "capture"]

# A view SDC must load on the final netlist without a missing object and
# time it as the project's constraints of its mode do.
parser = argparse.ArgumentParser(description="Read each mode's SDC view back in OpenSTA and compare it with the constraints.")
parser.add_argument("--views", required=True, help="folder of the built views")
parser.add_argument("--build", required=True, help="folder for the sessions")
parser.add_argument("--modes", nargs="+", default=MODES)
parser.add_argument("--sdc", action="append", default=[], help="MODE=FILE to read in place of a view")
args = parser.parse_args()
views = Path(args.views).resolve()
build = Path(args.build).resolve()
build.mkdir(parents=True, exist_ok=True)
netlist = views / f"{TOP}.v"
replaced = dict(item.split("=", 1) for item in args.sdc)


def session(mode, side, sdc):
    out = build / f"{mode}_{side}.txt"
    out.unlink(missing_ok=True)
    command = ["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1", str(ROOT / "checks/views/sdc_session.tcl")]
    environment = {"NETLIST": str(netlist), "TOP": TOP, "SDC": str(sdc), "OUT": str(out)}
    result = subprocess.run(command, env={**__import__("os").environ, **environment}, cwd=ROOT,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=1800)
    (build / f"{mode}_{side}.log").write_text(result.stdout)
    return result.returncode, result.stdout, out.read_text() if out.exists() else ""


problems = []
if not netlist.exists():
    problems.append(f"no netlist {netlist}")
jobs = {}
with ThreadPoolExecutor(max_workers=4) as pool:
    for mode in args.modes:
        view = Path(replaced.get(mode, views / f"{TOP}_{mode}.sdc"))
        if not view.exists():
            problems.append(f"{mode}: no SDC view {view}")
            continue
        jobs[mode] = (pool.submit(session, mode, "view", view),
                      pool.submit(session, mode, "constraints", ROOT / "constraints" / f"{mode}.sdc"))
    for mode, (view_job, source_job) in jobs.items():
        for side, (code, log, text) in (("view", view_job.result()), ("constraints", source_job.result())):
            if code != 0 or not text:
                problems.append(f"{mode}: the {side} session failed (exit {code}), see {build / f'{mode}_{side}.log'}")
            for line in log.splitlines():
                if "not found" in line or line.startswith("Error"):
                    problems.append(f"{mode}, {side}: {line.strip()}")
        view_text, source_text = view_job.result()[2], source_job.result()[2]
        if view_text and source_text:
            view_lines, source_lines = view_text.splitlines(), source_text.splitlines()
            clocks = [line for line in view_lines if line.startswith("clock ")]
            print(f"{mode}: {len(clocks)} clocks, {view_lines[0]}, {view_lines[1]}")
            for number, (view_line, source_line) in enumerate(zip(view_lines, source_lines), 1):
                if view_line != source_line:
                    problems.append(f"{mode}: line {number} differs, view '{view_line.strip()}', constraints '{source_line.strip()}'")
                    break
            if len(view_lines) != len(source_lines):
                problems.append(f"{mode}: {len(view_lines)} report lines from the view, {len(source_lines)} from the constraints")
            if not clocks:
                problems.append(f"{mode}: no clock")

for problem in problems:
    print(f"  {problem}")
print(f"SDC VIEWS {'FAIL' if problems else 'PASS'}: {len(problems)} problems")
sys.exit(1 if problems else 0)
