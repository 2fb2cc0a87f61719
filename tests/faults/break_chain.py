#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with one scan chain cut open.")
    parser.add_argument("netlist", help="stitched Verilog netlist")
    parser.add_argument("output", help="netlist to write")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--position", type=int, default=100, help="flop of the chain whose scan input is cut")
    args = parser.parse_args()

    # The chain's flops in order, from the trace of the good netlist.
    trace = Path(args.output).with_suffix(".chains.json")
    trace.unlink(missing_ok=True)
    subprocess.run([sys.executable, str(ROOT / "checks/scan_chains.py"), args.netlist, "--json", str(trace)],
                   stdout=subprocess.DEVNULL)
    if not trace.exists():
        sys.exit(f"break_chain: the chain trace of {args.netlist} wrote no result")
    chains = {chain["index"]: chain for chain in json.loads(trace.read_text())["chains"]}
    if args.chain not in chains or len(chains[args.chain]["elements"]) <= args.position:
        sys.exit(f"break_chain: chain {args.chain} has no element {args.position}")
    victim = chains[args.chain]["elements"][args.position]

    # Its scan data input is tied low, so everything before it is lost.
    text = Path(args.netlist).read_text()
    escaped = re.escape(victim)
    instance = re.search(rf"(\s\\?{escaped}\s*\()(.*?)(\);)", text, re.S)
    if instance is None:
        sys.exit(f"break_chain: no instance {victim} in {args.netlist}")
    body, count = re.subn(r"\.SCD\s*\([^()]*\)", ".SCD(1'b0)", instance.group(2))
    if count != 1:
        sys.exit(f"break_chain: {victim} has {count} scan data pins")
    Path(args.output).write_text(text[:instance.start(2)] + body + text[instance.end(2):])
    print(f"break_chain: scan input of {victim}, element {args.position} of chain {args.chain}, tied low")


if __name__ == "__main__":
    main()
