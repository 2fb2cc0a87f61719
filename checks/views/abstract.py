import argparse
import json
import os
import re
import sys
from pathlib import Path

import odb

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
TECH_LEF = KIT / "sg13g2_stdcell/lef/sg13g2_tech.lef"


def netlist_ports(path, top):
    text = Path(path).read_text()
    module = re.search(rf"^module\s+{top}\b.*?;(.*?)^endmodule", text, re.S | re.M)
    if module is None:
        sys.exit(f"abstract: no module {top} in {path}")
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);",
                                              module.group(1), re.M):
        for name in (item.strip() for item in names.split(",")):
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for index in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{index}]"] = direction.upper()
            else:
                ports[name] = direction.upper()
    return ports


def overlap(first, second):
    return min(first[2], second[2]) > max(first[0], second[0]) and min(first[3], second[3]) > max(first[1], second[1])


def uncovered(outline, shapes):
    # Cells of the grid that the shapes' edges make, inside the outline and
    # under no shape.
    xs = sorted({outline[0], outline[2], *[value for shape in shapes for value in (shape[0], shape[2])]})
    ys = sorted({outline[1], outline[3], *[value for shape in shapes for value in (shape[1], shape[3])]})
    holes = []
    for left, right in zip(xs, xs[1:]):
        if left < outline[0] or right > outline[2]:
            continue
        column = [shape for shape in shapes if shape[0] <= left and shape[2] >= right]
        for bottom, top in zip(ys, ys[1:]):
            if bottom < outline[1] or top > outline[3]:
                continue
            if not any(shape[1] <= bottom and shape[3] >= top for shape in column):
                holes.append((left, bottom, right, top))
    return holes


def main():
    parser = argparse.ArgumentParser(description="Read the LEF abstract back and judge it against the netlist.")
    parser.add_argument("lef")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="navelwort_chip")
    parser.add_argument("--json", help="pins and outline for the GDS check")
    args = parser.parse_args()
    for path in (args.lef, args.netlist, TECH_LEF):
        if not Path(path).exists():
            sys.exit(f"abstract: no file {path}")

    db = odb.dbDatabase.create()
    odb.read_lef(db, str(TECH_LEF))
    library = odb.read_lef(db, str(args.lef))
    master = db.findMaster(args.top) if library else None
    if master is None:
        sys.exit(f"abstract: {args.lef} holds no macro {args.top}")
    scale = db.getTech().getDbUnitsPerMicron()
    problems = []

    # OUTLINE AND CLASS
    if master.getType() != "BLOCK":
        problems.append(f"class {master.getType()}, not BLOCK")
    outline = (0, 0, master.getWidth(), master.getHeight())
    if master.getWidth() <= 0 or master.getHeight() <= 0:
        problems.append("no size")

    # PINS
    ports = netlist_ports(args.netlist, args.top)
    pins = {}
    for mterm in master.getMTerms():
        shapes = [(box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                  for mpin in mterm.getMPins() for box in mpin.getGeometry() if box.getTechLayer()]
        pins[mterm.getName()] = {"use": mterm.getSigType(), "direction": mterm.getIoType(), "shapes": shapes}
    supplies = {name for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    if not any(pins[name]["use"] == "POWER" for name in supplies):
        problems.append("no pin of USE POWER")
    if not any(pins[name]["use"] == "GROUND" for name in supplies):
        problems.append("no pin of USE GROUND")
    for name in sorted(set(ports) - set(pins)):
        problems.append(f"port {name} of the netlist has no pin")
    for name in sorted(set(pins) - set(ports) - supplies):
        problems.append(f"pin {name} is no port of the netlist and no supply")
    for name in sorted(set(ports) & set(pins)):
        if pins[name]["direction"] != ports[name]:
            problems.append(f"pin {name} is {pins[name]['direction']}, the netlist's port {ports[name]}")
        if pins[name]["use"] not in ("SIGNAL", "CLOCK"):
            problems.append(f"pin {name} is of USE {pins[name]['use']}")

    # OBSTRUCTIONS
    # Every routing layer is covered by obstructions and pins, and no pin
    # has an obstruction over it on its own layer.
    obstructions = {}
    for box in master.getObstructions():
        if box.getTechLayer():
            obstructions.setdefault(box.getTechLayer().getName(), []).append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    routing = [layer.getName() for layer in db.getTech().getLayers() if layer.getType() == "ROUTING"]
    for name, pin in sorted(pins.items()):
        if not pin["shapes"]:
            problems.append(f"pin {name} has no shape")
        for layer, shape in pin["shapes"]:
            covered = [box for box in obstructions.get(layer, []) if overlap(box, shape)]
            if covered:
                problems.append(f"pin {name} is under an obstruction on {layer} at {[value / scale for value in shape]}")
    for layer in routing:
        shapes = obstructions.get(layer, []) + [shape for pin in pins.values() for pin_layer, shape in pin["shapes"]
                                                if pin_layer == layer]
        holes = uncovered(outline, shapes)
        if holes:
            area = sum((hole[2] - hole[0]) * (hole[3] - hole[1]) for hole in holes) / scale ** 2
            problems.append(f"{layer}: {area:.1f} um2 of the outline neither obstructed nor pin")

    shape_count = sum(len(pin["shapes"]) for pin in pins.values())
    print(f"abstract: {args.top}, {master.getWidth() / scale:g} by {master.getHeight() / scale:g} um, class {master.getType()}")
    print(f"abstract: {len(pins)} pins ({len(supplies)} supplies) with {shape_count} shapes, "
          f"{len(ports)} netlist ports")
    if args.json:
        Path(args.json).write_text(json.dumps({
            "top": args.top, "scale": scale, "outline": outline,
            "pins": {name: [[layer, list(shape)] for layer, shape in pin["shapes"]] for name, pin in pins.items()}}))
    for problem in problems:
        print(f"  {problem}")
    print(f"ABSTRACT {'FAIL' if problems else 'PASS'}: {len(problems)} problems")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
