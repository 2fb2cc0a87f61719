#!/usr/bin/env python3
import argparse
import json
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]
SCRIPT = ROOT / "checks/power_compare/run.py"

sys.path.insert(0, str(SCRIPT.parent))
import breakdown  # noqa: E402
import probe  # noqa: E402
import run as power_check  # noqa: E402

PERIOD_NS = 8.68


def run(command, log):
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    Path(log).write_text(result.stdout)
    return result.returncode, result.stdout


def expect_failure(name, expected, action):
    try:
        action()
    except power_check.CheckFailed as error:
        if expected in str(error):
            print(f"ok: {name} fails ({expected})")
            return True
        print(f"WRONG: {name} fails with '{error}', not '{expected}'")
        return False
    print(f"WRONG: {name} passes")
    return False


def expect_pass(name, action):
    try:
        action()
    except power_check.CheckFailed as error:
        print(f"WRONG: {name} fails: {error}")
        return False
    print(f"ok: {name} passes")
    return True


# WINDOW CASES
# A stand-in for the bench program prints the workload run's FIGUREs, and
# the check reads them as it reads the bench's.
def bench_stand_in(build, name, figures):
    program = build / f"{name}.sh"
    lines = ["#!/bin/sh"] + [f"echo 'FIGURE {key} {value:.3f}'" for key, value in figures.items()]
    program.write_text("\n".join(lines + ["echo 'BENCH PASS'", ""]))
    program.chmod(0o755)
    return program


def frame_window(build, name, figures):
    program = bench_stand_in(build, name, figures)
    runs = {"test=workload": ["+test=workload"]}
    found, log = power_check.run_figures("test=workload", program, runs, PERIOD_NS, build / name)
    return power_check.window_of("frame", power_check.FRAME, found, PERIOD_NS, log)


def window_cases(build):
    decode = {"decode_start_ns": 300000.0, "decode_end_ns": 474615.6}
    results = [
        expect_failure("a workload run without frame_end_ns", "printed no FIGURE frame_end_ns",
                       lambda: frame_window(build, "no_frame_end", decode | {"frame_start_ns": 290000.0})),
        expect_failure("a frame period of 32,700 clk cycles", "spans 32700.0 clock cycles",
                       lambda: frame_window(build, "short_frame", decode | {"frame_start_ns": 290000.0,
                                                                            "frame_end_ns": 290000.0 + 32700 * PERIOD_NS})),
        expect_pass("a frame period of 8,192 symbols of the bench's ch_clk",
                    lambda: frame_window(build, "good_frame", decode | {"frame_start_ns": 290000.0,
                                                                        "frame_end_ns": 290000.0 + 8192 * 34.728})),
    ]
    return results


# ENERGY CASES
# The windows come from the stand-in's FIGUREs, the energies in uJ are given.
def energy_check(build, name, figures, energy):
    program = bench_stand_in(build, name, figures)
    runs = {"test=workload": ["+test=workload"]}
    found, log = power_check.run_figures("test=workload", program, runs, PERIOD_NS, build / name)
    windows = {window: power_check.window_of(window, power_check.WINDOWS[window], found, PERIOD_NS, log)
               for window in power_check.ENERGY_WINDOWS}
    power_check.check_energy(windows, energy)


def energy_cases(build):
    frame = {"frame_start_ns": 290000.0, "frame_end_ns": 290000.0 + 32768 * PERIOD_NS}
    inside = frame | {"decode_start_ns": 300000.0, "decode_end_ns": 474615.6}
    early = frame | {"decode_start_ns": 280000.0, "decode_end_ns": 454615.6}
    return [
        expect_failure("a decoding window that starts before the frame period", "does not lie inside the frame period",
                       lambda: energy_check(build, "early_decoding", early, {"frame": 30.27, "decoding": 26.92})),
        expect_failure("a frame period with less energy than the decoding window", "less than the 25.9273 uJ",
                       lambda: energy_check(build, "low_frame", inside, {"frame": 25.5567, "decoding": 25.9273})),
        expect_pass("a frame period with more energy than the decoding window",
                    lambda: energy_check(build, "good_energy", inside, {"frame": 30.2662, "decoding": 26.9172})),
    ]


# MACRO CASES
# One port of a two-port macro enabled in 20 of 100 cycles.
def macro_case(trace):
    plan = {"ports": [{"macro": "u_core.u_sv0.g_256.u_macro", "port": "A", "side": "A", "pins": "A_"}]}
    counts = {"cycles": 100, "ports": {0: (0, [80, 0, 0, 0, 0, 20, 0, 0])}}
    activity = {("u_core.u_sv0.g_256.u_macro", "A_CLK"): (2.304e8, 0.5),
                **{("u_core.u_sv0.g_256.u_macro", f"A_{bit}"): (1e6, 0.2) for bit in ("MEN", "REN")},
                ("u_core.u_sv0.g_256.u_macro", "A_WEN"): (0.0, 0.0)}
    return probe.macro_states(activity, trace, plan, counts, 100)


# Read in 20% of the cycles, where independent duties give 4%.
def expect_correction(rows, expected_mw):
    difference = sum(row[5] for row in rows)
    if abs(difference - expected_mw) > 1e-4:
        raise power_check.CheckFailed(f"correction {difference:.5f} mW, not {expected_mw} mW")


def macro_cases():
    row = {"when": "(A_MEN*!A_WEN)*A_REN", "density": 0.23, "duty": 0.04, "energy": 1.8e-11,
           "power": 1.8e-11 * 2.304e8 * 0.04}
    traced = {"u_core.u_sv0.g_256.u_macro": {"internal": {}, "switching": {}, "rows": [("A_CLK", row)]}}
    no_rows = {"u_core.u_sv0.g_256.u_macro": {"internal": {}, "switching": {}, "rows": []}}
    return [
        expect_failure("a macro missing from the power trace", "not in the power trace", lambda: macro_case({})),
        expect_failure("a macro clock pin without rows in the trace", "no internal power rows",
                       lambda: macro_case(no_rows)),
        expect_pass("a macro read in 20 of 100 cycles", lambda: expect_correction(macro_case(traced), 0.66355)),
    ]


# BREAKDOWN CASES
# One flop behind one clock buffer from the clk pad, in the format of the
# breakdown's cell list. The flop loads in 10 of 100 cycles.
def small_design(build, stray=False):
    flop = "u_core.u_ctrl.state_q[0]$_DFF_P_"
    lines = [
        f"I\t{flop}\tsg13g2_sdfrbpq_1\t2e-6\t1e-6\t1e-9\t3.001e-6",
        f"P\t{flop}\tCLK\tinput\tclk_core\t230414746.5\t0.5",
        f"P\t{flop}\tQ\toutput\tstate\t11520737.3\t0.5",
        "I\tclkbuf_0\tsg13g2_buf_16\t4e-6\t5e-6\t2e-9\t9.002e-6",
        "P\tclkbuf_0\tA\tinput\tclk_pad\t230414746.5\t0.5",
        "P\tclkbuf_0\tX\toutput\tclk_core\t230414746.5\t0.5",
        "I\tu_pad_clk\tsg13g2_IOPadIn\t1e-5\t1e-5\t1e-8\t2.001e-5",
        "P\tu_pad_clk\tpad\tbidirect\tclk\t230414746.5\t0.5",
        "P\tu_pad_clk\tp2c\toutput\tclk_pad\t230414746.5\t0.5",
    ]
    if stray:
        lines += ["I\tplace_1\tsg13g2_buf_1\t0\t0\t1e-9\t1e-9",
                  "P\tplace_1\tA\tinput\tfloating\t0\t0"]
    path = build / ("stray_cells.tsv" if stray else "cells.tsv")
    path.write_text("\n".join(lines) + "\n")
    return breakdown.read_cells(path)


def small_tables(build, liberty, total_mw):
    design = breakdown.Design(small_design(build), liberty, ["clk"])
    units, _ = breakdown.assign_units(design)
    flop = "u_core.u_ctrl.state_q[0]$_DFF_P_"
    trace = {flop: {"internal": {"CLK": 1.5e-6, "Q": 0.5e-6}, "switching": {"Q": 1e-6}},
             "clkbuf_0": {"internal": {"A": 4e-6}, "switching": {"X": 5e-6}},
             "u_pad_clk": {"internal": {"p2c": 1e-5}, "switching": {"p2c": 1e-5}}}
    clock_pins = breakdown.clock_pin_power(design, trace)
    registers = {"u_core.u_ctrl.state_q": {0: flop}}
    plan = {"flops": [flop], "slices": [], "ports": []}
    counts = {"cycles": 100, "enabled": 0, "inner": 0, "registers": {0: (10, 0)}, "slices": {}, "ports": {}}
    summary = {"workloads": {"decoding": {"start_ns": 0.0, "end_ns": 100 * PERIOD_NS}}}
    groups = {group: [0.0, 0.0, 0.0, 0.0] for group in power_check.POWER_GROUPS}
    groups["Total"][3] = total_mw
    return breakdown.window_tables("decoding", design, units, clock_pins, design.tree_shares(), registers, plan,
                                   counts, summary, groups)


def breakdown_cases(build):
    inputs = power_check.read_design(build / "design", ROOT / "signoff/navelwort.toml")
    liberty = breakdown.liberty_cells(inputs["liberty"][:2])
    exact_mw = 1e3 * (3.001e-6 + 9.002e-6 + 2.001e-5)
    stray = lambda: breakdown.assign_units(breakdown.Design(small_design(build, stray=True), liberty, ["clk"]))
    return [
        expect_failure("a buffer on a net with no driver and no load", "in no unit", stray),
        expect_failure("a power report 1% above the cells' sum", "the unit table adds up to",
                       lambda: small_tables(build, liberty, 1.01 * exact_mw)),
        expect_failure("a power trace line of an unknown form", "unparsed power trace line",
                       lambda: breakdown.parse_trace("power: find power x\npower: duty of x is 0.5\n", "trace")),
        expect_pass("a power report equal to the cells' sum", lambda: small_tables(build, liberty, exact_mw)),
    ]


# LIBERTY COPIES SIDE BY SIDE
# The check's three windows run OpenSTA side by side, and each prepares the
# macro Liberty copies on its way. Eight threads of one process prepare them
# at once in an empty folder, in five rounds: none may fail and every copy
# must be whole.
def prepare_copies(build):
    inputs = power_check.read_design(build / "design", ROOT / "signoff/navelwort.toml")
    for round_number in range(5):
        work = build / f"liberty_copies_{round_number}"
        shutil.rmtree(work, ignore_errors=True)
        work.mkdir(parents=True)
        with ThreadPoolExecutor(max_workers=8) as pool:
            jobs = [pool.submit(power_check.power_liberty, inputs, work) for _ in range(8)]
            try:
                lists = [job.result() for job in jobs]
            except OSError as error:
                raise power_check.CheckFailed(f"round {round_number}: {error}")
        copies = [library for library in lists[0] if library.parent == work / "liberty"]
        if not copies or any(found != lists[0] for found in lists):
            raise power_check.CheckFailed("the threads were given different Liberty lists")
        for library in copies:
            source = next(path for path in inputs["liberty"] if path.name == library.name)
            if library.read_text() != power_check.drop_group(source.read_text(), "rising_edge")[0]:
                raise power_check.CheckFailed(f"{library} is not the whole copy")
        leftovers = sorted(path.name for path in (work / "liberty").iterdir() if path.suffix == ".tmp")
        if leftovers:
            raise power_check.CheckFailed(f"scratch files left: {leftovers}")


def copy_cases(build):
    return [expect_pass("eight threads preparing the macro Liberty copies at once", lambda: prepare_copies(build))]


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
    for result in window_cases(build) + energy_cases(build) + macro_cases() + breakdown_cases(build) + copy_cases(build):
        passed += result
        failed += not result
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
