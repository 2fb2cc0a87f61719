import odb

# WIRE PATHS
# The detailed router writes each segment and each via as a path of its own,
# without junctions. A wire is read here as that list of paths and written
# back op for op, which gives the same shapes and the same encoding, so that
# paths can be dropped or added without touching the others.
DECODER = odb.dbWireDecoder
OPCODE_MASK = 0x1F
RECT_OPCODE = 14
ECO_METALS = ("Metal1", "Metal2", "Metal3")
ECO_CUTS = ("Via1", "Via2")


def read_paths(wire):
    # The decoder gives no offsets for a patch rectangle, so they are read
    # from the wire's own arrays, in the same order.
    rects = [tuple(wire.getData(index + step) for step in range(4)) for index in range(wire.length())
             if wire.getOpcode(index) & OPCODE_MASK == RECT_OPCODE]
    paths = []
    decoder = DECODER()
    decoder.begin(wire)
    op = decoder.next()
    while op != DECODER.END_DECODE:
        if op == DECODER.PATH:
            paths.append([("path", decoder.getLayer(), decoder.getWireType())])
        elif op == DECODER.POINT:
            paths[-1].append(("point",) + tuple(decoder.getPoint()))
        elif op == DECODER.POINT_EXT:
            paths[-1].append(("point_ext",) + tuple(decoder.getPoint_ext()))
        elif op == DECODER.TECH_VIA:
            paths[-1].append(("tech_via", decoder.getTechVia()))
        elif op == DECODER.VIA:
            paths[-1].append(("via", decoder.getVia()))
        elif op == DECODER.RECT:
            paths[-1].append(("rect",) + rects.pop(0))
        else:
            raise RuntimeError(f"wire of {wire.getNet().getName()}: opcode {op} is not handled")
        op = decoder.next()
    if rects:
        raise RuntimeError(f"wire of {wire.getNet().getName()}: patch rectangles left over")
    return paths


def write_paths(wire, paths):
    # The encoder leaves a wire as it was when it is given nothing, so an
    # empty wire is destroyed instead.
    if not paths:
        odb.dbWire_destroy(wire)
        return
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    for path in paths:
        for op in path:
            kind = op[0]
            if kind == "path":
                encoder.newPath(op[1], op[2])
            elif kind == "point":
                encoder.addPoint(op[1], op[2])
            elif kind == "point_ext":
                encoder.addPoint(op[1], op[2], op[3])
            elif kind == "tech_via":
                encoder.addTechVia(op[1])
            elif kind == "via":
                encoder.addVia(op[1])
            elif kind == "rect":
                encoder.addRect(*op[1:])
    encoder.end()


def raw(wire):
    return [(wire.getOpcode(index), wire.getData(index)) for index in range(wire.length())]


# SHAPES
# Regular wiring: a segment is as wide as its layer and reaches half that
# width past each point unless the point gives its own extension.
def via_boxes(via, x, y):
    boxes = []
    for box in via.getBoxes():
        layer = box.getTechLayer()
        boxes.append((layer.getName(), (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)))
    return boxes


def via_layers(via):
    if isinstance(via, odb.dbTechVia):
        return via.getBottomLayer(), via.getTopLayer()
    return via.getBottomLayer(), via.getTopLayer()


def path_shapes(path):
    shapes = []
    layer = path[0][1]
    previous = None
    for op in path[1:]:
        kind = op[0]
        if kind in ("point", "point_ext"):
            point = (op[1], op[2], op[3] if kind == "point_ext" else None)
            if previous is not None:
                shapes.append((layer.getName(), segment_box(layer, previous, point)))
            previous = point
        elif kind in ("tech_via", "via"):
            via = op[1]
            shapes += via_boxes(via, previous[0], previous[1])
            bottom, top = via_layers(via)
            layer = top if layer.getName() == bottom.getName() else bottom
            previous = (previous[0], previous[1], None)
        elif kind == "rect":
            x, y = previous[0], previous[1]
            shapes.append((layer.getName(), (x + op[1], y + op[2], x + op[3], y + op[4])))
    return shapes


def segment_box(layer, first, second):
    half = layer.getWidth() // 2
    x1, y1, ext1 = first
    x2, y2, ext2 = second
    ext1 = half if ext1 is None else ext1
    ext2 = half if ext2 is None else ext2
    if (x1, y1) > (x2, y2):
        x1, y1, ext1, x2, y2, ext2 = x2, y2, ext2, x1, y1, ext1
    if y1 == y2:
        return (x1 - ext1, y1 - half, x2 + ext2, y2 + half)
    if x1 == x2:
        return (x1 - half, y1 - ext1, x2 + half, y2 + ext2)
    raise RuntimeError(f"diagonal segment on {layer.getName()}")


def path_layers(path):
    return {name for name, _ in path_shapes(path)}


def touches(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def shapes_touch(first, second):
    return any(layer_a == layer_b and touches(box_a, box_b) for layer_a, box_a in first for layer_b, box_b in second)


def pin_shapes(iterm):
    return [(layer.getName(), (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))
            for layer, rect in iterm.getGeometries() if layer is not None]


# CONNECTIVITY
def components(paths, pins):
    """Groups of pins joined by the paths, as lists of pin indices."""
    shapes = [path_shapes(path) for path in paths] + [shape for shape in pins]
    count = len(shapes)
    parent = list(range(count))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    for first in range(count):
        for second in range(first + 1, count):
            if shapes_touch(shapes[first], shapes[second]):
                parent[root(first)] = root(second)
    groups = {}
    for index in range(len(paths), count):
        groups.setdefault(root(index), []).append(index - len(paths))
    return list(groups.values())


# CUTS
def pin_groups(neighbours, pin_touch, active):
    """The number of groups that the kept pins and the active paths form.

    A path that joins no pin counts as a group of its own, so that a cut
    never leaves wiring floating."""
    parent = {("path", index): ("path", index) for index in active}
    parent.update({("pin", index): ("pin", index) for index in range(len(pin_touch))})

    def root(node):
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for index in active:
        for other in neighbours[index] & active:
            parent[root(("path", index))] = root(("path", other))
    for pin, touched in enumerate(pin_touch):
        for index in touched & active:
            parent[root(("pin", pin))] = root(("path", index))
    return len({root(node) for node in parent})


def prune(paths, cut_pins, kept_pins):
    """Drops the wiring that led only to the cut pins, on Metal1 to Metal3.

    The paths that touch a cut pin go first. From there a neighbouring path
    goes too, one at a time, as long as the kept pins and the rest of the
    wiring stay joined as before and the path lies on Metal1 to Metal3. A
    patch stays while a via that it touches stays, so that no via pad is left
    under its minimum area. Returns the kept paths and the dropped ones."""
    shapes = [path_shapes(path) for path in paths]
    allowed = [all(name in ECO_METALS + ECO_CUTS for name, _ in shape) for shape in shapes]
    neighbours = [set() for _ in paths]
    for first in range(len(paths)):
        for second in range(first + 1, len(paths)):
            if shapes_touch(shapes[first], shapes[second]):
                neighbours[first].add(second)
                neighbours[second].add(first)
    pin_touch = [{index for index, shape in enumerate(shapes) if shapes_touch(shape, pin)} for pin in kept_pins]
    kept_touch = set().union(*pin_touch) if pin_touch else set()
    dropped = set()
    for index, shape in enumerate(shapes):
        if any(shapes_touch(shape, pin) for pin in cut_pins):
            if index in kept_touch:
                raise RuntimeError("a path touches both a cut pin and a kept pin")
            if not allowed[index]:
                raise RuntimeError("a cut pin is reached above Metal3")
            dropped.add(index)
    if cut_pins and not dropped:
        raise RuntimeError("no wiring reaches the cut pin")
    everything = set(range(len(paths)))
    joined = pin_groups(neighbours, pin_touch, everything - dropped)
    patches = {index for index, path in enumerate(paths) if any(op[0] == "rect" for op in path)}
    vias = {index for index, path in enumerate(paths) if any(op[0] in ("tech_via", "via") for op in path)}
    changed = True
    while changed:
        changed = False
        for index in range(len(paths)):
            if index in dropped or not allowed[index] or not neighbours[index] & dropped:
                continue
            if index in patches and (neighbours[index] & vias) - dropped:
                continue
            # A via goes with the patches that serve it alone.
            group = {index} | {other for other in neighbours[index] & patches - dropped
                               if not (neighbours[other] & vias) - dropped - {index}}
            if pin_groups(neighbours, pin_touch, everything - dropped - group) == joined:
                dropped |= group
                changed = True
    kept = [path for index, path in enumerate(paths) if index not in dropped]
    removed = [path for index, path in enumerate(paths) if index in dropped]
    return kept, removed


# TRANSFER
# Paths go between sessions as layer and via names.
def paths_to_json(paths):
    result = []
    for path in paths:
        ops = []
        for op in path:
            kind = op[0]
            if kind == "path":
                ops.append(["path", op[1].getName(), op[2]])
            elif kind in ("tech_via", "via"):
                ops.append([kind, op[1].getName()])
            else:
                ops.append(list(op))
        result.append(ops)
    return result


def paths_from_json(block, data):
    tech = block.getDb().getTech()
    paths = []
    for ops in data:
        path = []
        for op in ops:
            kind = op[0]
            if kind == "path":
                layer = tech.findLayer(op[1])
                if layer is None:
                    raise RuntimeError(f"no layer {op[1]}")
                path.append(("path", layer, op[2]))
            elif kind == "tech_via":
                via = tech.findVia(op[1])
                if via is None:
                    raise RuntimeError(f"no technology via {op[1]}")
                path.append(("tech_via", via))
            elif kind == "via":
                via = block.findVia(op[1])
                if via is None:
                    raise RuntimeError(f"no via {op[1]} in the block")
                path.append(("via", via))
            else:
                path.append(tuple(op))
        paths.append(path)
    return paths


def path_length(path):
    length = {}
    layer = path[0][1].getName()
    previous = None
    for op in path[1:]:
        if op[0] in ("point", "point_ext"):
            if previous is not None:
                length[layer] = length.get(layer, 0) + abs(op[1] - previous[0]) + abs(op[2] - previous[1])
            previous = (op[1], op[2])
        elif op[0] in ("tech_via", "via"):
            name = op[1].getName()
            length[name] = length.get(name, 0) + 1
            bottom, top = via_layers(op[1])
            layer = top.getName() if layer == bottom.getName() else bottom.getName()
    return length
