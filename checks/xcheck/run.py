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
DESIGN = json.loads((ROOT / os.environ.get("DESIGN_JSON", "design.json")).read_text())

# The kit's simulation models: cells with their primitives, pads, and the
# SRAMs on their shared behavioural cores.
KIT_MODELS = [
    KIT / "sg13g2_stdcell/verilog/sg13g2_udp.v",
    KIT / "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    KIT / "sg13g2_io/verilog/sg13g2_io.v",
    *[KIT / f"sg13g2_sram/verilog/{macro}.v" for macro in DESIGN["macros"]],
    KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    KIT / "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]


def run(command, log):
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT)
    return result.returncode


def main():
    parser = argparse.ArgumentParser(description="Four-state reset check of the control outputs.")
    parser.add_argument("design", nargs="?", help="Verilog netlist (.v) or OpenROAD database (.odb); "
                                                  "the RTL when left out")
    parser.add_argument("--rtl-root", default=str(ROOT), help="folder holding design.json's RTL files")
    parser.add_argument("--build", default=str(BUILD / "xcheck"), help="work folder")
    args = parser.parse_args()
    build = Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)

    # SOURCES
    if args.design is None:
        sources = [Path(args.rtl_root).resolve() / name for name in DESIGN["files"]]
        kind = f"RTL from {Path(args.rtl_root).resolve()}"
    else:
        design = Path(args.design).resolve()
        if not design.exists():
            sys.exit(f"xcheck: no file {design}")
        netlist = design
        if design.suffix == ".odb":
            netlist = build / "netlist.v"
            script = build / "write_netlist.tcl"
            script.write_text(f"read_db {design}\nwrite_verilog {netlist}\n")
            if run(["openroad", "-exit", "-no_init", "-no_splash", str(script)], build / "write_netlist.log"):
                sys.exit(f"xcheck: could not write {netlist}, see {build / 'write_netlist.log'}")

        # Bond pads have no model in the kit; they only join a pad to its port.
        masters = set(re.findall(r"^\s*(bondpad_\w+)\s", netlist.read_text(), re.M))
        stubs = build / "stubs.v"
        stubs.write_text("".join(f"module {master} (pad);\n  inout pad;\nendmodule\n" for master in sorted(masters)))
        sources = [netlist, stubs]
        kind = f"netlist {design}"
    missing = [str(path) for path in sources + KIT_MODELS if not path.exists()]
    if missing:
        sys.exit(f"xcheck: missing {', '.join(missing)}")

    # COMPILE AND RUN
    # Concurrent assertions are left to the bench, since Icarus supports only
    # some of them.
    binary = build / "xcheck.vvp"
    command = ["iverilog", "-g2012", "-gsupported-assertions", "-o", str(binary), "-s", "xcheck_tb",
               *map(str, sources), *map(str, KIT_MODELS), str(HERE / "xcheck_tb.sv")]
    if run(command, build / "compile.log"):
        print("\n".join((build / "compile.log").read_text().splitlines()[-20:]))
        sys.exit(f"xcheck: compilation failed, see {build / 'compile.log'}")
    result = subprocess.run(["vvp", "-n", str(binary)], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (build / "simulation.log").write_text(result.stdout)
    print(f"xcheck: {kind}")
    print(result.stdout, end="")
    if result.returncode != 0 or "XCHECK PASS" not in result.stdout:
        sys.exit(f"xcheck: failed, see {build / 'simulation.log'}")


if __name__ == "__main__":
    main()
