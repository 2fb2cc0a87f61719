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
BUILD = Path(os.environ.get("BUILD", ROOT / "build/navelwort"))
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
DESIGN = json.loads((ROOT / "design.json").read_text())
# The clock gate has only a state table in Liberty, so the unit benches'
# model of it stands in.
GATE_MODEL = ROOT / "tb/unit/gating_cell_model.sv"


def run(command, log, cwd=None):
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=cwd)
    if result.returncode != 0:
        tail = Path(log).read_text().splitlines()[-30:]
        print("\n".join(tail))
        sys.exit(f"scan_shift: {command[0]} failed, see {log}")


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain.")
    parser.add_argument("design", help="Verilog netlist (.v) or OpenROAD database (.odb)")
    parser.add_argument("--build", default=str(BUILD / "scan_shift"), help="work folder")
    parser.add_argument("--margin", type=int, default=64, help="pattern bits beyond the longest chain")
    args = parser.parse_args()
    threads = os.environ.get("THREADS", "4")
    build = Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    design = Path(args.design).resolve()
    if not design.exists():
        sys.exit(f"scan_shift: no file {design}")

    # NETLIST
    netlist = design
    if design.suffix == ".odb":
        netlist = build / "netlist.v"
        script = build / "write_netlist.tcl"
        script.write_text(f"read_db {design}\nwrite_verilog {netlist}\n")
        run(["openroad", "-exit", "-no_init", "-no_splash", str(script)], build / "write_netlist.log")

    # CHAINS
    # The trace gives each chain's length and parity. A chain that it cannot
    # finish is expected at the nominal length, a share of all scan flops,
    # and the simulation then shows what it does.
    chains_json = build / "chains.json"
    chains_json.unlink(missing_ok=True)
    subprocess.run([sys.executable, str(ROOT / "checks/scan_chains.py"), str(netlist), "--json", str(chains_json),
                    "--report", str(build / "scan_chains.txt")], stdout=subprocess.DEVNULL)
    if not chains_json.exists():
        sys.exit("scan_shift: the chain trace wrote no result")
    summary = json.loads(chains_json.read_text())
    traced = {chain["index"]: chain for chain in summary["chains"]}
    scan_flops = sum(chain["length"] for chain in summary["chains"]) + len(summary["off_chain"])
    nominal = round(scan_flops / 8)
    lengths = []
    parities = []
    for index in range(8):
        chain = traced.get(index)
        complete = chain is not None and chain["complete"] and chain["length"] > 0
        lengths.append(chain["length"] if complete else nominal)
        parities.append(chain["parity"] if complete else 0)
        if not complete:
            print(f"chain {index}: not traced to its end, expected at {nominal} flops")
    (build / "chains.svh").write_text(
        f"localparam int CHAIN_LENGTH [8] = '{{{', '.join(map(str, lengths))}}};\n"
        f"localparam bit CHAIN_PARITY [8] = '{{{', '.join(map(str, parities))}}};\n"
        f"localparam int MARGIN = {args.margin};\n")

    # CELL MODELS
    # Yosys writes the kit's cells from their Liberty functions. SRAMs are
    # left empty, since in shift their outputs reach only functional inputs
    # that scan_en deselects.
    models = build / "cells.v"
    libraries = [
        KIT / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
        KIT / "sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib",
    ]
    macros = [KIT / f"sg13g2_sram/lib/{macro}_typ_1p20V_25C.lib" for macro in DESIGN["macros"]]
    commands = [f"read_liberty -ignore_miss_func {library}" for library in libraries]
    commands += [f"read_liberty -lib {library}" for library in macros]
    commands += [f"write_verilog -noattr {models}", f"write_verilog -noattr -blackboxes {build / 'macros.v'}"]
    run(["yosys", "-q", "-p", "; ".join(commands)], build / "cells.log")

    # Cells that no Liberty describes (bond pads, pad fillers and corners)
    # get an empty module with their pins as inputs.
    known = set(re.findall(r"^module\s+(\w+)", models.read_text() + (build / "macros.v").read_text(), re.M))
    known.add("sg13g2_slgcp_1")
    text = netlist.read_text()
    stubs = {}
    for master, body in re.findall(r"^\s*(\w+)\s+\\?\S+\s*\((.*?)\);", text, re.M | re.S):
        if master in ("module", "input", "output", "wire", "assign") or master in known:
            continue
        stubs.setdefault(master, set()).update(re.findall(r"\.(\w+)\s*\(", body))
    stub_text = ""
    for master, pins in sorted(stubs.items()):
        ports = ", ".join(sorted(pins))
        stub_text += f"module {master} ({ports});\n" + "".join(f"  input {pin};\n" for pin in sorted(pins))
        stub_text += "endmodule\n"
    (build / "stubs.v").write_text(stub_text)

    # BUILD AND RUN
    sources = [netlist, models, build / "macros.v", build / "stubs.v", GATE_MODEL, HERE / "scan_shift_tb.sv"]
    command = ["verilator", "--binary", "--timing", "-j", threads, "--top-module", "scan_shift_tb",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
               "--Mdir", str(build / "obj"), f"-I{build}", "-o", "scan_shift", *map(str, sources)]
    run(command, build / "verilator.log")
    log = build / "simulation.log"
    result = subprocess.run([str(build / "obj/scan_shift")], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                            text=True)
    log.write_text(result.stdout)
    print(result.stdout, end="")
    passed = result.returncode == 0 and "SCAN SHIFT PASS" in result.stdout
    if not passed:
        sys.exit(f"scan_shift: failed, see {log}")


if __name__ == "__main__":
    main()
