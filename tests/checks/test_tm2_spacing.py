import subprocess
import sys
from pathlib import Path

import klayout.db as kdb

sys.path.insert(0, str(Path(__file__).resolve().parent))
from shown import show  # noqa: E402

CHECK = Path(__file__).resolve().parents[2] / "checks" / "tm2_spacing.py"
TOP_METAL2 = (134, 0)


def write_lines(path, lines):
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("lines")
    layer = layout.layer(*TOP_METAL2)
    for left, bottom, right, top_edge in lines:
        top.shapes(layer).insert(kdb.DBox(left, bottom, right, top_edge))
    layout.write(str(path))


def run_check(path, expected):
    result = subprocess.run([sys.executable, str(CHECK), str(path)], capture_output=True, text=True)
    show("test_tm2_spacing", path.name, expected, result.returncode, result.stdout)
    return result.returncode


work = Path(sys.argv[1])
work.mkdir(parents=True, exist_ok=True)

# Two 6 um lines 4 um apart over 60 um
bad = work / "tm2_bad.gds"
write_lines(bad, [(0, 0, 60, 6), (0, 10, 60, 16)])

# The same lines 5 um apart, and 4 um apart over only 40 um
good = work / "tm2_good.gds"
write_lines(good, [(0, 0, 60, 6), (0, 11, 60, 17), (100, 0, 140, 6), (100, 10, 140, 16)])

# A 2 um line 4 um from a 6 um line over 60 um
narrow = work / "tm2_narrow.gds"
write_lines(narrow, [(0, 0, 60, 6), (0, 10, 60, 12)])

bad_code = run_check(bad, "fail")
narrow_code = run_check(narrow, "fail")
missing_code = run_check(work / "tm2_missing.gds", "fail")
good_code = run_check(good, "pass")
assert bad_code == 1, f"tm2 spacing passed two 6 um lines 4 um apart over 60 um (exit {bad_code})"
assert narrow_code == 1, f"tm2 spacing passed a 2 um line 4 um from a 6 um line (exit {narrow_code})"
assert missing_code == 1, f"tm2 spacing passed a missing GDS (exit {missing_code})"
assert good_code == 0, f"tm2 spacing failed legal lines (exit {good_code})"
print("test_tm2_spacing: PASS")
