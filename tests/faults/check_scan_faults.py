#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]
BUILD = Path(os.environ.get("BUILD", ROOT / "build/navelwort"))


def run(command, log):
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    Path(log).write_text(result.stdout)
    return result.returncode, result.stdout


def main():
    parser = argparse.ArgumentParser(description="Each scan and reset check must fail on its bad input.")
    parser.add_argument("design", help="stitched Verilog netlist (.v) or database (.odb) that passes the checks")
    parser.add_argument("--build", default=str(BUILD / "faults"), help="work folder")
    parser.add_argument("--chain", type=int, default=3, help="chain to cut")
    args = parser.parse_args()
    build = Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)

    netlist = Path(args.design).resolve()
    if netlist.suffix == ".odb":
        script = build / "write_netlist.tcl"
        script.write_text(f"read_db {netlist}\nwrite_verilog {build / 'good.v'}\n")
        netlist = build / "good.v"
        code, _ = run(["openroad", "-exit", "-no_init", "-no_splash", str(script)], build / "write_netlist.log")
        if code:
            sys.exit(f"check_scan_faults: could not write {netlist}")

    # BAD INPUTS
    broken = build / "broken_chain.v"
    code, output = run([sys.executable, str(HERE / "break_chain.py"), str(netlist), str(broken),
                        "--chain", str(args.chain)], build / "break_chain.log")
    if code:
        sys.exit(f"check_scan_faults: {output.strip()}")
    rtl = build / "rtl_no_divider_reset"
    code, output = run([sys.executable, str(HERE / "drop_divider_reset.py"), str(rtl)], build / "drop_reset.log")
    if code:
        sys.exit(f"check_scan_faults: {output.strip()}")

    # EXPECTED FAILURES
    # Each check must exit non-zero and say why, in its own words.
    cases = [
        ("scan_chains on a cut chain",
         [sys.executable, str(ROOT / "checks/scan_chains.py"), str(broken)],
         f"chain {args.chain}: broken after"),
        ("scan_shift on a cut chain",
         [sys.executable, str(ROOT / "checks/scan_shift/run.py"), str(broken), "--build", str(build / "shift")],
         "SCAN SHIFT FAIL"),
        ("xcheck on RTL without the divider reset",
         [sys.executable, str(ROOT / "checks/xcheck/run.py"), "--rtl-root", str(rtl), "--build", str(build / "xcheck")],
         "out_clk unknown"),
    ]
    passed = 0
    failed = 0
    for index, (name, command, expected) in enumerate(cases):
        code, output = run(command, build / f"case_{index}.log")
        if code != 0 and expected in output:
            print(f"ok: {name} fails ({expected})")
            passed += 1
        else:
            print(f"WRONG: {name} exited {code} without '{expected}', see {build / f'case_{index}.log'}")
            failed += 1

    # The shift simulation must blame the cut chain alone.
    shift_log = (build / "case_1.log").read_text()
    clean = [f"chain {index}: length" for index in range(8) if index != args.chain]
    wrong = [line for line in shift_log.splitlines()
             if any(line.startswith(prefix) for prefix in clean) and not line.endswith(" 0 mismatches")]
    if wrong:
        print("WRONG: the shift simulation also failed other chains:\n  " + "\n  ".join(wrong))
        failed += 1
        passed -= 1
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
