import argparse
import json
import sys
from pathlib import Path

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
MODES = ["func", "bist", "shift", "capture"]
JUDGED_CORNER = "slow_1p08V_125C"

# TARGETS
# Derived in the clocking document, section Targets, for the slow corner.
# Insertion counts from the clock pad's input to the register clock pin.
TARGETS = {
    ("clk", "insertion_max"): 4.2,
    ("clk", "spread"): 0.6,
    ("clk", "sram_offset_min"): 0.6,
    ("clk", "sram_offset_max"): 1.0,
    ("ch_clk", "spread"): 0.3,
    ("tck", "spread"): 0.5,
}

parser = argparse.ArgumentParser()
parser.add_argument("folder", help="folder with one CORNER_MODE.json a corner and mode")
parser.add_argument("--report", help="text report to write")
arguments = parser.parse_args()

lines = []
failures = []


def say(text):
    lines.append(text)
    print(text)


say(f"{'clock':7} {'corner':16} {'mode':8} {'sinks':>6} {'mean':>7} {'min':>7} {'max':>7} {'spread':>7} {'sram':>7} {'offset':>7}")
for corner in CORNERS:
    for mode in MODES:
        path = Path(arguments.folder) / f"{corner}_{mode}.json"
        try:
            data = json.loads(path.read_text())
            groups = {(group["clock"], group["kind"]): group for group in data["groups"]}
        except (OSError, ValueError, KeyError, TypeError) as error:
            failures.append(f"{path}: unreadable ({error})")
            continue
        if data.get("corner") != corner or data.get("mode") != mode:
            failures.append(f"{path}: holds {data.get('corner')} {data.get('mode')}")
            continue
        for clock in ["clk", "ch_clk", "tck"]:
            registers = groups.get((clock, "register"))
            if registers is None or registers["count"] == 0:
                failures.append(f"{corner} {mode}: no register of {clock}")
                continue
            spread = registers["max"] - registers["min"]
            sram = groups.get((clock, "sram"))
            offset = registers["mean"] - sram["mean"] if sram else None
            say(f"{clock:7} {corner:16} {mode:8} {registers['count']:6d} {registers['mean']:7.3f} "
                f"{registers['min']:7.3f} {registers['max']:7.3f} {spread:7.3f} "
                + (f"{sram['mean']:7.3f} {offset:7.3f}" if sram else f"{'-':>7} {'-':>7}"))
            if corner != JUDGED_CORNER:
                continue
            where = f"{clock} {corner} {mode}"
            limit = TARGETS.get((clock, "spread"))
            if limit is not None and spread > limit:
                failures.append(f"{where}: register spread {spread:.3f} ns over {limit} ns")
            limit = TARGETS.get((clock, "insertion_max"))
            if limit is not None and registers["max"] > limit:
                failures.append(f"{where}: insertion {registers['max']:.3f} ns over {limit} ns")
            if (clock, "sram_offset_min") in TARGETS:
                low = TARGETS[(clock, "sram_offset_min")]
                high = TARGETS[(clock, "sram_offset_max")]
                if offset is None:
                    failures.append(f"{where}: no SRAM clock pin")
                elif not low <= offset <= high:
                    failures.append(f"{where}: SRAM offset {offset:.3f} ns outside {low} to {high} ns")
        falling = groups.get(("tck", "falling"))
        if falling:
            say(f"{'tck/fall':7} {corner:16} {mode:8} {falling['count']:6d} {falling['mean']:7.3f} "
                f"{falling['min']:7.3f} {falling['max']:7.3f} {falling['max'] - falling['min']:7.3f}")

for failure in failures:
    say(f"FAIL {failure}")
say("clock tree: " + ("FAIL" if failures else "PASS"))
if arguments.report:
    Path(arguments.report).write_text("\n".join(lines) + "\n")
sys.exit(1 if failures else 0)
