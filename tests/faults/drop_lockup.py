#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with one lockup latch replaced by a buffer.")
    parser.add_argument("netlist", help="stitched Verilog netlist")
    parser.add_argument("output", help="netlist to write; may be the input")
    parser.add_argument("--latch", default="scan_lockup_3_0")
    args = parser.parse_args()

    # The chain keeps its length, so only the clock change without a latch
    # shows the fault.
    text = Path(args.netlist).read_text()
    instance = re.search(rf"^\s*sg13g2_dl\w+\s+{re.escape(args.latch)}\s*\((.*?)\);", text, re.S | re.M)
    if instance is None:
        sys.exit(f"drop_lockup: no latch {args.latch} in {args.netlist}")
    pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", instance.group(1)))
    if "D" not in pins or "Q" not in pins:
        sys.exit(f"drop_lockup: {args.latch} has no D or Q pin")
    buffer = f" sg13g2_buf_1 {args.latch} (.A({pins['D']} ),\n    .X({pins['Q']} ));"
    Path(args.output).write_text(text[:instance.start()] + buffer + text[instance.end():])
    print(f"drop_lockup: {args.latch} replaced by a buffer from {pins['D']} to {pins['Q']}")


if __name__ == "__main__":
    main()
