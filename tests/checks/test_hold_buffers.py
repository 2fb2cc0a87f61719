import os
import subprocess
import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent))
from shown import show  # noqa: E402

CHECK = Path(__file__).resolve().parents[2] / "checks" / "hold_buffers.py"
LEF = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref" / "sg13g2_stdcell" / "lef"


def write_database(path, hold, other, fill):
    database = odb.dbDatabase.create()
    odb.read_lef(database, str(LEF / "sg13g2_tech.lef"))
    library = odb.read_lef(database, str(LEF / "sg13g2_stdcell.lef"))
    odb.dbChip.create(database, database.getTech())
    block = odb.dbBlock.create(database.getChip(), "cells")
    buffer = library.findMaster("sg13g2_buf_1")
    for index in range(hold):
        odb.dbInst.create(block, buffer, f"hold{index + 1}")
    for index in range(other):
        odb.dbInst.create(block, buffer, f"logic_{index}")
    for index in range(fill):
        odb.dbInst.create(block, library.findMaster("sg13g2_fill_8"), f"FILLER_{index}")
        odb.dbInst.create(block, library.findMaster("sg13g2_decap_8"), f"DECAP_{index}")
    odb.dbInst.create(block, library.findMaster("sg13g2_antennanp"), "ANTENNA_1")
    odb.write_db(database, str(path))


def run_check(path, expected):
    command = ["openroad", "-python", "-exit", "-no_splash", str(CHECK), str(path)]
    result = subprocess.run(command, capture_output=True, text=True)
    show("test_hold_buffers", path.name, expected, result.returncode, result.stdout)
    return result.returncode


work = Path(sys.argv[1])
work.mkdir(parents=True, exist_ok=True)

# 9 hold buffers among 100 equal cells, with fill and decap that would bring
# the share under 8% if they were counted
bad = work / "hold_bad.odb"
write_database(bad, hold=9, other=91, fill=100)

good = work / "hold_good.odb"
write_database(good, hold=7, other=93, fill=100)

bad_code = run_check(bad, "fail")
missing_code = run_check(work / "hold_missing.odb", "fail")
good_code = run_check(good, "pass")
assert bad_code == 1, f"hold buffers passed a 9% share (exit {bad_code})"
assert missing_code == 1, f"hold buffers passed a missing database (exit {missing_code})"
assert good_code == 0, f"hold buffers failed a 7% share (exit {good_code})"
print("test_hold_buffers: PASS")
