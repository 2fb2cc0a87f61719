import os
import re
import shutil
import subprocess
import sys
import tempfile
import time

import pya


# KLayout ends with status 0 on sys.exit("text"), so errors print and exit
# with 1.
def fail(message):
    print(message, file=sys.stderr)
    sys.exit(1)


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
        fail(f"gds: missing input {path}")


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
    fail(f"gds: {errors} cells without layout or parent")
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
    fail("gds: no keep-out found among the DEF's blockages")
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
seal_shapes = pya.Region()
for layer_index in seal.layer_indexes():
    info = seal.get_info(layer_index)
    target = chip.layer(info.layer, info.datatype)
    region = pya.Region(seal_top.begin_shapes_rec(layer_index))
    top.shapes(target).insert(region)
    if info.datatype == 0:
        seal_shapes += region
seal_region = pya.Region(top.begin_shapes_rec(chip.layer(39, 0)))
if seal_region.is_empty():
    fail("gds: the seal ring has no EdgeSeal shapes")
inside_seal = seal_region.holes()
print(f"gds: seal ring {seal_region.bbox()}, inner area {inside_seal.bbox()}")

# FILL AREAS
# Standard cells are left alone, apart from Metal1 inside the fill cells,
# which hold nothing but the supply rails on that layer. Device fill keeps
# off the cells' bounding boxes, which take in their wells, and Metal1 fill
# off the other standard cells' boundaries. Only the top cell's own wires
# and vias are traced for spacing.
boundary = chip.find_layer(189, 4)
cell_outlines = pya.Region()
block_outlines = pya.Region()
logic_outlines = pya.Region()
for inst in top.each_inst():
    name = inst.cell.name
    if name.startswith("VIA_"):
        continue
    cell_outlines.insert(inst.bbox())
    if name.startswith("sg13g2_fill_"):
        continue
    if name.startswith("sg13g2_") and not (name.startswith("sg13g2_IOPad") or name.startswith("sg13g2_Filler") or name == "sg13g2_Corner"):
        logic_outlines.insert(inst.cell.bbox_per_layer(boundary).transformed(inst.trans))
    else:
        block_outlines.insert(inst.bbox())
cell_outlines.merge()
block_outlines.merge()
logic_outlines.merge()

inside = inside_seal - seal_shapes.sized(um(5.0))
metal_area = inside - block_outlines.sized(um(1.0)) - keepout.sized(um(1.0))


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


def pattern(name, width, height, shapes):
    # A fill cell with its footprint, which is the step of the raster and
    # holds half the fill-to-fill spacing around the shapes.
    cell = chip.create_cell(name)
    for layer, left, bottom, right, top_edge in shapes:
        cell.shapes(chip.layer(layer, 22)).insert(pya.Box(um(left), um(bottom), um(right), um(top_edge)))
    return cell, pya.Box(0, 0, um(width), um(height))


def cell_layers(cell):
    return [chip.get_info(index).layer for index in chip.layer_indexes() if not cell.shapes(index).is_empty()]


def fill(region, name, patterns):
    # Each pattern fills what the ones before it left, in two rounds, with
    # the raster set afresh in every polygon. Further rounds added little
    # and took as long again. The fill goes in as flat shapes of the top
    # cell, through a scratch cell.
    started = time.time()
    scratch = chip.create_cell(name + "_area")
    for cell, footprint in patterns:
        leftover = pya.Region()
        for _ in range(2):
            rest = pya.Region()
            scratch.fill_region(region, cell.cell_index(), footprint, None, rest, pya.Vector(0, 0), leftover)
            region = rest
        region += leftover
    for layer in sorted({layer for cell, _ in patterns for layer in cell_layers(cell)}):
        shapes = pya.Region(scratch.begin_shapes_rec(chip.layer(layer, 22)))
        top.shapes(chip.layer(layer, 22)).insert(shapes)
        print(f"gds: {name}: {shapes.count()} shapes on {layer}/22, {shapes.area() / 1e6:.0f} um2, {time.time() - started:.0f} s")
    chip.delete_cell_rec(scratch.cell_index())


# METAL FILL
# Squares where there is room, then strips along the layer's routing
# direction and small squares between the wires. Fill keeps 0.5 um from
# wires and from other fill, where the rules ask for 0.42. The squares are
# set by layer: Metal2 is the least dense of the routed layers, and Metal3 to
# Metal5 came within 3 points of the global maximum of 60% with 4 um
# squares. Metal1 also fills the fill cells between their rails.
#
# Away from Metal1 the areas are cut into tiles of 100 um, 0.5 um apart.
# Uncut, each is one polygon with a great many holes, and the whole step
# took ten minutes instead of two.
tiles = pya.Region()
for x in range(die_box.left, die_box.right, um(100.0)):
    for y in range(die_box.bottom, die_box.top, um(100.0)):
        tiles.insert(pya.Box(x, y, x + um(99.5), y + um(99.5)))

metal_layers = [("Metal1", 8, "x", 4.0), ("Metal2", 10, "y", 4.4), ("Metal3", 30, "x", 3.6), ("Metal4", 50, "y", 3.6), ("Metal5", 67, "x", 3.6)]
for name, layer, direction, size in metal_layers:
    region = metal_area - top_wires(layer, [0, 2]).sized(um(0.25))
    margin = (5.0 - size) / 2
    patterns = [pattern(f"FILL_{name}_square", 5.0, 5.0, [(layer, margin, margin, margin + size, margin + size)])]
    if name == "Metal1":
        region -= logic_outlines.sized(um(0.25))
        patterns.append(pattern(f"FILL_{name}_row", 5.0, 2.8, [(layer, 0.3, 0.3, 4.7, 2.5)]))
        patterns.append(pattern(f"FILL_{name}_row_short", 2.6, 2.8, [(layer, 0.3, 0.3, 2.3, 2.5)]))
    else:
        region &= tiles
    if direction == "x":
        patterns.append(pattern(f"FILL_{name}_strip", 4.5, 1.7, [(layer, 0.25, 0.25, 4.25, 1.45)]))
    else:
        patterns.append(pattern(f"FILL_{name}_strip", 1.7, 4.5, [(layer, 0.25, 0.25, 1.45, 4.25)]))
    patterns.append(pattern(f"FILL_{name}_dot", 1.7, 1.7, [(layer, 0.25, 0.25, 1.45, 1.45)]))
    fill(region, f"FILL_{name}", patterns)

# TOP METAL FILL
# 5 x 10 um, 3.05 um apart and 3 um or more from wires, as in the kit's own
# fill script. The grid's straps cross the keep-out, but no fill goes there.
for name, layer in [("TopMetal1", 126), ("TopMetal2", 134)]:
    region = inside - top_wires(layer, [0, 2]).sized(um(2.0)) - block_outlines.sized(um(3.0)) - keepout.sized(um(3.0))
    fill(region, f"FILL_{name}", [pattern(f"FILL_{name}_block", 8.05, 13.05, [(layer, 1.525, 1.525, 6.525, 11.525)])])

# ACTIVE AND POLY FILL
# Only outside every cell outline, so that no device layer lies over a cell.
# One tile holds an Activ block and a GatPoly bar 0.45 um apart, since the
# cells, macros and pads alone reach neither layer's global density. The
# two never overlap, which would make a transistor.
feol_area = inside - cell_outlines.sized(um(1.2)) - keepout.sized(um(1.5))
fill(feol_area, "FILL_FEOL", [pattern("FILL_FEOL_tile", 5.0, 6.7, [(1, 0.3, 0.225, 4.7, 3.625), (5, 0.5, 4.075, 4.5, 6.475)])])

options = pya.SaveLayoutOptions()
options.write_context_info = False
chip.write(gds_file, options)
print(f"gds: wrote {gds_file}")
