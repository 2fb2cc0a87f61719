import math
import re
import sys
from pathlib import Path

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
flow_dir = Path(__file__).resolve().parent
design.evalTclString(f"source {flow_dir}/settings.tcl")


def setting(name):
    return design.evalTclString(f"set {name}")


def number(name):
    return float(setting(name))


def words(name):
    return setting(name).split()


build_dir = Path(setting("build_dir"))
design.readDb(str(build_dir / "2_1_pads.odb"))
block = design.getBlock()
db_tech = block.getTech()
dbu = block.getDbUnitsPerMicron()
grid = db_tech.getManufacturingGrid()


def to_dbu(microns):
    return int(round(microns * dbu))


def on_grid(value, step, up=False):
    return (math.ceil(value / step) if up else math.floor(value / step)) * step


core = block.getCoreArea()
core_x1, core_y1, core_x2, core_y2 = core.xMin(), core.yMin(), core.xMax(), core.yMax()
row_height = to_dbu(number("row_height"))
site_width = to_dbu(number("site_width"))
halo = to_dbu(number("macro_halo"))
channel = to_dbu(number("pin_channel"))
keepout = to_dbu(number("keepout_size"))

# MACROS
plan = words("macro_plan")
macros = {}
for index in range(0, len(plan), 4):
    wrapper, column, row, orient = plan[index:index + 4]
    pattern = re.compile(rf"(^|[./\\]){wrapper}[./\\](.*[./\\])?u_macro$")
    found = [inst for inst in block.getInsts() if pattern.search(inst.getName())]
    if len(found) != 1:
        sys.exit(f"floorplan: {len(found)} instances match {wrapper}/u_macro")
    macros[wrapper] = {"inst": found[0], "column": column, "row": int(row), "orient": orient}

row_count = max(macro["row"] for macro in macros.values()) + 1
heights = [max(m["inst"].getMaster().getHeight() for m in macros.values() if m["row"] == row)
           for row in range(row_count)]
band_rows = [int(row) for row in words("band_below_row")]
back_to_back = [row for row in range(1, row_count) if row not in band_rows]
free = (core_y2 - core_y1) - sum(heights) - 2 * halo * len(back_to_back)
band = on_grid(free / len(band_rows), row_height)

# Rows stack from the south edge, and the top row is flush with the north edge.
row_y = [core_y1]
for row in range(1, row_count):
    gap = band if row in band_rows else 2 * halo
    row_y.append(row_y[-1] + heights[row - 1] + gap)
row_y[-1] = core_y2 - heights[-1]

for wrapper, macro in macros.items():
    inst = macro["inst"]
    width = inst.getMaster().getWidth()
    if macro["column"] == "west":
        x = core_x1
        if row_y[macro["row"]] < core_y1 + keepout:
            x = on_grid(core_x1 + keepout + halo, site_width, up=True)
    else:
        x = on_grid(core_x2 - width, grid)
    inst.setOrient(macro["orient"])
    inst.setLocation(x, row_y[macro["row"]])
    inst.setPlacementStatus("FIRM")
    box = inst.getBBox()
    print(f"floorplan: {wrapper} {inst.getMaster().getName()} {macro['orient']} at "
          f"({box.xMin() / dbu:.3f}, {box.yMin() / dbu:.3f})")

design.evalTclString(f"cut_rows -halo_width_x {halo / dbu} -halo_width_y {halo / dbu}")


def row_box(row):
    x, y = row.getOrigin()
    return x, y, x + row.getSiteCount() * row.getSpacing(), y + row.getSite().getHeight()


def cut_rows(x1, y1, x2, y2, keep_every=0):
    """Removes the part of every row that touches the box, except each keep_every-th row."""
    inside = sorted((row for row in block.getRows()
                     if row_box(row)[1] < y2 and row_box(row)[3] > y1
                     and row_box(row)[0] < x2 and row_box(row)[2] > x1),
                    key=lambda row: row_box(row)[1])
    for index, row in enumerate(inside):
        if keep_every and index % keep_every == keep_every - 1:
            continue
        left, bottom, right, _ = row_box(row)
        site, name, orient = row.getSite(), row.getName(), row.getOrient()
        odb.dbRow.destroy(row)
        left_sites = (x1 - left) // site_width
        if left_sites > 0:
            odb.dbRow_create(block, name + "_w", site, left, bottom, orient, "HORIZONTAL",
                             left_sites, site_width)
        right_start = left + math.ceil((x2 - left) / site_width) * site_width
        right_sites = (right - right_start) // site_width
        if right_sites > 0:
            odb.dbRow_create(block, name + "_e", site, right_start, bottom, orient, "HORIZONTAL",
                             right_sites, site_width)


# KEEP-OUT
# Its rows go, so that neither cells nor the followpins reach it.
# Cells stand a margin off its edges, because a cell's n-well reaches past
# its boundary and must not enter the square.
keepout_box = (core_x1, core_y1, core_x1 + keepout, core_y1 + keepout)
margin = to_dbu(number("keepout_margin"))
cell_free_box = (core_x1, core_y1, core_x1 + keepout + margin, core_y1 + keepout + margin)
cut_rows(*cell_free_box)
odb.dbBlockage_create(block, *cell_free_box)
for name in words("keepout_layers"):
    odb.dbObstruction_create(block, db_tech.findLayer(name), *keepout_box)

# PIN CHANNELS
# Along each macro's pin edge only some rows are kept, so that the bank and
# survivor buses find free tracks and buffers still have room. A blockage
# with a density limit would do the same, but the global placer then counts
# every blockage inside each engine region and diverges.
keep_every = int(setting("pin_channel_row_step"))
for wrapper, macro in macros.items():
    box = macro["inst"].getBBox()
    if macro["orient"] == "R0":
        cut_rows(box.xMin(), box.yMin() - channel, box.xMax(), box.yMin(), keep_every)
    else:
        cut_rows(box.xMin(), box.yMax(), box.xMax(), box.yMax() + channel, keep_every)

# ENGINE REGIONS
# Engine e sits beside the outer row of its band, and its arrays take the
# half of the band next to that row, clear of the pin channel.
engine_rows = {0: ("west", row_count - 1), 1: ("east", row_count - 1), 2: ("west", 0), 3: ("east", 0)}
template = setting("engine_array_pattern")
for engine, (column, row) in engine_rows.items():
    outer = next(m["inst"] for m in macros.values() if m["column"] == column and m["row"] == row)
    box = outer.getBBox()
    if row == 0:
        y1 = box.yMax() + channel + halo
        y2 = box.yMax() + band // 2
    else:
        y1 = box.yMin() - band // 2
        y2 = box.yMin() - channel - halo
    x1, x2 = box.xMin() + halo, box.xMax() - halo
    region = odb.dbRegion_create(block, f"engine{engine}_arrays")
    region.setRegionType("INCLUSIVE")
    odb.dbBox_create(region, x1, y1, x2, y2)
    pattern = re.compile(template.replace("%d", str(engine)))
    members = [inst for inst in block.getInsts() if pattern.search(inst.getName())]
    group = odb.dbGroup_create(region, f"engine{engine}_arrays")
    for inst in members:
        group.addInst(inst)
    print(f"floorplan: region engine{engine}_arrays ({x1 / dbu:.1f}, {y1 / dbu:.1f}) "
          f"({x2 / dbu:.1f}, {y2 / dbu:.1f}) holds {len(members)} cells")
    if not members:
        sys.exit(f"floorplan: no cell of engine {engine} matches {pattern.pattern}")

design.writeDb(str(build_dir / "2_floorplan.odb"))
