import os
import shutil
import subprocess
import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent))
from shown import show  # noqa: E402

CHECK = Path(__file__).resolve().parents[2] / "checks" / "current_density.py"
LEF = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref" / "sg13g2_stdcell" / "lef" / "sg13g2_tech.lef"
CELL_LEF = LEF.with_name("sg13g2_stdcell.lef")
HEADER = "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current\n"

# Metal2 allows 2 mA per um and Via2 0.4 mA per cut in the kit's LEF, and
# each net gets one 1 um wide Metal2 strap.
STRAP_Y = {"VDD": 10.0, "VSS": 20.0}

# An inverter sits under a 0.44 um VDD followpin at y = 30 um. The upright
# part of its VDD pin is 0.26 um wide, and Metal1 allows 1 mA per um.
FOLLOWPIN_Y = 30.0
CELL_ORIGIN = (50.0, 26.22)
CELL_NAME = "u_pin_probe"
CELL_MASTER = "sg13g2_inv_1"


def write_database(path):
    database = odb.dbDatabase.create()
    odb.read_lef(database, str(LEF))
    odb.read_lef(database, str(CELL_LEF))
    tech = database.getTech()
    odb.dbChip.create(database, tech)
    block = odb.dbBlock.create(database.getChip(), "grid")
    for name, kind in (("VDD", "POWER"), ("VSS", "GROUND")):
        net = odb.dbNet.create(block, name)
        net.setSpecial()
        net.setSigType(kind)
        wire = odb.dbSWire.create(net, "ROUTED")
        y = round(STRAP_Y[name] * 1000)
        odb.dbSBox.create(wire, tech.findLayer("Metal2"), 0, y - 500, 100000, y + 500, "STRIPE")
        if name == "VDD":
            y = round(FOLLOWPIN_Y * 1000)
            odb.dbSBox.create(wire, tech.findLayer("Metal1"), 0, y - 220, 100000, y + 220, "FOLLOWPIN")
            cell = odb.dbInst.create(block, database.findMaster(CELL_MASTER), CELL_NAME)
            cell.setLocation(*(round(value * 1000) for value in CELL_ORIGIN))
            cell.setPlacementStatus("PLACED")
            cell.findITerm("VDD").connect(net)
    path.parent.mkdir(parents=True, exist_ok=True)
    odb.write_db(database, str(path))


def write_case(folder, database, rows):
    (folder / "layout").mkdir(parents=True, exist_ok=True)
    (folder / "ir").mkdir(parents=True, exist_ok=True)
    shutil.copy(database, folder / "layout" / "final.odb")
    for name in STRAP_Y:
        (folder / "ir" / f"{name}.current.csv").write_text(rows.get(name, ""))


def strap_rows(name, strap_ma, via_ma):
    y = STRAP_Y[name]
    return (HEADER
            + f"Metal2,10.0000,{y:.4f},Metal2,20.0000,{y:.4f},{strap_ma / 1000:.3e}\n"
            + f"Metal2,20.0000,{y:.4f},Metal3,20.0000,{y:.4f},{via_ma / 1000:.3e}\n")


def pin_rows(pin_ma):
    # the solver's diagonal join from the followpin to the middle of the
    # upright part of the pin, and on along the followpin
    x, y = CELL_ORIGIN
    return (f"Metal1,{x + 0.33:.4f},{FOLLOWPIN_Y:.4f},Metal1,{x + 0.46:.4f},{y + 3.1075:.4f},{pin_ma / 1000:.3e}\n"
            + f"Metal1,{x + 0.59:.4f},{FOLLOWPIN_Y:.4f},Metal1,{x + 5.0:.4f},{FOLLOWPIN_Y:.4f},{pin_ma / 1000:.3e}\n")


def run_check(folder, expected):
    command = ["openroad", "-python", "-exit", "-no_splash", str(CHECK), str(folder), "--lef", str(LEF)]
    result = subprocess.run(command, capture_output=True, text=True)
    show("test_current_density", folder.name, expected, result.returncode, result.stdout)
    return result.returncode, result.stdout


work = Path(sys.argv[1])
database = work / "current_grid.odb"
write_database(database)
good_rows = {name: strap_rows(name, 1.0, 0.1) for name in STRAP_Y}
# 0.1 mA in the 0.26 um pin is 38% of the limit
good_rows["VDD"] += pin_rows(0.1)

cases = {
    # 1.5 mA in 1 um of Metal2 is 75% of the limit
    "segment_at_75pct": {**good_rows, "VDD": strap_rows("VDD", 1.5, 0.1)},
    # 0.3 mA through one Via2 cut is 75% of the limit
    "via_at_75pct": {**good_rows, "VSS": strap_rows("VSS", 1.0, 0.3)},
    "unparsed_line": {**good_rows, "VDD": strap_rows("VDD", 1.0, 0.1) + "Metal2,30.0000,abc,Metal2\n"},
    "unknown_layer": {**good_rows, "VDD": strap_rows("VDD", 1.0, 0.1).replace("Metal3", "Metal9")},
    "empty_file": {**good_rows, "VSS": ""},
    "header_only": {**good_rows, "VSS": HEADER},
    "off_the_strap": {**good_rows, "VDD": strap_rows("VDD", 1.0, 0.1).replace("20.0000,10.0000", "200.0000,10.0000", 1)},
    # 0.2 mA in the 0.26 um pin is 77% of the limit, and 45% in the followpin
    "cell_pin_at_77pct": {**good_rows, "VDD": strap_rows("VDD", 1.0, 0.1) + pin_rows(0.2)},
}

failed = []
for name, rows in cases.items():
    folder = work / f"current_{name}"
    write_case(folder, database, rows)
    code, output = run_check(folder, "fail")
    if code != 1:
        failed.append(f"{name} passed")
    if name == "cell_pin_at_77pct" and f"of {CELL_NAME} ({CELL_MASTER})" not in output:
        failed.append(f"{name} does not name the cell")

folder = work / "current_good"
write_case(folder, database, good_rows)
code, output = run_check(folder, "pass")
if code != 0:
    failed.append("good grid failed")
if "cell supply pins of 1 instances: Metal1 2" not in output:
    failed.append("good grid does not list the cell pin shapes")

folder = work / "current_no_database"
write_case(folder, database, good_rows)
(folder / "layout" / "final.odb").unlink()
if run_check(folder, "fail")[0] != 1:
    failed.append("missing database passed")

assert not failed, ", ".join(failed)
print("test_current_density: PASS")
