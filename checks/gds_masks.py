import argparse
import hashlib
import re
import resource
import sys
import time
from collections import Counter, defaultdict

import klayout.db as kdb

# CANONICAL FORM
# Each layer/datatype is digested as a sorted list of entries, one per shape
# or placement, each prefixed by the cell it sits in:
#   CELL <tab> polygon (x,y;...)      every box, path and polygon, as KLayout's
#                                     normalized polygon in database units
#   CELL <tab> text ('NAME',TRANS) ...
#   CELL <tab> cell CHILD <tab> TRANS one array member of an instance
# Cells whose name starts with VIA_ come from the DEF import's vias. They are
# flattened into the cell that places them, so a via shows up on its own cut
# and metal layers only. Any other placement is listed on every layer that the
# placed cell or its children draw on, and each cell under the top is listed
# once, so a library cell's contents are not repeated per instance.
# Shapes are not merged: the same area cut into other polygons is a change.
# Properties, cells not under the top cell and empty cells are not digested.

VIA_PREFIX = "VIA_"
POLYGON_TYPES = {
    kdb.Shape.TBox, kdb.Shape.TShortBox, kdb.Shape.TPolygon, kdb.Shape.TPolygonRef,
    kdb.Shape.TSimplePolygon, kdb.Shape.TSimplePolygonRef, kdb.Shape.TPath, kdb.Shape.TPathRef,
}
TEXT_TYPES = {kdb.Shape.TText, kdb.Shape.TTextRef}
EXAMPLES = 5


class MasksError(Exception):
    pass


def layer_name(key):
    return f"{key[0]}/{key[1]}"


def parse_layer(text):
    match = re.fullmatch(r"(\d+)/(\d+)", text)
    if not match:
        raise argparse.ArgumentTypeError(f"not a layer/datatype: {text}")
    return int(match.group(1)), int(match.group(2))


def text_entry(text):
    return f"text {text.to_s()} font={text.font} halign={text.halign} valign={text.valign}"


class Masks:
    def __init__(self, path, top_name=None):
        self.path = path
        self.layout = kdb.Layout()
        try:
            self.layout.read(path)
        except RuntimeError as error:
            raise MasksError(f"cannot read {path}: {error}")
        self.dbu = self.layout.dbu

        if top_name:
            self.top = self.layout.cell(top_name)
            if self.top is None:
                raise MasksError(f"no cell {top_name} in {path}")
        else:
            tops = self.layout.top_cells()
            if len(tops) != 1:
                raise MasksError(f"{len(tops)} top cells in {path}, name one with --top")
            self.top = tops[0]

        self.keys = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.keys[index] = (info.layer, info.datatype)

        called = set(self.top.called_cells()) | {self.top.cell_index()}
        self.via_cells = {index for index in called if self.layout.cell(index).name.startswith(VIA_PREFIX)}
        self.cells = sorted(called - self.via_cells)
        if self.top.cell_index() in self.via_cells:
            raise MasksError(f"the top cell {self.top.name} is named like a via cell")

        self._collect_vias()
        self._collect_placements()

    # VIA CELLS
    def _collect_vias(self):
        self.via_content = {}
        for via in self.via_cells:
            content = defaultdict(list)
            for index in self.layout.layer_indexes():
                shapes = self.layout.cell(via).begin_shapes_rec(index)
                while not shapes.at_end():
                    shape = shapes.shape()
                    if shape.type() in POLYGON_TYPES:
                        content[index].append(shape.polygon.transformed(shapes.trans()))
                    elif shape.type() in TEXT_TYPES:
                        content[index].append(shape.text.transformed(shapes.trans()))
                    else:
                        raise MasksError(f"shape of type {shape.type()} in {self.layout.cell(via).name}")
                    shapes.next()
            self.via_content[via] = content

        # parent -> layer -> [(objects, [trans, ...])]
        self.via_places = defaultdict(lambda: defaultdict(list))
        self.via_count = 0
        for parent in self.cells:
            grouped = defaultdict(list)
            for instance in self.layout.cell(parent).each_inst():
                if instance.cell_index in self.via_cells:
                    grouped[instance.cell_index].extend(instance.cell_inst.each_cplx_trans())
            for via, transforms in grouped.items():
                self.via_count += len(transforms)
                for index, objects in self.via_content[via].items():
                    self.via_places[parent][index].append((objects, transforms))

    # PLACEMENTS
    def _collect_placements(self):
        own = {}
        for cell_index in self.cells:
            cell = self.layout.cell(cell_index)
            layers = {index for index in self.layout.layer_indexes() if not cell.shapes(index).is_empty()}
            layers |= set(self.via_places[cell_index])
            own[cell_index] = layers

        # Children come before parents here, so each child's set is complete.
        self.drawn = {}
        for cell_index in self.layout.each_cell_bottom_up():
            if cell_index not in own:
                continue
            layers = set(own[cell_index])
            for child in self.layout.cell(cell_index).each_child_cell():
                if child in self.drawn:
                    layers |= self.drawn[child]
            self.drawn[cell_index] = layers

        self.places = defaultdict(lambda: defaultdict(list))
        self.placement_count = 0
        for parent in self.cells:
            for instance in self.layout.cell(parent).each_inst():
                child = instance.cell_index
                if child in self.via_cells:
                    continue
                name = self.layout.cell(child).name
                for trans in instance.cell_inst.each_cplx_trans():
                    self.placement_count += 1
                    entry = f"cell {name}\t{trans}"
                    for index in self.drawn[child]:
                        self.places[parent][index].append(entry)

        self.present = {}
        for index in self.layout.layer_indexes():
            if any(index in self.drawn[cell_index] for cell_index in self.cells):
                self.present[self.keys[index]] = index
        if not self.present:
            raise MasksError(f"no shapes under {self.top.name} in {self.path}")

    # ENTRIES
    def entries(self, key):
        index = self.present.get(key)
        if index is None:
            return [], 0, 0
        result = []
        shape_count = 0
        placement_count = 0
        for cell_index in self.cells:
            cell = self.layout.cell(cell_index)
            prefix = cell.name + "\t"
            for shape in cell.shapes(index).each():
                kind = shape.type()
                if kind in POLYGON_TYPES:
                    result.append(f"{prefix}polygon {shape.polygon}")
                elif kind in TEXT_TYPES:
                    result.append(prefix + text_entry(shape.text))
                else:
                    raise MasksError(f"shape of type {kind} on {layer_name(key)} in {cell.name}")
                shape_count += 1
            for objects, transforms in self.via_places[cell_index].get(index, ()):
                for trans in transforms:
                    for item in objects:
                        if isinstance(item, kdb.Text):
                            result.append(prefix + text_entry(item.transformed(trans)))
                        else:
                            result.append(f"{prefix}polygon {item.transformed(trans)}")
                        shape_count += 1
            placed = self.places[cell_index].get(index, ())
            result.extend(prefix + entry for entry in placed)
            placement_count += len(placed)
        result.sort()
        return result, shape_count, placement_count

    def box_um(self, entry):
        cell, item = entry.split("\t", 1)
        if item.startswith("polygon "):
            box = kdb.Polygon.from_s(item[len("polygon "):]).bbox()
        elif item.startswith("text "):
            box = kdb.Text.from_s(item[len("text "):].split(" font=")[0]).bbox()
        else:
            name, trans = item[len("cell "):].split("\t")
            box = self.layout.cell(name).bbox().transformed(kdb.ICplxTrans.from_s(trans))
        what = f"{name} placement" if item.startswith("cell ") else item.split(" ")[0]
        where = "" if cell == self.top.name else f" in {cell}"
        box = box.to_dtype(self.dbu)
        return f"{what}{where} ({box.left:.3f}, {box.bottom:.3f}; {box.right:.3f}, {box.top:.3f})"


def digest(key, entries):
    hasher = hashlib.sha256(f"{layer_name(key)}\n".encode())
    for entry in entries:
        hasher.update(entry.encode())
        hasher.update(b"\n")
    return hasher.hexdigest()


def summary(masks):
    return (f"{masks.path}: top {masks.top.name}, {len(masks.cells)} cells, "
            f"{masks.via_count} via placements flattened, {masks.placement_count} other placements, "
            f"{len(masks.present)} layer/datatypes")


def finish(name, started, failed, detail=""):
    memory = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024
    print(f"({time.time() - started:.0f} s, {memory:.0f} MB)")
    print(f"gds masks {name}: {'FAIL' if failed else 'PASS'}{detail}")
    return 1 if failed else 0


# DIGEST FILE
def write_digest(arguments, started):
    masks = Masks(arguments.gds, arguments.top)
    print(summary(masks))
    lines = [f"# Written by checks/gds_masks.py digest from {arguments.source}",
             f"top {masks.top.name}",
             f"dbu {masks.dbu:g}"]
    for key in sorted(masks.present):
        entries, shapes, placements = masks.entries(key)
        lines.append(f"layer {layer_name(key)} shapes {shapes} placements {placements} sha256 {digest(key, entries)}")
    with open(arguments.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"{len(masks.present)} layer/datatypes written to {arguments.out}")
    return finish("digest", started, False)


def read_digest(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise MasksError(f"cannot read {path}: {error}")
    top = dbu = None
    layers = {}
    for number, line in enumerate(text.splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        try:
            if fields[0] == "top" and len(fields) == 2:
                top = fields[1]
            elif fields[0] == "dbu" and len(fields) == 2:
                dbu = float(fields[1])
            elif (len(fields) == 8 and fields[0] == "layer" and fields[2] == "shapes"
                  and fields[4] == "placements" and fields[6] == "sha256"):
                layers[parse_layer(fields[1])] = (int(fields[3]), int(fields[5]), fields[7])
            else:
                raise ValueError
        except (ValueError, argparse.ArgumentTypeError):
            raise MasksError(f"{path} line {number} is not a digest line: {line}")
    if top is None or dbu is None or not layers:
        raise MasksError(f"{path} lacks its top, dbu or layer lines")
    return top, dbu, layers


# CHECK
def check(arguments, started):
    top, dbu, expected = read_digest(arguments.digest)
    masks = Masks(arguments.gds, arguments.top or top)
    print(summary(masks))
    print(f"against {arguments.digest}: {len(expected)} layer/datatypes")
    if abs(masks.dbu - dbu) > 1e-12:
        print(f"database unit {masks.dbu:g} um, the digest has {dbu:g} um")
        return finish("check", started, True)

    differing = []
    for key in sorted(set(expected) | set(masks.present)):
        if key not in masks.present:
            print(f"  {layer_name(key)}: in the digest, not in the GDS")
            differing.append(key)
            continue
        entries, shapes, placements = masks.entries(key)
        if key not in expected:
            print(f"  {layer_name(key)}: in the GDS ({shapes} shapes, {placements} placements), not in the digest")
            differing.append(key)
            continue
        old_shapes, old_placements, old_digest = expected[key]
        if digest(key, entries) != old_digest:
            print(f"  {layer_name(key)}: differs, shapes {old_shapes} -> {shapes}, "
                  f"placements {old_placements} -> {placements}")
            differing.append(key)
    print(f"compared every layer/datatype under {masks.top.name}: shapes, texts and placements; "
          "not compared: properties, cells outside the top")
    detail = f", layer/datatypes differing: {' '.join(map(layer_name, differing))}" if differing else ""
    return finish("check", started, bool(differing), detail)


# COMPARE
def difference(old_entries, new_entries):
    old_counts = Counter(old_entries)
    new_counts = Counter(new_entries)
    return list((old_counts - new_counts).elements()), list((new_counts - old_counts).elements())


def compare(arguments, started):
    may_change = set(arguments.may_change or [])
    old = Masks(arguments.old, arguments.top)
    new = Masks(arguments.new, arguments.top)
    print("OLD " + summary(old))
    print("NEW " + summary(new))
    if abs(old.dbu - new.dbu) > 1e-12:
        print(f"database units differ: {old.dbu:g} um and {new.dbu:g} um")
        return finish("compare", started, True)

    differing = []
    changed = {}
    for key in sorted(set(old.present) | set(new.present)):
        old_entries, _, _ = old.entries(key)
        new_entries, _, _ = new.entries(key)
        if digest(key, old_entries) == digest(key, new_entries):
            if key in may_change:
                changed[key] = (0, 0)
            continue
        only_old, only_new = difference(old_entries, new_entries)
        if key in may_change:
            changed[key] = (len(only_old), len(only_new))
            continue
        differing.append(key)
        print(f"  {layer_name(key)}: {len(only_old)} only in OLD, {len(only_new)} only in NEW")
        for label, masks, items in (("OLD", old, only_old), ("NEW", new, only_new)):
            for entry in items[:EXAMPLES]:
                print(f"    {label} {masks.box_um(entry)} um")
            if len(items) > EXAMPLES:
                print(f"    {label} ... {len(items) - EXAMPLES} more")

    if may_change:
        print("may change, not compared:")
        for key in sorted(may_change):
            if key in changed:
                only_old, only_new = changed[key]
                print(f"  {layer_name(key)}: {only_old} only in OLD, {only_new} only in NEW")
            else:
                print(f"  {layer_name(key)}: in neither GDS")
    kept = len((set(old.present) | set(new.present)) - may_change)
    print(f"compared {kept} layer/datatypes under {old.top.name}: shapes, texts and placements; "
          "not compared: the layers above, properties, cells outside the top")
    detail = f", layer/datatypes differing: {' '.join(map(layer_name, differing))}" if differing else ""
    return finish("compare", started, bool(differing), detail)


# COMMAND LINE
def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("digest", help="write the per-layer digest of a GDS")
    command.add_argument("gds")
    command.add_argument("--out", required=True)
    command.add_argument("--source", required=True, help="which GDS, for the file's first line")
    command.add_argument("--top")

    command = commands.add_parser("check", help="compare a GDS with a digest file")
    command.add_argument("gds")
    command.add_argument("--digest", required=True)
    command.add_argument("--top", help="default the digest's top cell")

    command = commands.add_parser("compare", help="compare two GDS files layer by layer")
    command.add_argument("old")
    command.add_argument("new")
    command.add_argument("--may-change", nargs="+", type=parse_layer, metavar="L/D")
    command.add_argument("--top")

    arguments = parser.parse_args()
    started = time.time()
    action = {"digest": write_digest, "check": check, "compare": compare}[arguments.command]
    try:
        return action(arguments, started)
    except MasksError as error:
        print(f"gds masks {arguments.command}: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
