#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import threading
import tomllib
from collections import defaultdict
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import probe
from probe import CheckFailed, fail

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))

DROP_LIMIT_PCT = 2.0
MARGIN = 1.25
CORNER = "typ_1p20V_25C"

# The two workloads of the specification's power section, each with the
# bench run that holds it, the FIGUREs that bound its window and its mode.
WORKLOADS = {
    "decoding": {"run": "test=workload", "from": "decode_start_ns", "to": "decode_end_ns", "mode": "func"},
    "bist": {"run": "test=bist", "from": "bist_start_ns", "to": "bist_end_ns", "mode": "bist"},
}

# One frame period of back-to-back decoding, from the power frame's last
# symbol at the pins to the next frame's. It gives the energy per frame and
# is no workload for the drop. The bench's ch_clk runs 230 ppm slow, which
# adds 7.5 cycles to the 32,768 of a frame, and the pins place each end to
# within a symbol, so the span may be off by 16 cycles.
FRAME = {"run": "test=workload", "from": "frame_start_ns", "to": "frame_end_ns", "mode": "func",
         "cycles": 32768, "tolerance_cycles": 16}
WINDOWS = {**WORKLOADS, "frame": FRAME}
ENERGY_WINDOWS = ("frame", "decoding")

# The bond pads are drawn cells with no function, so an empty module stands
# in for them.
BONDPAD_STUB = "module bondpad_70x70 (input wire pad);\nendmodule\n"

# The kit's cell models take their flops' clock and data from the delayed
# copies that their specify blocks make, which Verilator leaves undriven. The
# cells are therefore written from their Liberty functions by Yosys, except
# the clock gate, whose Liberty has only a state table and whose model comes
# from the unit benches. The pads keep the kit's models.
GATE_MODEL = ROOT / "tb/unit/gating_cell_model.sv"

POWER_GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")


def need_file(path, what):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise CheckFailed(f"{what}: no file {path}")
    return path


def run_logged(command, log, cwd=ROOT, env=None, timeout_s=1800):
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=cwd, env=env,
                                    timeout=timeout_s)
        except subprocess.TimeoutExpired:
            raise CheckFailed(f"{Path(command[0]).name} timed out after {timeout_s} s, see {log}")
    if result.returncode != 0:
        tail = "\n".join(Path(log).read_text(errors="replace").splitlines()[-20:])
        raise CheckFailed(f"{Path(command[0]).name} failed with exit code {result.returncode}, see {log}\n{tail}")
    return Path(log).read_text(errors="replace")


def digest(paths, extra=""):
    hasher = hashlib.sha256(extra.encode())
    for path in paths:
        hasher.update(str(path).encode())
        hasher.update(Path(path).read_bytes())
    return hasher.hexdigest()


def file_sha256(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


# INPUTS

def read_design(design, config_path):
    design = Path(design)
    netlist = need_file(design / "6_final.v", "final netlist")
    odb = need_file(design / "6_final.odb", "final database")
    config_path = need_file(config_path, "sign-off configuration")
    design_json = need_file(ROOT / os.environ.get("DESIGN_JSON", "design.json"), "design description")

    try:
        config = tomllib.loads(config_path.read_text())
    except tomllib.TOMLDecodeError as error:
        raise CheckFailed(f"{config_path}: {error}")
    bench = json.loads(design_json.read_text())["bench"]

    models = []
    for macro in config.get("macro", []):
        for model in macro.get("model", []):
            models.append(need_file(os.path.expandvars(model) if model.startswith("$") else ROOT / model,
                                    f"model of {macro['name']}"))
    if not models:
        raise CheckFailed(f"{config_path}: no [[macro]] models")

    liberty = [need_file(FLOW_HOME / "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib", "cell Liberty"),
               need_file(KIT / "sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", "pad Liberty")]
    for macro in config.get("macro", []):
        liberty.append(need_file(KIT / f"sg13g2_sram/lib/{macro['name']}_{CORNER}.lib", f"Liberty of {macro['name']}"))

    return {"netlist": netlist, "odb": odb, "config": config, "config_path": config_path, "bench": bench,
            "models": models, "liberty": liberty}


def read_inputs(args):
    report_path = need_file(Path(args.signoff) / "report.json", "sign-off report")
    inputs = read_design(args.design, args.config)
    try:
        report = json.loads(report_path.read_text())
    except json.JSONDecodeError as error:
        raise CheckFailed(f"{report_path}: {error}")
    return inputs | {"report": report, "report_path": report_path}


def bench_runs(bench):
    runs = {}
    for entry in bench["plusargs"]:
        words = entry.split()
        runs[",".join(word.lstrip("+") for word in words)] = words
    return runs


# SIMULATION

def build_model(inputs, work, threads):
    folder = work / "model"
    folder.mkdir(parents=True, exist_ok=True)
    cell_liberty = need_file(KIT / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib", "cell Liberty")
    stub = folder / "bondpad_70x70.v"
    stub.write_text(BONDPAD_STUB)
    cells = folder / "cells.v"
    script = f"read_liberty -ignore_miss_func {cell_liberty}; write_verilog -noattr {cells}"

    sources = [*inputs["models"],
               KIT / "sg13g2_io/verilog/sg13g2_io.v",
               cells,
               GATE_MODEL,
               stub,
               inputs["netlist"],
               *(ROOT / name for name in inputs["bench"]["files"]),
               HERE / "window_main.cpp"]

    # The kit's pad models drive their pad pin as an inout, which Verilator
    # reports as an assignment to the chip's input ports.
    command = ["verilator", "--cc", "--exe", "--build", "--timing", "--trace-saif",
               "--prefix", "Vbench", "--top-module", inputs["bench"]["top"], "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-ASSIGNIN", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN",
               "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-O3", "--output-split", "20000",
               "--output-split-cfuncs", "2000", "-j", str(threads), "-Mdir", str(folder / "obj"), "-o", "bench",
               *map(str, sources)]
    program = folder / "obj/bench"
    stamp = folder / "inputs.sha256"
    key = digest([cell_liberty, *(source for source in sources if source != cells)], script + " ".join(command))
    if program.is_file() and stamp.is_file() and stamp.read_text() == key:
        print(f"model: {program} is up to date")
        return program

    stamp.unlink(missing_ok=True)
    print(f"model: building {program}")
    run_logged(["yosys", "-q", "-p", script], folder / "cells.log")
    for source in sources:
        need_file(source, "simulation source")
    run_logged(command, folder / "build.log")
    need_file(program, "simulation model")
    stamp.write_text(key)
    return program


def figures_of(text):
    figures = {}
    for line in re.findall(r"^FIGURE .*", text, re.M):
        match = re.fullmatch(r"FIGURE +(\w+) +([-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?)\s*", line)
        if not match:
            raise CheckFailed(f"unparsed line {line!r}")
        figures[match.group(1)] = float(match.group(2))
    return figures


def check_passed(text, log):
    lines = [line for line in text.splitlines() if line.strip()]
    bench_lines = [line for line in lines if not line.startswith(("- ", "SAIF WINDOW "))]
    if not bench_lines or bench_lines[-1].strip() != "BENCH PASS" or "BENCH FAIL" in text:
        raise CheckFailed(f"the run does not end in BENCH PASS, see {log}")


def run_figures(run, program, runs, period_ns, work):
    if run not in runs:
        raise CheckFailed(f"the bench has no run {run}")
    folder = work / "bench"
    folder.mkdir(parents=True, exist_ok=True)
    log = folder / (re.sub(r"\W+", "_", run) + ".log")
    text = run_logged([str(program), *runs[run], f"+period_ns={period_ns:g}"], log)
    check_passed(text, log)
    return figures_of(text), log


def window_of(name, workload, figures, period_ns, log):
    for key in (workload["from"], workload["to"]):
        if key not in figures:
            raise CheckFailed(f"{name}: the run printed no FIGURE {key}, see {log}")
    start, end = figures[workload["from"]], figures[workload["to"]]
    if not 0.0 <= start < end - period_ns:
        raise CheckFailed(f"{name}: window {start} to {end} ns holds no whole clock cycle")
    if "cycles" in workload:
        cycles = (end - start) / period_ns
        if abs(cycles - workload["cycles"]) > workload["tolerance_cycles"]:
            raise CheckFailed(f"{name}: window {start} to {end} ns spans {cycles:.1f} clock cycles, not "
                              f"{workload['cycles']} within {workload['tolerance_cycles']}")
    return start, end


def record(name, workload, window, program, runs, period_ns, work):
    start, end = window
    plusargs = [*runs[workload["run"]], f"+period_ns={period_ns:g}"]
    folder = work / name
    folder.mkdir(parents=True, exist_ok=True)
    saif = folder / "window.saif"
    saif.unlink(missing_ok=True)
    log = folder / "record.log"
    text = run_logged([str(program), *plusargs, f"+saif_file={saif}", f"+saif_from_ns={start}",
                       f"+saif_to_ns={end}"], log)
    check_passed(text, log)
    again = figures_of(text)
    if (again.get(workload["from"]), again.get(workload["to"])) != (start, end):
        raise CheckFailed(f"{name}: the recording run printed another window, see {log}")
    match = re.search(r"^SAIF WINDOW (\d+) (\d+)$", text, re.M)
    if not match or not saif.is_file():
        raise CheckFailed(f"{name}: no activity recorded, see {log}")
    return {"start_ns": start, "end_ns": end, "saif": saif, "opened": int(match.group(1)),
            "closed": int(match.group(2))}


# PROBE

def build_probe(inputs, plan, work, threads):
    folder = work / "probe"
    folder.mkdir(parents=True, exist_ok=True)
    source = folder / "power_probe.sv"
    text = probe.probe_source(plan, inputs["bench"]["top"])
    if not source.is_file() or source.read_text() != text:
        source.write_text(text)
    bench = inputs["bench"] | {"top": "power_probe", "files": [*inputs["bench"]["files"], str(source)]}
    return build_model(inputs | {"bench": bench}, folder, threads)


def probe_model(inputs, work, threads):
    cells = probe.liberty_cells(inputs["liberty"])
    registers = probe.netlist_registers(inputs["netlist"], cells)
    plan = probe.probe_plan(registers, probe.netlist_macros(inputs["netlist"]))
    return plan, build_probe(inputs, plan, work, threads)


# The probe counts up to two windows of one bench run, each given by its
# start and end in ns.
def run_probe(program, inputs, names, windows, period_ns, work):
    if not 1 <= len(names) <= 2 or len({WINDOWS[name]["run"] for name in names}) != 1:
        fail(f"the probe takes one or two windows of one bench run, not {', '.join(names)}")
    folder = work / "probe"
    tag = "_".join(names)
    counts = folder / f"counts_{tag}.txt"
    counts.unlink(missing_ok=True)
    run = WINDOWS[names[0]]["run"]
    plusargs = [*bench_runs(inputs["bench"])[run], f"+period_ns={period_ns:g}", f"+probe_file={counts}"]
    for number, name in enumerate(names):
        start, end = windows[name]
        plusargs += [f"+probe_from{number}_ns={start}", f"+probe_to{number}_ns={end}"]
    log = folder / f"probe_{tag}.log"
    text = run_logged([str(program), *plusargs], log, timeout_s=3600)
    check_passed(text, log)
    figures = figures_of(text)
    parsed = probe.parse_counts(need_file(counts, "probe counts"))
    result = {}
    for number, name in enumerate(names):
        workload = WINDOWS[name]
        start, end = windows[name]
        if (figures.get(workload["from"]), figures.get(workload["to"])) != (start, end):
            fail(f"{name}: the probe run printed another window than the power check's, see {log}")
        cycles = parsed[number].get("cycles", 0)
        if abs(cycles - (end - start) / period_ns) > 2:
            fail(f"{name}: the probe counted {cycles} clk cycles in a window of {(end - start) / period_ns:.1f}")
        result[name] = parsed[number]
    return result


# The window's FIGUREs come out only after it has passed, so a first run of
# each bench run finds them, and a second run per window records it. The
# decoding window and the frame period share the workload's first run, and
# the probe counts the windows of each bench run in one more run.
def simulate_all(program, probe_program, inputs, runs, period_ns, work, pool):
    by_run = defaultdict(list)
    for name, workload in WINDOWS.items():
        by_run[workload["run"]].append(name)
    found = {run: pool.submit(run_figures, run, program, runs, period_ns, work) for run in by_run}

    def window(name):
        figures, log = found[WINDOWS[name]["run"]].result()
        return window_of(name, WINDOWS[name], figures, period_ns, log)

    def find_and_record(name, workload):
        return record(name, workload, window(name), program, runs, period_ns, work)

    def find_and_probe(names):
        return run_probe(probe_program, inputs, names, {name: window(name) for name in names}, period_ns, work)

    recorded = {name: pool.submit(find_and_record, name, workload) for name, workload in WINDOWS.items()}
    probed = [pool.submit(find_and_probe, names) for names in by_run.values()]
    return recorded, probed


# Verilator writes the time since zero as the duration and counts the time
# before the window as low, so the duration and T0 are set to the window's.
# A net that is high when recording opens counts one transition there, which
# over a window of 10,000 cycles or more is left in.
def fix_saif(recorded):
    saif = recorded["saif"]
    text = saif.read_text()
    scale = re.search(r"\(TIMESCALE\s+(\d+)\s*(\w+)\)", text)
    if not scale or scale.group(2) not in ("fs", "ps", "ns"):
        raise CheckFailed(f"{saif}: no TIMESCALE that this script reads")
    duration = recorded["closed"] - recorded["opened"]
    if duration <= 0:
        raise CheckFailed(f"{saif}: an empty window")

    def window_t0(match):
        return f"(T0 {duration - int(match.group(2))}) (T1 {match.group(2)})"

    text, count = re.subn(r"\(DURATION \d+\)", f"(DURATION {duration})", text, count=1)
    if count != 1:
        raise CheckFailed(f"{saif}: no DURATION")
    text, nets = re.subn(r"\(T0 (\d+)\) \(T1 (\d+)\)", window_t0, text)
    if nets == 0:
        raise CheckFailed(f"{saif}: no net activity")
    fixed = saif.with_name("window_fixed.saif")
    fixed.write_text(text)
    return fixed, nets


SAIF_PIN = re.compile(r"\((\S+) \(T0 \d+\) \(T1 (\d+)\) \(TZ 0\) \(TX 0\) \(TB 0\) \(TC (\d+)\)\)")


def saif_instances(text):
    duration = int(re.search(r"\(DURATION (\d+)\)", text).group(1))
    scale = re.search(r"\(TIMESCALE\s+(\d+)\s*(\w+)\)", text)
    unit = int(scale.group(1)) * {"fs": 1e-15, "ps": 1e-12, "ns": 1e-9}[scale.group(2)]
    pins = {}
    for instance, body in re.findall(r"\(INSTANCE (\S+)\n\s*\(NET\n(.*?)\n\s*\)\n", text, re.S):
        for pin, high, count in SAIF_PIN.findall(body):
            pins[(instance, pin.replace("\\", ""))] = (int(count) / (duration * unit), int(high) / duration)
    return pins


# POWER

def extract(inputs, work):
    folder = work / "parasitics"
    folder.mkdir(parents=True, exist_ok=True)
    spef = folder / f"{CORNER}.spef"
    rules = need_file(FLOW_HOME / "platforms/ihp-sg13g2/IHP_rcx_patterns.rules", "extraction rules")
    stamp = folder / "inputs.sha256"
    key = digest([inputs["odb"], rules, HERE / "extract.tcl"])
    if spef.is_file() and stamp.is_file() and stamp.read_text() == key:
        print(f"parasitics: {spef} is up to date")
        return spef

    stamp.unlink(missing_ok=True)
    print(f"parasitics: extracting {spef}")
    environment = os.environ | {"POWER_ODB": str(inputs["odb"]), "POWER_RCX_RULES": str(rules),
                                "POWER_SPEF": str(spef)}
    run_logged(["openroad", "-threads", "1", "-no_init", "-no_splash", "-exit", str(HERE / "extract.tcl")],
               folder / "extract.log", env=environment)
    need_file(spef, "extracted parasitics")
    stamp.write_text(key)
    return spef


def parse_power(text, log):
    groups = {}
    for group in POWER_GROUPS:
        match = re.search(rf"^{group}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+[\d.]+%\s*$", text, re.M)
        if not match:
            raise CheckFailed(f"no {group} row in the power report, see {log}")
        try:
            groups[group] = [float(value) * 1e3 for value in match.groups()]
        except ValueError:
            raise CheckFailed(f"unparsed {group} row in the power report, see {log}")
    return groups


def parse_annotation(text, log):
    match = re.search(r"^ACTIVITY PINS (\d+) SAIF (\d+) CLOCK (\d+) UNANNOTATED (\d+)$", text, re.M)
    if not match:
        raise CheckFailed(f"no pin count in the power log, see {log}")
    pins, saif, clock, unannotated = map(int, match.groups())
    if pins == 0 or unannotated > 0:
        raise CheckFailed(f"{unannotated} of {pins} pins have no activity from the SAIF, see {log}")
    return {"pins": pins, "saif": saif, "clock": clock}


# OpenSTA takes the macros' read-data pins, whose only arcs run from the
# clock with no state function behind them, for register outputs of unknown
# activity, and keeps neither the SAIF's figure nor a set one, for them or
# for their loads. A combinational arc would carry the clock onto them
# instead. The read-data arcs are therefore left out of a copy of each macro
# Liberty in the work folder. Power takes no table from them.
def drop_group(text, marker):
    pieces = []
    position = 0
    while (found := text.find(marker, position)) >= 0:
        groups = list(re.finditer(r"timing\s*\(\s*\)\s*\{", text[position:found]))
        if not groups:
            raise CheckFailed(f"no timing group around {marker}")
        start = position + groups[-1].start()
        opening = position + groups[-1].end() - 1
        depth = 0
        for index in range(opening, len(text)):
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            if depth == 0:
                break
        pieces.append(text[position:start])
        position = index + 1
    pieces.append(text[position:])
    return "".join(pieces), len(pieces) - 1


def power_liberty(inputs, work):
    folder = work / "liberty"
    folder.mkdir(parents=True, exist_ok=True)
    libraries = []
    for library in inputs["liberty"]:
        if "sg13g2_sram" in str(library):
            text, arcs = drop_group(library.read_text(), "rising_edge")
            if arcs == 0:
                raise CheckFailed(f"{library}: no read-data arc")
            # Power runs side by side read these copies, so a copy is
            # replaced whole and only when it changes. The windows of one
            # check prepare them in threads of one process, so the scratch
            # file is named by process and thread.
            library = folder / library.name
            if not library.is_file() or library.read_text() != text:
                scratch = library.with_suffix(f".{os.getpid()}.{threading.get_ident()}.tmp")
                scratch.write_text(text)
                os.replace(scratch, library)
        libraries.append(library)
    return libraries


def power_environment(workload, inputs, spef, saif, work, folder, threads):
    return os.environ | {
        "POWER_THREADS": str(threads),
        "POWER_LIBERTY": ":".join(map(str, power_liberty(inputs, work))),
        "POWER_ODB": str(inputs["odb"]),
        "POWER_SPEF": str(spef),
        "POWER_SDC": str(need_file(ROOT / f"constraints/{workload['mode']}.sdc", f"{workload['mode']} constraints")),
        "POWER_SCOPE": "TOP/navelwort_tb/dut",
        "POWER_SAIF": str(saif),
        "POWER_CLOCK_PINS": str(folder / "clock_pins.tsv"),
    }


def power(name, workload, inputs, spef, saif, work, threads, macros):
    folder = work / name
    log = folder / "power.log"
    environment = power_environment(workload, inputs, spef, saif, work, folder, threads)
    command = ["openroad", "-threads", str(threads), "-no_init", "-no_splash", "-exit", str(HERE / "power.tcl")]
    text = run_logged(command, log, env=environment)
    annotation = parse_annotation(text, log)
    recorded = saif_instances(saif.read_text())
    annotation["clock_pins_checked"] = check_clock_pins(folder / "clock_pins.tsv", saif, recorded)
    activity = pin_activity(recorded, folder / "clock_pins.tsv")
    return parse_power(text, log), annotation, probe.parse_trace(text, log, keep=macros), activity


# OpenSTA gives the pins that it times as clock pins their clock's activity
# and drops the SAIF's. That is right only where the clock ran unstopped
# through the window, so each such pin's recorded transitions must match.
def check_clock_pins(listing, saif, recorded=None):
    need_file(listing, "clock pin list")
    if recorded is None:
        recorded = saif_instances(saif.read_text())
    checked = 0
    for line in listing.read_text().splitlines():
        instance, pin, density = line.split("\t")
        instance = instance.replace("\\", "")
        if (instance, pin) not in recorded:
            raise CheckFailed(f"{saif}: no clock pin {instance}/{pin}")
        toggles = recorded[(instance, pin)][0]
        if abs(toggles - float(density)) > 0.01 * float(density):
            raise CheckFailed(f"{saif}: {instance}/{pin} toggles {toggles:.4g} times a second, "
                              f"not at its clock's {float(density):.4g}")
        checked += 1
    return checked


# The pin activity that report_power used: the SAIF's, with the clock's
# transitions on the pins that OpenSTA times as clock pins.
def pin_activity(recorded, listing):
    activity = dict(recorded)
    for line in need_file(listing, "clock pin list").read_text().splitlines():
        try:
            instance, pin, density = line.split("\t")
            key = (instance.replace("\\", ""), pin)
            activity[key] = (float(density), recorded.get(key, (0.0, 0.5))[1])
        except ValueError:
            fail(f"{listing}: unparsed line {line!r}")
    return activity


# MACRO ENABLES
# The macros' clock pin power is taken again with the enable states that the
# probe counted in each cycle, and the difference to report_power's rows is
# added to its total.
def macro_correction(name, plan, counts, trace, activity):
    functional = WINDOWS[name]["mode"] == "func"
    probe.check_ports(plan, counts, activity, counts["cycles"], functional)
    rows = probe.macro_states(activity, trace, plan, counts, counts["cycles"])
    return sum(row[5] for row in rows), rows


# The decoding window lies inside the frame period, so the frame period must
# take at least the decoding window's energy.
def check_energy(windows, energy):
    frame_start, frame_end = windows["frame"]
    decode_start, decode_end = windows["decoding"]
    if not frame_start <= decode_start < decode_end <= frame_end:
        fail(f"the decoding window {decode_start:.3f} to {decode_end:.3f} ns does not lie inside the frame "
             f"period {frame_start:.3f} to {frame_end:.3f} ns")
    if energy["frame"] < energy["decoding"]:
        fail(f"the frame period takes {energy['frame']:.4f} uJ, less than the {energy['decoding']:.4f} uJ of "
             f"the decoding window inside it")


# SIGN-OFF

def signoff_figures(report, path):
    try:
        figures = report["figures"]
        power_mw = float(figures["power_mw"])
        pad_mw = float(figures["pad_power_mw"])
        items = report["checks"]["ir"]["items"]
        power_items = report["checks"]["power"]["items"]
    except (KeyError, TypeError, ValueError) as error:
        raise CheckFailed(f"{path}: no power or IR figure ({error})")

    rails = {}
    for item in items:
        if not item.get("name", "").startswith("drop/"):
            continue
        match = re.match(r"\s*([\d.]+) %", item.get("text", ""))
        if not match:
            raise CheckFailed(f"{path}: unparsed IR item {item}")
        rails[item["name"].split("/", 1)[1]] = float(match.group(1))
    if not rails:
        raise CheckFailed(f"{path}: no per-rail drop in the IR check")

    run = None
    for item in power_items:
        match = re.search(r" on the run (\S+),", item.get("text", ""))
        if item.get("name") == "total" and match:
            run = match.group(1)
    if run is None:
        raise CheckFailed(f"{path}: no workload named in the power check")
    return {"power_mw": power_mw, "pad_power_mw": pad_mw, "rails": rails, "run": run}


def main():
    parser = argparse.ArgumentParser(description="Power of the decoding, BIST and frame windows, the energy "
                                                 "of a frame and of decoding, and the static drop at 1.25 "
                                                 "times the heavier workload.")
    parser.add_argument("--design", default=os.environ.get("BUILD", str(ROOT / "build/navelwort")),
                        help="folder with 6_final.v and 6_final.odb")
    parser.add_argument("--signoff", default=str(ROOT / "build/signoff/navelwort"), help="sign-off output folder")
    parser.add_argument("--config", default=str(ROOT / "signoff/navelwort.toml"))
    parser.add_argument("--work", default=str(ROOT / "build/power/compare"))
    parser.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", "4")))
    args = parser.parse_args()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    try:
        inputs = read_inputs(args)
        signoff = signoff_figures(inputs["report"], inputs["report_path"])
        runs = bench_runs(inputs["bench"])
        period_ns = float(json.loads((ROOT / os.environ.get("DESIGN_JSON", "design.json")).read_text())["clocks"][0]["period_ns"])

        program = build_model(inputs, work, args.threads)
        plan, probe_program = probe_model(inputs, work, args.threads)
        macros = {port["macro"] for port in plan["ports"]}
        with ThreadPoolExecutor(max_workers=max(1, args.threads - 1)) as pool:
            jobs, probed = simulate_all(program, probe_program, inputs, runs, period_ns, work, pool)
            spef = extract(inputs, work)
            recorded = {name: job.result() for name, job in jobs.items()}
            counts = {name: found for job in probed for name, found in job.result().items()}

        saifs = {}
        for name, record in recorded.items():
            saifs[name], nets = fix_saif(record)
            print(f"{name}: window {record['start_ns']:.3f} to {record['end_ns']:.3f} ns, {nets} nets recorded")

        share = max(1, args.threads // len(WINDOWS))
        with ThreadPoolExecutor(max_workers=len(WINDOWS)) as pool:
            jobs = {name: pool.submit(power, name, workload, inputs, spef, saifs[name], work, share, macros)
                    for name, workload in WINDOWS.items()}
            results = {name: job.result() for name, job in jobs.items()}

        corrections = {}
        for name, (_, _, trace, activity) in results.items():
            corrections[name] = macro_correction(name, plan, counts[name], trace, activity)
    except CheckFailed as error:
        print(f"power_compare: FAIL: {error}")
        return 1

    # POWER PER WINDOW
    # OpenSTA's total with the macro correction added is the corrected total.
    # The drop check leaves the pads' own current out, so the ratio is taken
    # on the power without the pads.
    windows = {name: (record["start_ns"], record["end_ns"]) for name, record in recorded.items()}
    power_mw = {}
    for name, (groups, annotation, _, _) in results.items():
        correction = corrections[name][0]
        power_mw[name] = {"opensta_mw": groups["Total"][3], "macro_correction_mw": correction,
                          "corrected_mw": groups["Total"][3] + correction, "pad_mw": groups["Pad"][3],
                          "opensta_core_mw": groups["Total"][3] - groups["Pad"][3],
                          "corrected_core_mw": groups["Total"][3] + correction - groups["Pad"][3]}

    print()
    print(f"{'window':<10} {'from-to ns':>22} {'OpenSTA mW':>11} {'macro corr. mW':>15} {'corrected mW':>13} "
          f"{'pads mW':>9} {'core mW':>9} {'pins':>8}")
    for name, figures in power_mw.items():
        window = f"{windows[name][0]:.1f}-{windows[name][1]:.1f}"
        print(f"{name:<10} {window:>22} {figures['opensta_mw']:>11.3f} {figures['macro_correction_mw']:>+15.3f} "
              f"{figures['corrected_mw']:>13.3f} {figures['pad_mw']:>9.3f} {figures['corrected_core_mw']:>9.3f} "
              f"{results[name][1]['pins']:>8}")

    # ENERGY
    energy = {}
    for name in ENERGY_WINDOWS:
        span_ns = windows[name][1] - windows[name][0]
        figures = power_mw[name]
        energy[name] = {"span_ns": span_ns, "cycles": span_ns / period_ns, "total_mw": figures["corrected_mw"],
                        "opensta_total_mw": figures["opensta_mw"], "pad_mw": figures["pad_mw"],
                        "energy_uj": figures["corrected_mw"] * span_ns * 1e-6,
                        "opensta_energy_uj": figures["opensta_mw"] * span_ns * 1e-6}

    print()
    print(f"{'window':<10} {'span ns':>12} {'clk cycles':>11} {'corrected mW':>13} {'pads mW':>9} "
          f"{'energy uJ':>10} {'OpenSTA mW':>11} {'OpenSTA uJ':>11}")
    for name, figures in energy.items():
        print(f"{name:<10} {figures['span_ns']:>12.1f} {figures['cycles']:>11.1f} {figures['total_mw']:>13.3f} "
              f"{figures['pad_mw']:>9.3f} {figures['energy_uj']:>10.4f} {figures['opensta_total_mw']:>11.3f} "
              f"{figures['opensta_energy_uj']:>11.4f}")
    print("energy is taken from the corrected totals, OpenSTA's uncorrected figures are shown for comparison")

    failures = []
    try:
        check_energy(windows, {name: figures["energy_uj"] for name, figures in energy.items()})
        consistent = True
    except CheckFailed as error:
        failures.append(str(error))
        consistent = False
    if energy["frame"]["opensta_energy_uj"] < energy["decoding"]["opensta_energy_uj"]:
        print("note: OpenSTA's uncorrected frame energy is below the decoding window's, as expected from "
              "independent enable duties")

    # DROP
    # The drop is judged at 1.25 times the corrected power of the heavier
    # workload, since that is the current the grid carries. The sign-off
    # report's power is OpenSTA's, so OpenSTA's own ratio is printed beside it
    # as the like-for-like figure.
    heavier = max(WORKLOADS, key=lambda name: power_mw[name]["corrected_core_mw"])
    signoff_core = signoff["power_mw"] - signoff["pad_power_mw"]
    ratio = MARGIN * power_mw[heavier]["corrected_core_mw"] / signoff_core
    opensta_ratio = MARGIN * power_mw[heavier]["opensta_core_mw"] / signoff_core

    print()
    print(f"heavier workload: {heavier}")
    print(f"sign-off power: {signoff['power_mw']:.3f} mW on {signoff['run']}, {signoff_core:.3f} mW without pads")
    print(f"scale, corrected (judged): {MARGIN} x {power_mw[heavier]['corrected_core_mw']:.3f} / "
          f"{signoff_core:.3f} = {ratio:.4f}")
    print(f"scale, OpenSTA like for like: {MARGIN} x {power_mw[heavier]['opensta_core_mw']:.3f} / "
          f"{signoff_core:.3f} = {opensta_ratio:.4f}")

    print(f"{'rail':<6} {'sign-off %':>11} {'1.25x corrected %':>18} {'1.25x OpenSTA %':>16} {'limit %':>8}")
    for rail, drop in sorted(signoff["rails"].items()):
        scaled = drop * ratio
        print(f"{rail:<6} {drop:>11.4f} {scaled:>18.4f} {drop * opensta_ratio:>16.4f} {DROP_LIMIT_PCT:>8.2f}")
        if scaled > DROP_LIMIT_PCT:
            failures.append(f"{rail} drops {scaled:.3f}% at 1.25 times the corrected {heavier} power")

    table = inputs["config"].get("power", {})
    expected = WORKLOADS[heavier]
    named = (table.get("workload", "").strip(), table.get("from_ns"), table.get("to_ns"))
    if named != (expected["run"], expected["from"], expected["to"]):
        failures.append(f"[power] names workload {named[0]!r} from {named[1]!r} to {named[2]!r}, "
                        f"not the heavier {heavier} window ({expected['run']}, {expected['from']}, {expected['to']})")

    if signoff["run"] != named[0]:
        failures.append(f"the sign-off report's power comes from the run {signoff['run']}, not from "
                        f"the [power] workload {named[0]!r}")

    summary = {"heavier": heavier, "ratio": ratio, "opensta_ratio": opensta_ratio,
               "drop_basis": "corrected power of the heavier workload", "signoff": signoff,
               "design": {"netlist": str(inputs["netlist"]), "netlist_sha256": file_sha256(inputs["netlist"]),
                          "odb": str(inputs["odb"]), "odb_sha256": file_sha256(inputs["odb"])},
               "parasitics": {"spef": str(spef), "sha256": file_sha256(spef)},
               "period_ns": period_ns,
               "workloads": {name: {"start_ns": windows[name][0], "end_ns": windows[name][1],
                                    "mode": WINDOWS[name]["mode"], "saif": str(saifs[name]),
                                    "saif_sha256": file_sha256(saifs[name]), "groups_mw": groups,
                                    "core_mw": power_mw[name]["opensta_core_mw"], **power_mw[name],
                                    "cycles_counted": counts[name]["cycles"],
                                    "macro_ports": [dict(zip(("macro", "port", "clock_pin_mw", "independent_mw",
                                                              "per_cycle_mw", "difference_mw"), row))
                                                    for row in corrections[name][1]],
                                    "annotation": annotation}
                             for name, (groups, annotation, _, _) in results.items()},
               "energy": energy,
               "energy_consistent": consistent,
               "failures": failures}
    (work / "summary.json").write_text(json.dumps(summary, indent=1))

    for failure in failures:
        print(f"power_compare: FAIL: {failure}")
    if failures:
        return 1
    print("power_compare: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
