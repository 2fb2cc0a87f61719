import bisect
import collections
import math
import os
import re
from pathlib import Path

import odb

# REGIONS
# A region takes the cells of these units below u_core. u_ctrl is the
# iteration control.
REGIONS = {
    "engine0": ("u_engine0",),
    "engine1": ("u_engine1",),
    "engine2": ("u_engine2",),
    "engine3": ("u_engine3",),
    "spine": ("u_xbar", "u_agu", "u_ctrl", "u_reset_sync"),
    "capture": ("u_capture",),
    "output": ("u_output",),
    "tap": ("u_tap", "u_mbist", "u_spi", "u_csr"),
}

# GROUP
# Placed in this order, largest first, and each kind gets letters a, b, ...
GROUP = [
    ("mux2", "sg13g2_mux2_1", 1),
    ("a21oi", "sg13g2_a21oi_1", 1),
    ("o21ai", "sg13g2_o21ai_1", 1),
    ("nand2", "sg13g2_nand2_1", 2),
    ("nor2", "sg13g2_nor2_1", 2),
    ("buf", "sg13g2_buf_1", 1),
    ("inv", "sg13g2_inv_1", 2),
]
TIE_MASTER = "sg13g2_tielo"
TIE_FANOUT = 10
TILE = 150.0                 # um
TILE_CELL_AREA = 2000.0      # um2 of the unit's cells for a tile to get a group
TILE_SHARE = 0.1             # or this share of a small unit's own cell area

SKIPPED = re.compile(r"sg13g2_(fill|decap)_")
flow_dir = Path(__file__).resolve().parent


def setting(design, name):
    return design.evalTclString(f"set {name}")


def merge(spans):
    merged = []
    for start, end in sorted(spans):
        if merged and start <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], end)
        else:
            merged.append([start, end])
    return merged


def region_of(name, unit_regions):
    match = re.match(r"u_core[./]([A-Za-z0-9_]+)", name)
    return unit_regions.get(match.group(1)) if match else None


def forbidden_boxes(block, design):
    """Keep-out with its margin, and the pin channel of every macro."""
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    keepout = round((float(setting(design, "keepout_size")) + float(setting(design, "keepout_margin"))) * dbu)
    channel = round(float(setting(design, "pin_channel")) * dbu)
    boxes = [(core.xMin(), core.yMin(), core.xMin() + keepout, core.yMin() + keepout)]
    for inst in block.getInsts():
        box = inst.getBBox()
        if not inst.getMaster().isBlock():
            continue
        if inst.getOrient() == "R0":
            boxes.append((box.xMin(), box.yMin() - channel, box.xMax(), box.yMin()))
        else:
            boxes.append((box.xMin(), box.yMax(), box.xMax(), box.yMax() + channel))
    return boxes


class Rows:
    """Free sites of the rows, kept up to date as cells are added."""

    def __init__(self, block, blocked):
        self.rows = sorted(block.getRows(), key=lambda row: (row.getOrigin()[1], row.getOrigin()[0]))
        self.height = self.rows[0].getSite().getHeight()
        self.site = self.rows[0].getSite().getWidth()
        self.bottoms = sorted({row.getOrigin()[1] for row in self.rows})
        spans = collections.defaultdict(list)
        for box in blocked:
            for y in self.rows_under(box):
                spans[y].append((box[0], box[2]))
        self.taken = {y: merge(spans[y]) for y in self.bottoms}

    def rows_under(self, box):
        first = bisect.bisect_right(self.bottoms, box[1] - self.height)
        for y in self.bottoms[first:]:
            if y >= box[3]:
                break
            yield y

    def take(self, y, start, end):
        self.taken[y] = merge(self.taken[y] + [[start, end]])

    def gaps(self, row, x1, x2):
        """Free spans of a row between x1 and x2, on its site grid."""
        origin_x, y = row.getOrigin()
        left = max(origin_x, x1)
        right = min(origin_x + row.getSiteCount() * row.getSpacing(), x2)
        left = origin_x + math.ceil((left - origin_x) / self.site) * self.site
        taken = self.taken[y]
        index = bisect.bisect_right([span[1] for span in taken], left)
        cursor = left
        for start, end in taken[index:]:
            if start >= right:
                break
            if start > cursor:
                yield cursor, origin_x + (start - origin_x) // self.site * self.site
            cursor = max(cursor, origin_x + math.ceil((end - origin_x) / self.site) * self.site)
        if right > cursor:
            yield cursor, origin_x + (right - origin_x) // self.site * self.site

    def place(self, width, tile, target):
        """Lower left corner and row of the free spot nearest the target."""
        best = None
        gap = self.site
        for row in self.rows:
            y = row.getOrigin()[1]
            if y < tile[1] or y + self.height > tile[3]:
                continue
            for start, end in self.gaps(row, tile[0], tile[2]):
                if end - start < width:
                    continue
                # A one-site hole is left nowhere, since only fill_1 could use it.
                wanted = min(max(target[0] - width // 2, start), end - width)
                wanted = start + (wanted - start) // gap * gap
                for x in (wanted, wanted - gap, wanted + gap, start, start + 2 * gap,
                          end - width, end - width - 2 * gap):
                    if x < start or x + width > end or x - start == gap or end - x - width == gap:
                        continue
                    distance = abs(x + width // 2 - target[0]) + abs(y + self.height // 2 - target[1])
                    if best is None or (distance, y, x) < best[:3]:
                        best = (distance, y, x, row)
        if best is None:
            return None
        self.take(best[1], best[2], best[2] + width)
        return best[2], best[1], best[3]


def insert_spares(design):
    block = design.getBlock()
    if design.evalTclString("info exists pin_channel") != "1":
        design.evalTclString(f"source {flow_dir}/settings.tcl")
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    database = block.getDataBase()
    masters = {name: database.findMaster(name) for name in {master for _, master, _ in GROUP} | {TIE_MASTER}}
    missing = [name for name, master in masters.items() if master is None]
    if missing:
        raise RuntimeError(f"spares: no master {' '.join(sorted(missing))}")
    if any(inst.getName().startswith("spare_") for inst in block.getInsts()):
        raise RuntimeError("spares: the database already holds spare cells")

    # CELLS BY REGION AND TILE
    unit_regions = {unit: region for region, units in REGIONS.items() for unit in units}
    tile = round(TILE * dbu)
    weights = collections.defaultdict(lambda: [0, 0, 0])
    cell_area = 0
    blocked = []
    halo = round(float(setting(design, "macro_halo")) * dbu)
    for inst in block.getInsts():
        master = inst.getMaster()
        box = inst.getBBox()
        if master.isBlock():
            blocked.append((box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo))
            continue
        blocked.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        if not master.isCore() or SKIPPED.match(master.getName()):
            continue
        area = master.getWidth() * master.getHeight()
        cell_area += area
        region = region_of(inst.getName(), unit_regions)
        if region is None:
            continue
        x = (box.xMin() + box.xMax()) // 2
        y = (box.yMin() + box.yMax()) // 2
        weight = weights[(region, (x - core.xMin()) // tile, (y - core.yMin()) // tile)]
        weight[0] += area
        weight[1] += area * x
        weight[2] += area * y
    for blockage in block.getBlockages():
        box = blockage.getBBox()
        blocked.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    blocked.extend(forbidden_boxes(block, design))
    rows = Rows(block, blocked)

    # TILES
    unit_area = collections.Counter()
    for (region, _, _), weight in weights.items():
        unit_area[region] += weight[0]
    chosen = {region: [] for region in REGIONS}
    for (region, column, line), weight in weights.items():
        if weight[0] >= min(TILE_CELL_AREA * dbu * dbu, TILE_SHARE * unit_area[region]):
            chosen[region].append((line, column))

    # A unit whose tiles all fall short still gets one group, in its densest tile.
    for region in REGIONS:
        tiles = sorted((weight[0], line, column) for (name, column, line), weight in weights.items()
                       if name == region)
        if tiles and not chosen[region]:
            chosen[region].append(tiles[-1][1:])

    # GROUPS
    tie = masters[TIE_MASTER]
    tie_output = next(term.getName() for term in tie.getMTerms() if term.getSigType() == "SIGNAL")
    summary = {"groups": {}, "cells": collections.Counter(), "area": 0, "cell_area": cell_area / dbu ** 2,
               "missed": []}
    for region in REGIONS:
        summary["groups"][region] = 0
        for number, (line, column) in enumerate(sorted(chosen[region]), start=1):
            weight = weights[(region, column, line)]
            target = (weight[1] // weight[0], weight[2] // weight[0])
            x1 = core.xMin() + column * tile
            y1 = core.yMin() + line * tile
            bounds = (x1, y1, min(x1 + tile, core.xMax()), min(y1 + tile, core.yMax()))
            prefix = f"spare_{region}_g{number:02d}"

            cells = [(f"{prefix}_{kind}_{chr(ord('a') + index)}", masters[master])
                     for kind, master, count in GROUP for index in range(count)]
            inputs = sum(1 for _, master in cells for term in master.getMTerms()
                         if term.getSigType() == "SIGNAL" and term.getIoType() == "INPUT")
            ties = math.ceil(inputs / TIE_FANOUT)
            cells += [(f"{prefix}_tie_{chr(ord('a') + index)}", tie) for index in range(ties)]

            spots = []
            for name, master in cells:
                spot = rows.place(master.getWidth(), bounds, target)
                if spot is None:
                    break
                spots.append(spot)
            if len(spots) < len(cells):
                # Sites taken by a group that does not fit stay taken, which
                # only narrows the room of later groups in the same tile.
                summary["missed"].append(f"{prefix} in tile ({column}, {line})")
                continue

            instances = []
            for (name, master), (x, y, row) in zip(cells, spots):
                inst = odb.dbInst_create(block, master, name)
                inst.setOrient(row.getOrient())
                inst.setLocation(x, y)
                inst.setPlacementStatus("PLACED")
                instances.append(inst)
                summary["cells"][master.getName()] += 1
                summary["area"] += master.getWidth() * master.getHeight() / dbu ** 2

            # Inputs are split evenly over the ties, neighbours in the list sharing one.
            nets = [odb.dbNet_create(block, f"{prefix}_lo_{chr(ord('a') + index)}") for index in range(ties)]
            for inst, net in zip(instances[-ties:], nets):
                inst.findITerm(tie_output).connect(net)
            pins = [inst.findITerm(term.getName()) for inst in instances[:-ties]
                    for term in inst.getMaster().getMTerms()
                    if term.getSigType() == "SIGNAL" and term.getIoType() == "INPUT"]
            for index, pin in enumerate(pins):
                pin.connect(nets[index * ties // len(pins)])
            summary["groups"][region] += 1

    design.evalTclString("global_connect")
    summary["share"] = 100.0 * summary["area"] / summary["cell_area"]
    return summary


# USED SPARES
# A revision lists the spares it used, one name a line, for the floorplan
# check's --used-spares.
def write_used(spares, path):
    names = sorted(spare.getName() for spare in spares)
    Path(path).write_text("\n".join(names) + "\n")
    return names


def print_summary(summary):
    print("spares: region    groups")
    for region, count in summary["groups"].items():
        print(f"spares: {region:<9} {count:>6}")
    print(f"spares: {sum(summary['groups'].values())} groups")
    for master, count in sorted(summary["cells"].items()):
        print(f"spares: {master:<16} {count:>5}")
    print(f"spares: {sum(summary['cells'].values())} cells, {summary['area']:.1f} um2, "
          f"{summary['share']:.2f}% of {summary['cell_area']:.1f} um2 of standard cells")
    for missed in summary["missed"]:
        print(f"spares: no room for {missed}")


if __name__ == "__main__":
    from openroad import Design, Tech

    tech = Tech()
    design = Design(tech)
    design.evalTclString(f"source {flow_dir}/settings.tcl")
    design.readDb(os.environ["IN_DB"])
    print_summary(insert_spares(design))
    out_db = Path(os.environ["OUT_DB"])
    report = out_db.with_name(out_db.stem + "_check_placement.rpt")
    design.evalTclString(f"check_placement -verbose -report_file_name {report}")
    print("spares: check_placement passed")
    design.writeDb(str(out_db))
