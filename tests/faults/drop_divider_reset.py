#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]


def main():
    parser = argparse.ArgumentParser(description="Copy the RTL with the out_clk divider's reset removed.")
    parser.add_argument("output", help="folder for the copy; design.json's files keep their paths under it")
    args = parser.parse_args()
    output = Path(args.output)
    for name in json.loads((ROOT / "design.json").read_text())["files"]:
        (output / name).parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(ROOT / name, output / name)

    # The divider then starts unknown and never leaves it, so out_clk is X.
    path = output / "rtl/output_formatter.sv"
    text = path.read_text()
    pattern = re.compile(r"always_ff @\(posedge clk or negedge rst_n\) begin\s*"
                         r"if \(!rst_n\) begin\s*clock_divider <= '0;\s*end else begin\s*"
                         r"(clock_divider <= [^;]*;)\s*end\s*end")
    text, count = pattern.subn(r"always_ff @(posedge clk) begin\n    \1\n  end", text)
    if count != 1:
        sys.exit(f"drop_divider_reset: the divider's reset was not found in {path}")
    path.write_text(text)
    print(f"drop_divider_reset: {path} has no divider reset")


if __name__ == "__main__":
    main()
