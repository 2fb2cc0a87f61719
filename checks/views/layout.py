import argparse
import collections
import json
import sys
from pathlib import Path

import klayout.db as kdb

# GDS layers of the IHP SG13G2 kit
DRAWN = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
PASSIVATION = (9, 0)
EDGE_SEAL = (39, 0)
FILL_DATATYPE = 22


def main():
    parser = argparse.ArgumentParser(description="Read the GDS back and judge it against the LEF abstract.")
    parser.add_argument("gds")
    parser.add_argument("pins", help="JSON of the abstract check")
    args = parser.parse_args()
    for path in (args.gds, args.pins):
        if not Path(path).exists():
            sys.exit(f"layout: no file {path}")
    abstract = json.loads(Path(args.pins).read_text())
    layout = kdb.Layout()
    layout.read(args.gds)
    problems = []

    # OUTLINE
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != abstract["top"]:
        sys.exit(f"layout: top cells {[cell.name for cell in tops]}, not {abstract['top']} alone")
    top = tops[0]
    scale = abstract["scale"] * layout.dbu
    outline = kdb.Box(*(round(value / scale) for value in abstract["outline"]))
    if top.bbox() != outline:
        problems.append(f"outline {top.bbox()} is not the abstract's {outline}")

    # SEAL RING AND FILL
    seal = layout.find_layer(*EDGE_SEAL)
    if seal is None or top.bbox_per_layer(seal).empty():
        problems.append("no seal ring (EdgeSeal)")
    fill = [index for index in layout.layer_indexes() if layout.get_info(index).datatype == FILL_DATATYPE
            and not top.shapes(index).is_empty()]
    if not fill:
        problems.append("no fill shapes")

    # PINS
    # Every pin of the abstract has one label of its name inside each of its
    # shapes, drawn metal under the whole shape, and a passivation opening
    # inside it.
    labels = collections.defaultdict(list)
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each(kdb.Shapes.STexts):
            labels[shape.text.string].append(kdb.Point(shape.text.x, shape.text.y))
    passivation = layout.find_layer(*PASSIVATION)
    for name in sorted(set(labels) - set(abstract["pins"])):
        problems.append(f"label {name} is no pin of the abstract")
    shape_count = 0
    for name, shapes in sorted(abstract["pins"].items()):
        if len(labels.get(name, [])) != len(shapes):
            problems.append(f"pin {name}: {len(shapes)} shapes, {len(labels.get(name, []))} labels")
        for layer_name, values in shapes:
            shape_count += 1
            box = kdb.Box(*(round(value / scale) for value in values))
            inside = [point for point in labels.get(name, []) if box.contains(point)]
            if len(inside) != 1:
                problems.append(f"pin {name}: {len(inside)} labels in its shape {box}")
            metal = layout.find_layer(DRAWN.get(layer_name, -1), 0)
            drawn = kdb.Region(top.begin_shapes_rec_touching(metal, box)) & kdb.Region(box) if metal is not None else kdb.Region()
            if (kdb.Region(box) - drawn.merged()).area() > 0:
                problems.append(f"pin {name}: {layer_name} does not cover its shape {box}")
            opening = kdb.Region(top.begin_shapes_rec_touching(passivation, box)) if passivation is not None else kdb.Region()
            if opening.is_empty() or not (opening.merged() - kdb.Region(box)).is_empty():
                problems.append(f"pin {name}: no passivation opening inside its shape {box}")

    print(f"layout: {top.name} {top.bbox()}, {sum(len(points) for points in labels.values())} labels, "
          f"{shape_count} pin shapes, {len(fill)} fill layers")
    for problem in problems:
        print(f"  {problem}")
    print(f"LAYOUT {'FAIL' if problems else 'PASS'}: {len(problems)} problems")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
