"""Check that the final GDS has no shape below TopMetal1 and no fill in the monitor keep-out."""

import re
import sys

import klayout.db as kdb

# IHP SG13G2 GDS layers that may cross the keep-out: TopMetal1, TopVia2,
# TopMetal2 (every datatype), the cell boundary layer, and the seal ring's
# die boundary marker (EdgeSeal.boundary), none of which draws material below
# TopMetal1.
ALLOWED_LAYERS = {126, 133, 134, 189}
ALLOWED_SHAPES = {(39, 4)}
TOP_METAL_FILL = {(126, 22), (134, 22)}
KEEPOUT_UM = 250.0


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = [(int(x), int(y)) for x, y in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+)", text, re.M)]
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    boxes = []
    if section:
        for block in section.group(1).split(";"):
            if "LAYER" not in block:
                continue
            for rect in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block):
                boxes.append(tuple(int(value) for value in rect))
    return units, rows, boxes


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: keepout_gds.py FINAL.gds FINAL.def")
    gds_path, def_path = sys.argv[1:]
    units, rows, boxes = read_def(def_path)
    if not rows:
        sys.exit("keep-out: no rows in the DEF, so the core corner is unknown")
    core_x = min(x for x, _ in rows)
    core_y = min(y for _, y in rows)
    size = round(KEEPOUT_UM * units)
    square = (core_x, core_y, core_x + size, core_y + size)
    if square not in boxes:
        print(f"keep-out: FAIL, no routing blockage of {KEEPOUT_UM} um at the core corner "
              f"({core_x / units}, {core_y / units}) in the DEF")
        sys.exit(1)

    layout = kdb.Layout()
    layout.read(gds_path)
    top = layout.top_cell()
    dbu_per_um = round(1.0 / layout.dbu)
    scale = dbu_per_um / units
    region_box = kdb.Box(*(round(value * scale) for value in square))
    probe = kdb.Region(region_box)
    failures = []
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        if info.layer in ALLOWED_LAYERS or (info.layer, info.datatype) in ALLOWED_SHAPES:
            continue
        shapes = kdb.Region(top.begin_shapes_rec_overlapping(layer_index, region_box))
        inside = shapes & probe
        if not inside.is_empty():
            failures.append(f"{info.layer}/{info.datatype}: {inside.count()} shapes, "
                            f"{inside.area() / dbu_per_um ** 2:.1f} um2")

    # Fill on the top metals (datatype 22): the grid's straps may cross the
    # square, fill may not.
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        if (info.layer, info.datatype) not in TOP_METAL_FILL:
            continue
        shapes = kdb.Region(top.begin_shapes_rec_overlapping(layer_index, region_box))
        inside = shapes & probe
        if not inside.is_empty():
            failures.append(f"{info.layer}/{info.datatype}: {inside.count()} fill shapes, "
                            f"{inside.area() / dbu_per_um ** 2:.1f} um2")

    print(f"keep-out square ({square[0] / units}, {square[1] / units}) to "
          f"({square[2] / units}, {square[3] / units}) um")
    if failures:
        for line in failures:
            print(f"  in the keep-out: layer {line}")
        print("keep-out: FAIL")
        sys.exit(1)
    print("keep-out: PASS, no shape below TopMetal1 and no fill")


main()
