import re
import subprocess
import sys
from pathlib import Path

import klayout.db as kdb

CHECK = Path(__file__).resolve().parents[2] / "checks" / "gds_masks.py"

ACTIV_FILL = (1, 22)
METAL4_FILL = (50, 22)
METAL2_FILL = (10, 22)
MAY_CHANGE = ["8/0", "8/22", "19/0", "10/0", "10/22", "29/0", "30/0", "30/22"]

BASE = {
    "reverse": False,
    "activ_fill_x": 30.0,
    "metal4_fill_x": 30.0,
    "metal2_fill_x": 30.0,
    "metal2_wire_end": 40.0,
    "metal4_wire_end": 40.0,
    "second_via_x": 20.0,
    "second_via_cell": "VIA_M1M2_1",
    "inverter_x": 10.0,
    "third_inverter": False,
    "bitcell_gate_x": 0.2,
}


# SMALL CHIP
def write_chip(path, **changes):
    settings = dict(BASE, **changes)
    layout = kdb.Layout()
    layout.dbu = 0.001

    vias = sorted({"VIA_M1M2_1", settings["second_via_cell"]})
    names = ["bitcell", "sram", "sg13g2_inv_1", *vias, "chip"]
    if settings["reverse"]:
        names.reverse()
    cells = {name: layout.create_cell(name) for name in names}

    def box(cell, layer, left, bottom, right, top):
        cells[cell].shapes(layout.layer(*layer)).insert(kdb.DBox(left, bottom, right, top))

    def place(parent, child, x, y, rotation=0, columns=1, rows=1):
        trans = kdb.DCplxTrans(1, rotation, False, x, y)
        if columns == 1 and rows == 1:
            instance = kdb.DCellInstArray(cells[child].cell_index(), trans)
        else:
            instance = kdb.DCellInstArray(cells[child].cell_index(), trans, kdb.DVector(1, 0),
                                          kdb.DVector(0, 2), columns, rows)
        cells[parent].insert(instance)

    gate = settings["bitcell_gate_x"]
    box("bitcell", (1, 0), 0, 0, 0.8, 1.6)
    box("bitcell", (5, 0), gate, 0, gate + 0.13, 1.6)
    box("bitcell", (10, 0), 0, 0.6, 0.8, 0.8)

    place("sram", "bitcell", 0, 0, columns=4, rows=2)
    box("sram", (50, 0), 0, 0, 4, 0.5)
    box("sram", (10, 2), 0, 3.5, 0.3, 3.8)
    cells["sram"].shapes(layout.layer(10, 25)).insert(kdb.DText("Q", kdb.DTrans(0.1, 3.6)))

    box("sg13g2_inv_1", (1, 0), 0.2, 0.3, 1.6, 1.0)
    box("sg13g2_inv_1", (5, 0), 0.8, 0.1, 0.93, 3.2)
    box("sg13g2_inv_1", (8, 0), 0.1, 1.5, 0.4, 2.2)
    box("sg13g2_inv_1", (8, 2), 0.1, 1.5, 0.4, 2.2)

    for via in vias:
        box(via, (8, 0), -0.15, -0.15, 0.15, 0.15)
        box(via, (19, 0), -0.095, -0.095, 0.095, 0.095)
        box(via, (10, 0), -0.15, -0.15, 0.15, 0.15)

    place("chip", "sg13g2_inv_1", settings["inverter_x"], 10)
    place("chip", "sg13g2_inv_1", 14, 10, rotation=180)
    if settings["third_inverter"]:
        place("chip", "sg13g2_inv_1", 14, 14)
    place("chip", "sram", 50, 50)
    place("chip", "VIA_M1M2_1", 5, 5)
    place("chip", settings["second_via_cell"], settings["second_via_x"], 5)

    metal2 = kdb.DPath([kdb.DPoint(0, 5), kdb.DPoint(settings["metal2_wire_end"], 5)], 0.2)
    cells["chip"].shapes(layout.layer(10, 0)).insert(metal2)
    box("chip", (50, 0), 0, 20, settings["metal4_wire_end"], 20.2)

    for layer, x in ((ACTIV_FILL, settings["activ_fill_x"]), (METAL4_FILL, settings["metal4_fill_x"]),
                     (METAL2_FILL, settings["metal2_fill_x"])):
        box("chip", layer, x, 30, x + 1.2, 31.2)
        box("chip", layer, 0, 30, 1.2, 31.2)

    layout.write(str(path))


def cell_order(path):
    layout = kdb.Layout()
    layout.read(str(path))
    return [cell.name for cell in layout.each_cell()]


# RUNNING THE CHECK
def run(*arguments):
    result = subprocess.run([sys.executable, str(CHECK), *map(str, arguments)], capture_output=True, text=True)
    output = result.stdout + result.stderr
    match = re.search(r"layer/datatypes differing: (.*)$", output, re.M)
    named = set(match.group(1).split()) if match else set()
    return result.returncode, named, output


outcomes = []


def expect(case, arguments, passes, named=()):
    code, found, output = run(*arguments)
    good = (code == 0) == passes and found == set(named)
    got = "PASS" if code == 0 else f"FAIL (exit {code})"
    if found:
        got += " naming " + " ".join(sorted(found))
    wanted = "PASS" if passes else "FAIL"
    if named:
        wanted += " naming " + " ".join(sorted(named))
    print(f"{'ok ' if good else 'BAD'} {case}: expected {wanted}, got {got}")
    if not good:
        print("    " + output.replace("\n", "\n    "))
    outcomes.append(good)


work = Path(sys.argv[1]) / "gds_masks"
work.mkdir(parents=True, exist_ok=True)

# INPUTS
base = work / "base.gds"
write_chip(base)
digest = work / "base_masks.txt"

rewrite = work / "rewrite.gds"
write_chip(rewrite, reverse=True)
if cell_order(rewrite) == cell_order(base):
    sys.exit("test_gds_masks: the re-write kept the cell order, so it shows nothing")

renamed_via = work / "renamed_via.gds"
write_chip(renamed_via, second_via_cell="VIA_M1M2_2")

activ_fill = work / "activ_fill_moved.gds"
write_chip(activ_fill, activ_fill_x=30.005)

metal4_fill = work / "metal4_fill_moved.gds"
write_chip(metal4_fill, metal4_fill_x=30.001)

metal_only = work / "metal_only.gds"
write_chip(metal_only, metal2_wire_end=42.0, second_via_x=21.0, metal2_fill_x=33.0)

metal4_wire = work / "metal4_wire.gds"
write_chip(metal4_wire, metal4_wire_end=40.001)

inverter = work / "inverter_moved.gds"
write_chip(inverter, inverter_x=10.48)

added_inverter = work / "inverter_added.gds"
write_chip(added_inverter, third_inverter=True)

bitcell = work / "bitcell_gate_moved.gds"
write_chip(bitcell, bitcell_gate_x=0.201)

unreadable = work / "unreadable.gds"
unreadable.write_text("not a stream file\n")
no_layers = work / "no_layers_masks.txt"
missing_layer = work / "missing_layer_masks.txt"
damaged = work / "damaged_masks.txt"

# CASES
expect("digest of the base chip", ["digest", base, "--out", digest, "--source", "the test chip"], True)
lines = digest.read_text().splitlines()
no_layers.write_text("\n".join(line for line in lines if not line.startswith("layer ")) + "\n")
missing_layer.write_text("\n".join(line for line in lines if not line.startswith("layer 50/22 ")) + "\n")
damaged.write_text("\n".join(line.replace("layer 5/0 ", "layer 5:0 ") for line in lines) + "\n")

expect("check, re-written with the cells in another order", ["check", rewrite, "--digest", digest], True)
expect("check, second via from another VIA_ cell of the same shapes",
       ["check", renamed_via, "--digest", digest], True)
expect("check, Activ fill moved 5 nm", ["check", activ_fill, "--digest", digest], False, ["1/22"])
expect("compare, Activ fill moved 5 nm", ["compare", base, activ_fill, "--may-change", *MAY_CHANGE],
       False, ["1/22"])
expect("check, Metal4 fill moved 1 nm", ["check", metal4_fill, "--digest", digest], False, ["50/22"])
expect("compare, Metal4 fill moved 1 nm", ["compare", base, metal4_fill, "--may-change", *MAY_CHANGE],
       False, ["50/22"])
expect("compare, Metal2 wire, Via1 via and Metal2 fill changed",
       ["compare", base, metal_only, "--may-change", *MAY_CHANGE], True)
expect("check, Metal2 wire, Via1 via and Metal2 fill changed", ["check", metal_only, "--digest", digest],
       False, ["8/0", "10/0", "10/22", "19/0"])
expect("compare, Metal4 wire 1 nm longer", ["compare", base, metal4_wire, "--may-change", *MAY_CHANGE],
       False, ["50/0"])
expect("compare, inverter moved one site", ["compare", base, inverter, "--may-change", *MAY_CHANGE],
       False, ["1/0", "5/0", "8/2"])
expect("compare, inverter added", ["compare", base, added_inverter, "--may-change", *MAY_CHANGE],
       False, ["1/0", "5/0", "8/2"])
expect("check, gate moved 1 nm inside a cell of the SRAM", ["check", bitcell, "--digest", digest],
       False, ["5/0"])
expect("check, missing GDS", ["check", work / "missing.gds", "--digest", digest], False)
expect("check, unreadable GDS", ["check", unreadable, "--digest", digest], False)
expect("check, missing digest", ["check", base, "--digest", work / "missing_masks.txt"], False)
expect("check, digest without layer lines", ["check", base, "--digest", no_layers], False)
expect("check, digest without 50/22", ["check", base, "--digest", missing_layer], False, ["50/22"])
expect("check, digest with a damaged layer line", ["check", base, "--digest", damaged], False)
expect("compare, missing NEW GDS", ["compare", base, work / "missing.gds"], False)

failed = outcomes.count(False)
if failed:
    print(f"test_gds_masks: FAIL, {failed} of {len(outcomes)} cases")
    sys.exit(1)
print(f"test_gds_masks: PASS, {len(outcomes)} cases")
