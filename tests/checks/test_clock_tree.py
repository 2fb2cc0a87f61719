import json
import subprocess
import sys
from pathlib import Path


sys.path.insert(0, str(Path(__file__).resolve().parent))
from shown import show  # noqa: E402

CHECK = Path(__file__).resolve().parents[2] / "checks" / "clock_tree" / "judge.py"
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
MODES = ["func", "bist", "shift", "capture"]


def group(clock, kind, mean, low, high, count=100):
    return {"clock": clock, "kind": kind, "count": count, "mean": mean, "min": low, "max": high}


def write_folder(folder, clk_max=3.9, sram_mean=2.9, skip=None):
    folder.mkdir(parents=True, exist_ok=True)
    for corner in CORNERS:
        for mode in MODES:
            path = folder / f"{corner}_{mode}.json"
            if (corner, mode) == skip:
                path.unlink(missing_ok=True)
                continue
            groups = [
                group("clk", "register", 3.7, 3.5, clk_max, 7500),
                group("clk", "sram", sram_mean, sram_mean - 0.05, sram_mean + 0.05, 36),
                group("ch_clk", "register", 1.5, 1.4, 1.6, 64),
                group("tck", "register", 1.2, 1.0, 1.3, 90),
            ]
            path.write_text(json.dumps({"corner": corner, "mode": mode, "groups": groups}))


def run_check(folder, expected):
    result = subprocess.run([sys.executable, str(CHECK), str(folder)], capture_output=True, text=True)
    show("test_clock_tree", folder.name, expected, result.returncode, result.stdout[-400:])
    return result.returncode


work = Path(sys.argv[1]) / "clock_tree"
failures = []

write_folder(work / "good")
if run_check(work / "good", "pass") != 0:
    failures.append("a tree within its targets fails")

# Registers spread by 0.8 ns
write_folder(work / "spread", clk_max=4.3)
if run_check(work / "spread", "fail") == 0:
    failures.append("a register spread of 0.8 ns passes")

# SRAM clock 1.9 ns ahead, as in run 006
write_folder(work / "early", sram_mean=1.8)
if run_check(work / "early", "fail") == 0:
    failures.append("an SRAM offset of 1.9 ns passes")

# One corner and mode missing
write_folder(work / "missing", skip=("slow_1p08V_125C", "shift"))
if run_check(work / "missing", "fail") == 0:
    failures.append("a missing report passes")

for failure in failures:
    print(f"test_clock_tree: {failure}")
print("test_clock_tree: " + ("FAIL" if failures else "PASS"))
sys.exit(1 if failures else 0)
