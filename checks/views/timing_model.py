#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
DESIGN = json.loads((ROOT / "design.json").read_text())
TOP = DESIGN["top"]

IO_CORNER = {"slow_1p08V_125C": "slow_1p08V_3p0V_125C", "typ_1p20V_25C": "typ_1p2V_3p3V_25C",
             "fast_1p32V_m40C": "fast_1p32V_3p6V_m40C"}
SRAM_CORNER = {"slow_1p08V_125C": "slow_1p08V_125C", "typ_1p20V_25C": "typ_1p20V_25C",
               "fast_1p32V_m40C": "fast_1p32V_m55C"}

# A model slack may differ from the design's by 2% of the clk period, the
# margin that the run record allows a slack.
TOLERANCE_NS = 0.02 * DESIGN["clocks"][0]["period_ns"]


# NETLIST
def netlist_ports(path):
    text = Path(path).read_text()
    module = re.search(rf"^module\s+{TOP}\b.*?;(.*?)^endmodule", text, re.S | re.M)
    if module is None:
        sys.exit(f"timing_model: no module {TOP} in {path}")
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);",
                                              module.group(1), re.M):
        for name in (item.strip() for item in names.split(",")):
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for index in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{index}]"] = direction
            else:
                ports[name] = direction
    return ports


def lef_supplies(path):
    text = Path(path).read_text()
    supplies = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M):
        use = re.search(r"\bUSE\s+(\w+)", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            supplies[name] = use.group(1)
    return supplies


# LIBERTY
def liberty_pins(path):
    # Pins and pg_pins of the one cell, with their attributes, read from the
    # text. OpenSTA reads the timing below.
    text = re.sub(r"/\*.*?\*/", " ", Path(path).read_text(), flags=re.S)
    voltages = dict(re.findall(r"voltage_map\s*\(\s*(\w+)\s*,\s*([-\d.eE]+)\s*\)", text))
    pins = {}
    pg_pins = {}
    for match in re.finditer(r'\b(pin|pg_pin)\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text):
        kind, name = match.groups()
        depth = 0
        for end in range(match.end() - 1, len(text)):
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            if depth == 0:
                break
        start = match.end()
        body = text[start:end]
        attributes = dict(re.findall(r"^\s*(\w+)\s*:\s*\"?([^;\"\n]+?)\"?\s*;", body, re.M))
        (pg_pins if kind == "pg_pin" else pins)[name] = attributes
    return voltages, pins, pg_pins


def structure(liberty, ports, supplies):
    problems = []
    voltages, pins, pg_pins = liberty_pins(liberty)
    for name, use in supplies.items():
        wanted = "primary_power" if use == "POWER" else "primary_ground"
        if name in pins:
            problems.append(f"supply {name} is a signal pin")
        if name not in pg_pins:
            problems.append(f"supply {name} has no pg_pin")
            continue
        if pg_pins[name].get("pg_type") != wanted:
            problems.append(f"pg_pin {name} is of pg_type {pg_pins[name].get('pg_type')}, not {wanted}")
        if pg_pins[name].get("voltage_name") not in voltages:
            problems.append(f"pg_pin {name} has no voltage_map for {pg_pins[name].get('voltage_name')}")
    for name, direction in ports.items():
        if name not in pins:
            problems.append(f"port {name} has no pin")
        elif pins[name].get("direction") != direction:
            problems.append(f"pin {name} is {pins[name].get('direction')}, the netlist's port {direction}")
        elif pins[name].get("related_power_pin") not in pg_pins or pins[name].get("related_ground_pin") not in pg_pins:
            problems.append(f"pin {name} is not related to a pg_pin")
    for name in sorted(set(pins) - set(ports)):
        problems.append(f"pin {name} is no port of the netlist")
    return problems


# TIMING
REPORT = """
foreach port [get_ports *] {
  set name [get_full_name $port]
  set dir [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  foreach delay {max min} {
    foreach path [find_timing_paths $dir $port -path_delay $delay -group_path_count 1] {
      puts "SLACK $name $delay [get_property $path slack]"
    }
  }
}
puts "REPORT DONE"
"""


def sta_session(work, name, lines, threads):
    script = work / f"{name}.tcl"
    script.write_text("\n".join(lines) + REPORT)
    log = work / f"{name}.log"
    with open(log, "w") as output:
        code = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", str(threads), "-exit", str(script)],
                              stdout=output, stderr=subprocess.STDOUT).returncode
    text = log.read_text()
    errors = [line for line in text.splitlines() if re.match(r"(Error|\[ERROR)", line)]
    if code != 0 or errors or "REPORT DONE" not in text:
        print("\n".join(text.splitlines()[-15:]))
        sys.exit(f"timing_model: OpenSTA failed in {name}, see {log}")
    slacks = {}
    for port, delay, slack in re.findall(r"^SLACK (\S+) (max|min) (\S+)$", text, re.M):
        slacks[(port, delay)] = min(float(slack), slacks.get((port, delay), float("inf")))
    return slacks, text


def wrapper(netlist, path):
    # A top of one instance of the model, with the netlist's port
    # declarations, buses as buses.
    text = Path(netlist).read_text()
    module = re.search(rf"^module\s+{TOP}\b.*?;(.*?)^endmodule", text, re.S | re.M)
    declarations = re.findall(r"^\s*((?:input|output|inout)\s*(?:\[\d+:\d+\])?\s*([^;]+));", module.group(1), re.M)
    names = [name.strip() for _, names in declarations for name in names.split(",")]
    lines = [f"module {TOP}_socket ({', '.join(names)});"]
    lines += [f"  {declaration};" for declaration, _ in declarations]
    lines.append(f"  {TOP} u_chip ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Liberty views against the final netlist with its parasitics.")
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--liberty", help="late model to judge instead of the view, for one corner")
    parser.add_argument("--early-liberty", help="early model to judge instead of the view, for one corner")
    parser.add_argument("--build", required=True, help="work folder")
    parser.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", "4")))
    args = parser.parse_args()
    views = Path(args.views).resolve()
    work = Path(args.build).resolve()
    work.mkdir(parents=True, exist_ok=True)
    if (args.liberty or args.early_liberty) and len(args.corners) != 1:
        sys.exit("timing_model: --liberty and --early-liberty go with exactly one corner")

    netlist = views / f"{TOP}.v"
    lef = views / f"{TOP}.lef"
    for path in (netlist, lef):
        if not path.exists():
            sys.exit(f"timing_model: no file {path}")
    ports = netlist_ports(netlist)
    supplies = lef_supplies(lef)
    if not supplies:
        sys.exit(f"timing_model: no supply pins in {lef}")
    wrapper(netlist, work / "socket.v")

    failures = 0
    lines = []
    for corner in args.corners:
        if corner not in IO_CORNER:
            sys.exit(f"timing_model: unknown corner {corner}")
        liberty = Path(args.liberty).resolve() if args.liberty else views / f"{TOP}_{corner}.lib"
        early = Path(args.early_liberty).resolve() if args.early_liberty else views / f"{TOP}_{corner}_early.lib"
        spef = views / f"{TOP}_{corner}.spef"
        for path in (liberty, early, spef):
            if not path.exists():
                sys.exit(f"timing_model: no file {path}")

        # STRUCTURE
        for model in (liberty, early):
            problems = structure(model, ports, supplies)
            for problem in problems:
                lines.append(f"{corner}: {model.name}: {problem}")
            failures += len(problems)

        # DESIGN AND MODEL
        kit = [KIT / f"sg13g2_stdcell/lib/sg13g2_stdcell_{corner}.lib",
               KIT / f"sg13g2_io/lib/sg13g2_io_{IO_CORNER[corner]}.lib",
               *[KIT / f"sg13g2_sram/lib/{macro}_{SRAM_CORNER[corner]}.lib" for macro in DESIGN["macros"]]]
        common = [f"set constraint_dir {ROOT / 'constraints'}"]
        design, _ = sta_session(work, f"design_{corner}", common + [
            *[f"read_liberty {path}" for path in kit],
            f"read_verilog {netlist}", f"link_design {TOP}",
            f"read_spef {spef}",
            "set model_side 0", f"source {HERE / 'port_timing.tcl'}"], args.threads)
        model, model_log = sta_session(work, f"model_{corner}", common + [
            f"read_liberty {kit[0]}", f"read_liberty -max {liberty}", f"read_liberty -min {early}",
            f"read_verilog {work / 'socket.v'}", f"link_design {TOP}_socket",
            "set model_side 1", f"source {HERE / 'port_timing.tcl'}"], args.threads)
        warnings = [line for line in model_log.splitlines()
                    if re.match(r"Warning", line) and (liberty.name in line or early.name in line)]
        for warning in warnings:
            lines.append(f"{corner}: {warning}")
        failures += len(warnings)

        # COMPARISON
        lines.append(f"{corner}: port, check, design slack, model slack, difference (ns)")
        for key in sorted(set(design) | set(model)):
            port, delay = key
            check = ("setup" if delay == "max" else "hold") if ports.get(port) == "input" else delay
            if key not in model:
                lines.append(f"  {port:14} {check:5} {design[key]:9.3f} {'none':>9}  FAIL, no arc in the model")
                failures += 1
                continue
            if key not in design:
                lines.append(f"  {port:14} {check:5} {'none':>9} {model[key]:9.3f}  FAIL, no path in the design")
                failures += 1
                continue
            difference = model[key] - design[key]
            verdict = "ok" if abs(difference) <= TOLERANCE_NS else "FAIL"
            failures += verdict == "FAIL"
            lines.append(f"  {port:14} {check:5} {design[key]:9.3f} {model[key]:9.3f} {difference:+8.3f}  {verdict}")

    lines.append(f"tolerance {TOLERANCE_NS:.3f} ns")
    text = "\n".join(lines) + "\n"
    (work / "timing_model.txt").write_text(text)
    print(text, end="")
    print(f"VIEWS TIMING {'FAIL' if failures else 'PASS'}: {failures} problems")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
