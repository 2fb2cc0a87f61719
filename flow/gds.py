import os
import re
import shutil
import subprocess
import sys
import tempfile

import pya

# PATHS
# Run as: klayout -n sg13g2 -zz -r flow/gds.py -rd def_file=... -rd gds_file=...
# with PDK_ROOT and FLOW_HOME set. KLAYOUT_PATH and PDK are set here for the
# kit's seal ring script.
pdk_root = os.environ["PDK_ROOT"]
kit = os.path.join(pdk_root, "ihp-sg13g2")
refs = os.path.join(kit, "libs.ref")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
flow_dir = os.path.dirname(os.path.abspath(__file__))
build = os.path.abspath(os.environ.get("BUILD", os.path.join(os.path.dirname(flow_dir), "build", "navelwort")))
def_file = globals().get("def_file") or os.path.join(build, "6_final.def")
gds_file = globals().get("gds_file") or os.path.join(build, "6_final.gds")
top_name = globals().get("top_name") or "navelwort_chip"

sram_cells = [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
]

lef_files = [
    os.path.join(refs, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
    os.path.join(refs, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
    os.path.join(refs, "sg13g2_io", "lef", "sg13g2_io.lef"),
    os.path.join(platform, "lef", "bondpad_70x70.lef"),
] + [os.path.join(refs, "sg13g2_sram", "lef", cell + ".lef") for cell in sram_cells]

gds_files = [
    os.path.join(refs, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
    os.path.join(refs, "sg13g2_io", "gds", "sg13g2_io.gds"),
    os.path.join(platform, "gds", "bondpad_70x70.gds"),
] + [os.path.join(refs, "sg13g2_sram", "gds", cell + ".gds") for cell in sram_cells]

# The SRAM layouts hold some empty bit-cell placeholders.
allowed_empty = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")

for path in [def_file] + lef_files + gds_files:
    if not os.path.exists(path):
        sys.exit(f"gds: missing input {path}")


def um(value):
    return int(round(value * 1000))


# STREAM-OUT
# The LEF paths are given whole, because the technology file would look for
# them beside the DEF.
tech = pya.Technology()
tech.load(os.path.join(platform, "sg13g2.lyt"))
options = tech.load_layout_options
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top_name).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files:
    layout.read(path)

chip = pya.Layout()
chip.dbu = layout.dbu
top = chip.create_cell(top_name)
top.copy_tree(layout.cell(top_name))
layout = None

errors = 0
for cell in chip.each_cell():
    if cell.is_empty() and not allowed_empty.match(cell.name):
        print(f"gds: cell {cell.name} has no layout")
        errors += 1
    if cell.cell_index() != top.cell_index() and cell.parent_cells() == 0:
        print(f"gds: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(f"gds: {errors} cells without layout or parent")
print(f"gds: streamed {def_file}, {sum(1 for _ in top.each_inst())} instances")

# DIE AND KEEP-OUT
# The keep-out square is the one box that carries routing obstructions in
# the DEF. Nothing is filled there below TopMetal1, for the process monitor
# and the temperature diode.
with open(def_file) as handle:
    text = handle.read()
die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
scale = 1000 // units
die_box = pya.Box(*(int(value) * scale for value in die.groups()))
blockages = re.search(r"^BLOCKAGES.*?^END BLOCKAGES", text, re.S | re.M)
keepout = pya.Region()
if blockages:
    for match in re.finditer(r"- LAYER Metal\d\s+RECT\s*\(\s*(\d+)\s+(\d+)\s*\)\s*\(\s*(\d+)\s+(\d+)\s*\)", blockages.group(0)):
        keepout.insert(pya.Box(*(int(value) * scale for value in match.groups())))
keepout.merge()
if keepout.is_empty():
    sys.exit("gds: no keep-out found among the DEF's blockages")
print(f"gds: die {die_box}, keep-out {keepout.bbox()}")
text = None

# SEAL RING
# The kit's script draws it into a file of its own, and its shapes are then
# copied flat into the top cell.
work = tempfile.mkdtemp(prefix="seal_", dir=os.path.dirname(os.path.abspath(gds_file)))
seal_file = os.path.join(work, "sealring.gds")
environment = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=os.path.join(kit, "libs.tech", "klayout"))
subprocess.run(
    ["klayout", "-n", "sg13g2", "-zz", "-r", os.path.join(kit, "libs.tech", "klayout", "tech", "scripts", "sealring.py"),
     "-rd", f"width={die_box.width() / 1000.0}", "-rd", f"height={die_box.height() / 1000.0}",
     "-rd", f"offset_x={die_box.left / 1000.0}", "-rd", f"offset_y={die_box.bottom / 1000.0}",
     "-rd", f"output={seal_file}"],
    check=True, env=environment)
seal = pya.Layout()
seal.read(seal_file)
shutil.rmtree(work)
seal_top = seal.top_cell()
for layer_index in seal.layer_indexes():
    info = seal.get_info(layer_index)
    target = chip.layer(info.layer, info.datatype)
    region = pya.Region(seal_top.begin_shapes_rec(layer_index))
    top.shapes(target).insert(region)
seal_region = pya.Region(top.begin_shapes_rec(chip.layer(39, 0)))
if seal_region.is_empty():
    sys.exit("gds: the seal ring has no EdgeSeal shapes")
inside_seal = seal_region.holes()
print(f"gds: seal ring {seal_region.bbox()}, inner area {inside_seal.bbox()}")

# FILL AREAS
# Cells are left alone. Their outlines (with a margin) keep fill out, and
# only the top cell's own wires and vias are traced for spacing. Standard
# cells draw only Metal1 and below, so the layers above are filled over them.
cell_outlines = pya.Region()
block_outlines = pya.Region()
for inst in top.each_inst():
    name = chip.cell(inst.cell_index).name
    if name.startswith("VIA_"):
        continue
    cell_outlines.insert(inst.bbox())
    if not name.startswith("sg13g2_") or name.startswith("sg13g2_IOPad") or name.startswith("sg13g2_Filler") or name == "sg13g2_Corner":
        block_outlines.insert(inst.bbox())
cell_outlines.merge()
block_outlines.merge()


def top_wires(layer, datatypes):
    region = pya.Region()
    for datatype in datatypes:
        index = chip.find_layer(layer, datatype)
        if index is None:
            continue
        shapes = top.begin_shapes_rec(index)
        shapes.unselect_all_cells()
        shapes.select_cells("VIA_*")
        shapes.select_cells(top_name)
        region.insert(shapes)
    return region.merged()


def fill(region, layer, width, height, step_x, step_y, name):
    # Fill goes in as flat shapes of the top cell, through a scratch cell.
    pattern = chip.create_cell(name)
    margin_x = um((step_x - width) / 2)
    margin_y = um((step_y - height) / 2)
    pattern.shapes(chip.layer(layer, 22)).insert(pya.Box(margin_x, margin_y, margin_x + um(width), margin_y + um(height)))
    scratch = chip.create_cell(name + "_area")
    scratch.fill_region(region, pattern.cell_index(), pya.Box(0, 0, um(step_x), um(step_y)), pya.Point(0, 0))
    shapes = pya.Region(scratch.begin_shapes_rec(chip.layer(layer, 22)))
    top.shapes(chip.layer(layer, 22)).insert(shapes)
    print(f"gds: {name}: {shapes.count()} shapes")
    chip.delete_cell_rec(scratch.cell_index())


# METAL FILL
# Sizes and spacings follow the kit's own fill scripts: 4 um squares every
# 6 um on Metal1 to Metal5, 5 x 10 um on the top metals, clear of wires by
# 0.42 and 3 um.
metal_layers = [("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67)]
for name, layer in metal_layers:
    outlines = cell_outlines if name == "Metal1" else block_outlines
    blocked = top_wires(layer, [0, 2]).sized(um(0.42)) + outlines.sized(um(1.0)) + keepout.sized(um(1.0))
    fill(inside_seal - blocked, layer, 4.0, 4.0, 6.0, 6.0, f"FILL_{name}")

for name, layer in [("TopMetal1", 126), ("TopMetal2", 134)]:
    blocked = top_wires(layer, [0, 2]).sized(um(3.0)) + block_outlines.sized(um(3.0))
    fill(inside_seal - blocked, layer, 5.0, 10.0, 8.05, 13.05, f"FILL_{name}")

# ACTIVE FILL
# Only outside every cell outline, so that no device layer lies over a cell.
blocked = cell_outlines.sized(um(1.1)) + keepout.sized(um(1.1))
fill(inside_seal - blocked, 1, 3.4, 3.4, 5.0, 5.0, "FILL_Activ")

options = pya.SaveLayoutOptions()
options.write_context_info = False
chip.write(gds_file, options)
print(f"gds: wrote {gds_file}")
