import json
import os
import re
import sys
from pathlib import Path

import pya

# Run as: BUILD=build/navelwort_1p2 QT_QPA_PLATFORM=offscreen klayout -z -r flow/picture_revision.py
# KLayout ends with status 0 on sys.exit("text"), so errors exit with 1.
def fail(message):
    print(f"picture: {message}", file=sys.stderr)
    sys.exit(1)


def read(path):
    try:
        return path.read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def read_json(path):
    try:
        return json.loads(read(path))
    except json.JSONDecodeError as error:
        fail(f"{path} is not valid JSON: {error}")


root = Path(__file__).resolve().parent.parent
build = Path(os.environ.get("BUILD", root / "build/navelwort_1p2"))
if not build.is_absolute():
    build = Path.cwd() / build
png_file = Path(os.environ.get("OUT", build / "navelwort_revision.png"))
if not png_file.is_absolute():
    png_file = Path.cwd() / png_file
for variable in ("PDK_ROOT", "FLOW_HOME"):
    if not os.environ.get(variable):
        fail(f"{variable} is not set")
kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref"
platform = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2"
def_file = build / "6_final.def"
report_file = build / "reports/eco_1p2.json"
routes_file = build / "eco_1p2/branch_routes.json"

metal_colors = {"Metal1": 0x1f77b4, "Metal2": 0x2ca02c, "Metal3": 0xb03cc8}
via_layers = {"Via1": ("Metal1", "Metal2"), "Via2": ("Metal2", "Metal3")}
spare_name = re.compile(r"spare_([a-z0-9]+)_g(\d+)_([a-z0-9]+)_[a-z]$")
skipped = re.compile(r"sg13g2_(fill|decap)_")

# CELL SIZES
# SITE and MACRO headers have two words; a macro's own SITE line has three.
lefs = [kit / "sg13g2_stdcell/lef/sg13g2_stdcell.lef", kit / "sg13g2_io/lef/sg13g2_io.lef",
        platform / "lef/bondpad_70x70.lef"]
lefs += sorted((kit / "sg13g2_sram/lef").glob("RM_IHPSG13_*.lef"))
sizes = {}
for lef in lefs:
    macro = None
    for line in read(lef).splitlines():
        words = line.split()
        if words[:1] in (["MACRO"], ["SITE"]) and len(words) == 2:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))
            macro = None

# WIRE WIDTHS AND VIAS
# The spacing table rows also start with WIDTH, but carry more than one value.
tech_file = kit / "sg13g2_stdcell/lef/sg13g2_tech.lef"
tech = read(tech_file)
widths = {}
cut_layers = set()
for name, body in re.findall(r"^LAYER (\S+)\s*$(.*?)^END \1\s*$", tech, re.M | re.S):
    kind = re.search(r"^\s*TYPE\s+(\S+)\s*;", body, re.M)
    width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
    if kind and kind.group(1) == "CUT":
        cut_layers.add(name)
    elif kind and kind.group(1) == "ROUTING" and width:
        widths[name] = float(width.group(1))
missing = [layer for layer in metal_colors if layer not in widths]
if missing:
    fail(f"{tech_file} gives no default width for {' '.join(missing)}")
via_cuts = {}
for name, body in re.findall(r"^VIA\s+(\S+)[^\n]*$(.*?)^\s*END \1\s*$", tech, re.M | re.S | re.I):
    cuts = [layer for layer in re.findall(r"^\s*LAYER\s+(\S+)\s*;", body, re.M) if layer in cut_layers]
    if len(cuts) == 1:
        via_cuts[name] = cuts[0]
if not via_cuts:
    fail(f"no via definitions found in {tech_file}")

# REPORT AND ROUTES
for needed in (def_file, report_file, routes_file):
    if not needed.is_file():
        fail(f"{needed} is missing")
report = read_json(report_file)
routes = read_json(routes_file)
if not isinstance(report, dict):
    fail(f"{report_file} does not hold an object")
for key, kind in (("spares_used", list), ("nets_changed", dict), ("branches", dict)):
    if not isinstance(report.get(key), kind):
        fail(f"{report_file} has no {kind.__name__} under \"{key}\"")
if not isinstance(routes, dict) or not routes:
    fail(f"{routes_file} holds no routes")
spares_used = report["spares_used"]
if not spares_used:
    fail(f"{report_file} lists no used spares")
for spare in spares_used:
    if not spare_name.match(spare):
        fail(f"used spare {spare} does not read spare_<region>_g<number>_<kind>_<letter>")
unrouted = sorted(set(report["branches"]) - set(routes))
unreported = sorted(set(routes) - set(report["branches"]))
if unrouted or unreported:
    fail(f"{routes_file} and {report_file} disagree on the branch nets: "
         f"no routes for {' '.join(unrouted) or '-'}, not reported {' '.join(unreported) or '-'}")
changed = set()
for net, pins in report["nets_changed"].items():
    for side in ("removed", "added"):
        for instance, _ in pins.get(side, []):
            if instance not in spares_used:
                if spare_name.match(instance):
                    fail(f"spare {instance} has changed pins on {net} but is not in spares_used")
                changed.add(instance)

# DEF
text = read(def_file)

def find(pattern):
    found = re.search(pattern, text, re.S | re.M)
    if not found:
        fail(f"{def_file} has no match for {pattern}")
    return found

scale = float(find(r"^UNITS DISTANCE MICRONS (\d+)").group(1))
components = find(r"^COMPONENTS.*?^END COMPONENTS").group(0)
placement = re.compile(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
net_names = set(re.findall(r"^\s*- (\S+)", find(r"^NETS.*?^END NETS").group(0), re.M))
strangers = sorted(set(routes) - net_names)
if strangers:
    fail(f"branch nets missing from {def_file}: {' '.join(strangers)}")
def_vias = dict(re.findall(r"^\s*- (\S+) .*?\+ LAYERS \S+ (\S+) \S+", find(r"^VIAS.*?^END VIAS").group(0), re.M))

# CELLS
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("revision")
cell_layer = layout.layer(100, 0)
macro_layer = layout.layer(10, 0)
spare_layer = layout.layer(20, 0)
changed_layer = layout.layer(21, 0)
metal_layers = {layer: layout.layer(30 + index, 0) for index, layer in enumerate(metal_colors)}
boxes = {}
unknown = set()
placed = 0
for statement in components.split(";")[1:-1]:
    found = placement.search(statement)
    if not found:
        fail(f"no placement in {def_file}: {statement.strip()[:100]}")
    placed += 1
    name, master, x, y, orient = found.groups()
    if skipped.match(master):
        continue
    if master not in sizes:
        unknown.add(master)
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = pya.DBox(int(x) / scale, int(y) / scale, int(x) / scale + width, int(y) / scale + height)
    if name in changed or name in spares_used:
        boxes[name] = (master, box)
    if master.startswith(("RM_IHPSG13", "sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")):
        top.shapes(macro_layer).insert(box)
    elif name in spares_used:
        top.shapes(spare_layer).insert(box)
    else:
        top.shapes(cell_layer).insert(box)
        if name in changed:
            top.shapes(changed_layer).insert(box)
declared = int(find(r"^COMPONENTS (\d+) ;").group(1))
if placed != declared:
    fail(f"{placed} placed components in {def_file}, which declares {declared}")
if unknown:
    fail("no LEF size for " + " ".join(sorted(unknown)))
absent = sorted((set(spares_used) | changed) - set(boxes))
if absent:
    fail(f"instances of the revision missing from {def_file}: {' '.join(absent)}")

# BRANCH WIRES
# A point_ext end reaches past its point by its own extension, not by half
# the wire width.
wires = []
vias = []

def segment(net, layer, start, end):
    (x1, y1, ext1), (x2, y2, ext2) = sorted([start, end])
    half = widths[layer] / 2
    if y1 == y2:
        return pya.DBox(x1 - ext1, y1 - half, x2 + ext2, y1 + half)
    if x1 == x2:
        return pya.DBox(x1 - half, y1 - ext1, x1 + half, y2 + ext2)
    fail(f"{net}: {layer} segment ({x1}, {y1}) to ({x2}, {y2}) is not orthogonal")

for net, paths in routes.items():
    for path in paths:
        if not path or path[0][:1] != ["path"] or len(path[0]) < 2:
            fail(f"{net}: path does not start with a layer: {str(path)[:80]}")
        layer = path[0][1]
        if layer not in metal_colors:
            fail(f"{net}: wire on {layer}, the picture draws {', '.join(metal_colors)} only")
        last = None
        for step in path[1:]:
            try:
                operation = step[0]
                if operation in ("point", "point_ext"):
                    x, y = step[1] / scale, step[2] / scale
                    point = (x, y, step[3] / scale if operation == "point_ext" else widths[layer] / 2)
                    if last:
                        wires.append((net, layer, segment(net, layer, last, point)))
                    last = point
                elif operation in ("tech_via", "via") and last:
                    cut = via_cuts.get(step[1]) if operation == "tech_via" else def_vias.get(step[1])
                    if cut is None:
                        fail(f"{net}: via {step[1]} is defined neither in {tech_file.name} nor in the DEF")
                    if cut not in via_layers:
                        fail(f"{net}: via {step[1]} cuts {cut}, the picture draws {', '.join(via_layers)} only")
                    vias.append((net, cut, pya.DPoint(last[0], last[1])))
                elif operation == "rect" and last:
                    left, bottom, right, upper = (value / scale for value in step[1:5])
                    wires.append((net, layer, pya.DBox(last[0] + left, last[1] + bottom, last[0] + right, last[1] + upper)))
                else:
                    fail(f"{net}: cannot draw {step} on {layer}")
            except (IndexError, TypeError):
                fail(f"{net}: malformed step {step}")
if not wires:
    fail(f"{routes_file} holds no wire segments")
for _, layer, box in wires:
    top.shapes(metal_layers[layer]).insert(box)

# PANELS
# Everything that changed is grouped by single linkage: items closer than
# the gap share a panel, so the long branches keep their two ends together.
gap = 20.0
items = [box for _, box in boxes.values()] + [box for _, _, box in wires]
items += [pya.DBox(point, point) for _, _, point in vias]
parent = list(range(len(items)))

def root_of(index):
    while parent[index] != index:
        parent[index] = parent[parent[index]]
        index = parent[index]
    return index

for first in range(len(items)):
    grown = items[first].enlarged(gap / 2, gap / 2)
    for second in range(first + 1, len(items)):
        if grown.overlaps(items[second].enlarged(gap / 2, gap / 2)):
            parent[root_of(first)] = root_of(second)
clusters = {}
for index, box in enumerate(items):
    key = root_of(index)
    clusters[key] = clusters[key] + box if key in clusters else box
margin = 5.0
frames = sorted((box.enlarged(margin, margin) for box in clusters.values()), key=lambda box: -box.top)

# Common scale, side by side
target_width = 1600
max_height = 900
outer = 16
spacing = 28
title_height = 50
scale_px = min((target_width - 2 * outer - spacing * (len(frames) - 1)) / sum(box.width() for box in frames),
               max_height / max(box.height() for box in frames))
panels = []
left = outer
for frame in frames:
    width, height = round(frame.width() * scale_px), round(frame.height() * scale_px)
    centre = frame.center()
    frame = pya.DBox(centre.x - width / scale_px / 2, centre.y - height / scale_px / 2,
                     centre.x + width / scale_px / 2, centre.y + height / scale_px / 2)
    panels.append({"frame": frame, "left": left, "top": outer + title_height, "width": width, "height": height})
    left += width + spacing

# Panel names by unit
units = {"u_tap": "TAP", "u_spi": "SPI", "u_csr": "CSR"}
for panel in panels:
    found = {}
    names = {net for net, _, box in wires if panel["frame"].contains(box.center())}
    names |= {name for name, (_, box) in boxes.items() if name in changed and panel["frame"].contains(box.center())}
    for name in names:
        unit = re.match(r"u_core\.(u_[a-z0-9]+)\.", name)
        if unit:
            title = units.get(unit.group(1), unit.group(1)[2:].upper())
            found[title] = found.get(title, 0) + 1
    panel["name"] = " / ".join(sorted(found, key=lambda title: -found[title])) or "glue logic"

# VIEW
view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-frame", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.clear_layers()

def style(layer, fill, frame, pattern=0, width=1):
    props = pya.LayerPropertiesNode()
    info = layout.get_info(layer)
    props.source = f"{info.layer}/{info.datatype}"
    props.fill_color = fill
    props.frame_color = frame
    props.dither_pattern = pattern
    props.width = width
    view.insert_layer(view.end_layers(), props)

# Layer colours, later layers on top
cell_grey = 0xdedede
spare_red = 0xe02020
changed_dark = 0x101010
style(cell_layer, cell_grey, 0xa8a8a8)
style(macro_layer, 0xc8d4e4, 0x34507c)
style(spare_layer, spare_red, 0x801010, 0, 2)
style(changed_layer, 0xffffff, changed_dark, 1, 3)
for layer, color in metal_colors.items():
    style(metal_layers[layer], color, color, 0, 2)

shots = []
for panel in panels:
    view.zoom_box(panel["frame"])
    shots.append(view.get_image(panel["width"], panel["height"]))

# PICTURE
legend_width = 750
legend_height = 150
last = panels[-1]
below = last["top"] + last["height"] + 24
tallest = max(panel["top"] + panel["height"] for panel in panels)
if tallest - below >= legend_height and last["width"] >= legend_width:
    legend_left, legend_top = last["left"], below
else:
    legend_left, legend_top = outer, tallest + 24
image_width = max(last["left"] + last["width"], legend_left + legend_width) + outer
image_height = max(tallest, legend_top + legend_height) + outer
image = pya.QImage(image_width, image_height, pya.QImage.Format_RGB32)
image.fill(0xffffff)
painter = pya.QPainter(image)
painter.setRenderHint(pya.QPainter.Antialiasing, True)
font = pya.QFont("DejaVu Sans")
black = pya.QColor(0, 0, 0)
white = pya.QColor(255, 255, 255)
left_middle = int(pya.Qt.AlignLeft | pya.Qt.AlignVCenter)
centre = int(pya.Qt.AlignCenter)

def pen(color, width):
    drawn = pya.QPen(pya.QColor(color))
    drawn.setWidth(width)
    return drawn

def set_font(size, bold=False):
    font.setPixelSize(size)
    font.setBold(bold)
    painter.setFont(font)

def pixel(panel, x, y):
    frame = panel["frame"]
    return (round(panel["left"] + (x - frame.left) * scale_px), round(panel["top"] + (frame.top - y) * scale_px))

def pixel_rect(panel, box, least=0):
    left, top_edge = pixel(panel, box.left, box.top)
    right, bottom = pixel(panel, box.right, box.bottom)
    grow_x = max(0, least - (right - left))
    grow_y = max(0, least - (bottom - top_edge))
    return pya.QRect(left - grow_x // 2, top_edge - grow_y // 2, right - left + grow_x, bottom - top_edge + grow_y)

def nice_length(span):
    for length in (1, 2, 5, 10, 20, 50, 100, 200, 500):
        if length >= span:
            return length
    return 1000

# LABELS
# Each label goes to the cheapest free spot on a 6 pixel grid around its
# cell: leader length, plus 30 pixels for each wire it would hide and 60
# for each marked cell that its leader crosses.
def place_label(panel, target, text, taken, marked, wire_rects):
    metrics = painter.fontMetrics()
    width, height = metrics.horizontalAdvance(text) + 10, metrics.height() + 4
    inside = pya.QRect(panel["left"] + 2, panel["top"] + 2, panel["width"] - 4, panel["height"] - 4)
    middle_x = target.left + target.width // 2
    middle_y = target.top + target.height // 2
    best = None
    for step_x in range(-30, 31):
        for step_y in range(-30, 31):
            rect = pya.QRect(middle_x - width // 2 + step_x * 6, middle_y - height // 2 + step_y * 6, width, height)
            if not inside.contains(rect) or any(rect.intersects(other) for other in taken):
                continue
            end_x = min(max(middle_x, rect.left), rect.right)
            end_y = min(max(middle_y, rect.top), rect.bottom)
            length = ((end_x - middle_x) ** 2 + (end_y - middle_y) ** 2) ** 0.5
            if length < max(target.width, target.height) / 2 + 8:
                continue
            points = [pya.QPoint(round(middle_x + (end_x - middle_x) * k / 20), round(middle_y + (end_y - middle_y) * k / 20))
                      for k in range(4, 21)]
            crossed = sum(1 for other in marked if other != target and any(other.contains(p) for p in points))
            hidden = sum(1 for other in wire_rects if rect.intersects(other))
            cost = length + 30 * hidden + 60 * crossed
            if best is None or cost < best[0]:
                best = (cost, rect, end_x, end_y)
    if best is None:
        fail(f"no room for the label {text} in the {panel['name']} panel")
    _, rect, end_x, end_y = best
    start_x = min(max(end_x, target.left), target.right)
    start_y = min(max(end_y, target.top), target.bottom)
    taken.append(rect.adjusted(-4, -4, 4, 4))
    return rect, (start_x, start_y, end_x, end_y)

def draw_label(rect, line, text, color, fill):
    painter.setPen(pen(white, 5))
    painter.drawLine(*line)
    painter.setPen(pen(color, 2))
    painter.drawLine(*line)
    painter.fillRect(rect, pya.QColor(fill))
    painter.setBrush(pya.QBrush())
    painter.setPen(pen(color, 1))
    painter.drawRect(rect)
    painter.setPen(pya.QColor(white if fill != 0xffffff else color))
    painter.drawText(rect, centre, text)

def kind_of(master):
    found = re.match(r"sg13g2_(\w+?)_\d+$", master)
    return (found.group(1) if found else master).upper()

# DRAWING
for panel, shot in zip(panels, shots):
    frame = panel["frame"]
    painter.drawImage(panel["left"], panel["top"], shot)
    painter.setBrush(pya.QBrush())
    painter.setPen(pen(0x808080, 1))
    painter.drawRect(pya.QRect(panel["left"] - 1, panel["top"] - 1, panel["width"] + 1, panel["height"] + 1))
    # Title
    set_font(17, True)
    painter.setPen(black)
    painter.drawText(pya.QRect(panel["left"], outer, panel["width"], 24), left_middle, panel["name"])
    set_font(14)
    painter.drawText(pya.QRect(panel["left"], outer + 24, panel["width"], 20), left_middle,
                     f"x {frame.left:.0f} to {frame.right:.0f} um, y {frame.bottom:.0f} to {frame.top:.0f} um")

    # Vias
    via_size = max(6, round(0.19 * scale_px))
    for _, cut, point in vias:
        if not frame.contains(point):
            continue
        x, y = pixel(panel, point.x, point.y)
        square = pya.QRect(x - via_size // 2, y - via_size // 2, via_size, via_size)
        painter.setPen(pen(white if cut == "Via1" else black, 1))
        painter.setBrush(pya.QBrush(black if cut == "Via1" else white))
        painter.drawRect(square)

    # Scale bar
    length = nice_length(frame.width() / 6)
    bar = round(length * scale_px)
    bar_left, bar_bottom = panel["left"] + 12, panel["top"] + panel["height"] - 12
    set_font(13)
    back = pya.QRect(bar_left - 6, bar_bottom - 28, bar + 12, 34)
    painter.fillRect(back, white)
    painter.setPen(pen(black, 3))
    painter.drawLine(bar_left, bar_bottom - 4, bar_left + bar, bar_bottom - 4)
    painter.setPen(pen(black, 2))
    painter.drawLine(bar_left, bar_bottom, bar_left, bar_bottom - 8)
    painter.drawLine(bar_left + bar, bar_bottom, bar_left + bar, bar_bottom - 8)
    painter.drawText(pya.QRect(bar_left, bar_bottom - 26, bar, 18), centre, f"{length} um")

    # Spare and changed cell labels
    marks = [(name, master, pixel_rect(panel, box, 6)) for name, (master, box) in sorted(boxes.items())
             if frame.contains(box.center())]
    marked = [rect for _, _, rect in marks]
    taken = [rect.adjusted(-3, -3, 3, 3) for rect in marked] + [back]
    wire_rects = [pixel_rect(panel, box, 3) for _, _, box in wires if frame.overlaps(box)]
    set_font(13, True)
    for name, master, rect in sorted(marks, key=lambda mark: mark[0] not in spares_used):
        if name in spares_used:
            region, number, kind = spare_name.match(name).groups()
            text = f"{kind.upper()} {region} g{number}"
            label, line = place_label(panel, rect, text, taken, marked, wire_rects)
            draw_label(label, line, text, 0xb01010, spare_red)
        else:
            text = kind_of(master)
            label, line = place_label(panel, rect, text, taken, marked, wire_rects)
            draw_label(label, line, text, changed_dark, 0xffffff)

# LEGEND
entries = [("used spare (kind, group)", "spare"), ("cell with changed pins", "changed"), ("standard cell", "cell")]
entries += [(layer, layer) for layer in metal_colors if any(wire[1] == layer for wire in wires)]
entries += [(f"{cut}, {lower} to {upper}", cut) for cut, (lower, upper) in via_layers.items()
            if any(via[1] == cut for via in vias)]
columns = 3
column_width = legend_width // columns
row_height = 26
set_font(14)
for index, (name, kind) in enumerate(entries):
    column, row = index % columns, index // columns
    x = legend_left + column * column_width
    y = legend_top + row * row_height
    swatch = pya.QRect(x, y + 4, 18, 18)
    # Swatch by kind
    if kind in metal_colors:
        painter.fillRect(pya.QRect(x, y + 10, 26, 6), pya.QColor(metal_colors[kind]))
    elif kind in ("Via1", "Via2"):
        painter.setPen(pen(white if kind == "Via1" else black, 1))
        painter.setBrush(pya.QBrush(black if kind == "Via1" else white))
        painter.drawRect(pya.QRect(x + 9, y + 9, 8, 8))
    else:
        fill, frame_color, frame_width = {"spare": (spare_red, 0x801010, 1), "changed": (cell_grey, changed_dark, 3),
                                          "cell": (cell_grey, 0xa8a8a8, 1)}[kind]
        painter.fillRect(swatch, pya.QColor(fill))
        painter.setBrush(pya.QBrush())
        painter.setPen(pen(frame_color, frame_width))
        painter.drawRect(swatch)
    painter.setPen(black)
    painter.drawText(pya.QRect(x + 34, y, column_width - 40, row_height), left_middle, name)
summary_top = legend_top + (-(-len(entries) // columns)) * row_height + 8
changed_count = len(changed)
painter.drawText(pya.QRect(legend_left, summary_top, columns * column_width, row_height), left_middle,
                 f"{len(spares_used)} spares used, {changed_count} cells with changed pins, "
                 f"{len(routes)} nets with new branches")
painter.drawText(pya.QRect(legend_left, summary_top + row_height, columns * column_width, row_height), left_middle,
                 "A branch end without a via joins the net's existing wiring, which is not drawn.")
painter.end()

# PNG and summary
png_file.parent.mkdir(parents=True, exist_ok=True)
if not image.save(str(png_file)):
    fail(f"could not write {png_file}")
print(f"picture: {len(panels)} panels ({', '.join(panel['name'] for panel in panels)}), "
      f"{len(spares_used)} spares, {changed_count} changed cells, {len(wires)} wire shapes, {len(vias)} vias; {png_file}")
