#!/usr/bin/env python3
import argparse
import json
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]
SCRIPT = ROOT / "checks/power_compare/run.py"


def run(command, log):
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    Path(log).write_text(result.stdout)
    return result.returncode, result.stdout


def main():
    parser = argparse.ArgumentParser(description="The power comparison must fail on each bad input.")
    parser.add_argument("--build", default=str(ROOT / "build/power/bad_inputs"), help="work folder")
    args = parser.parse_args()
    build = Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)

    # BAD INPUTS
    # The design files only need to exist, since every case fails on the
    # sign-off report before they are read.
    design = build / "design"
    design.mkdir(exist_ok=True)
    (design / "6_final.v").write_text("module navelwort_chip ();\nendmodule\n")
    (design / "6_final.odb").write_text("not a database\n")

    no_report = build / "no_report"
    no_report.mkdir(exist_ok=True)
    (no_report / "report.json").unlink(missing_ok=True)

    figures = {"power_mw": 80.0, "pad_power_mw": 6.0}
    power_check = {"items": [{"name": "total", "status": "pass",
                              "text": "80.00 mW on the run test=workload, mode func, corner typ_1p20V_25C"}]}
    no_rails = build / "no_rails"
    no_rails.mkdir(exist_ok=True)
    (no_rails / "report.json").write_text(json.dumps(
        {"figures": figures, "checks": {"power": power_check, "ir": {"items": []}}}))

    unparsed_rail = build / "unparsed_rail"
    unparsed_rail.mkdir(exist_ok=True)
    (unparsed_rail / "report.json").write_text(json.dumps(
        {"figures": figures, "checks": {"power": power_check,
                                        "ir": {"items": [{"name": "drop/VDD", "text": "about half a percent"}]}}}))

    truncated = build / "truncated"
    truncated.mkdir(exist_ok=True)
    (truncated / "report.json").write_text('{"figures": {"power_mw": 80.0')

    # EXPECTED FAILURES
    cases = [
        ("no sign-off report", no_report, "no file"),
        ("no per-rail drop", no_rails, "no per-rail drop"),
        ("a drop item without a figure", unparsed_rail, "unparsed IR item"),
        ("a truncated report", truncated, "report.json"),
    ]
    passed = 0
    failed = 0
    for index, (name, signoff, expected) in enumerate(cases):
        command = [sys.executable, str(SCRIPT), "--design", str(design), "--signoff", str(signoff),
                   "--work", str(build / f"work_{index}")]
        code, output = run(command, build / f"case_{index}.log")
        if code != 0 and "power_compare: FAIL" in output and expected in output:
            print(f"ok: {name} fails ({expected})")
            passed += 1
        else:
            print(f"WRONG: {name} exited {code} without '{expected}', see {build / f'case_{index}.log'}")
            failed += 1
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
