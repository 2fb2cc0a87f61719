import os
import re
import sys
from pathlib import Path

import pya

# Run as: QT_QPA_PLATFORM=offscreen klayout -z -r flow/picture_eco.py
# KLayout ends with status 0 on sys.exit("text"), so errors exit with 1.
def fail(message):
    print(f"picture: {message}", file=sys.stderr)
    sys.exit(1)


root = Path(__file__).resolve().parent.parent
build = Path(os.environ.get("BUILD", root / "build/navelwort_1p1"))
if not build.is_absolute():
    build = Path.cwd() / build
png_file = Path(os.environ.get("OUT", build / "navelwort_eco.png"))
if not png_file.is_absolute():
    png_file = Path.cwd() / png_file
kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref"
platform = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2"
def_file = build / "6_final.def"
if not def_file.exists():
    fail(f"{def_file} is missing")

CHANGE_NAME = "u_core.u_tap.u_request.start_accept_eco_1p1"
CHANGE_MASTER = "sg13g2_nor3_1"
CHANGE_LABEL = "NOR3 (1.1 change)"

# REGIONS
regions = {
    "engine0": ("engine 0", 0x1f77b4),
    "engine1": ("engine 1", 0xff7f0e),
    "engine2": ("engine 2", 0x2ca02c),
    "engine3": ("engine 3", 0x9467bd),
    "spine": ("spine", 0x8c564b),
    "capture": ("channel capture", 0x17becf),
    "output": ("output formatter", 0xbcbd22),
    "tap": ("TAP", 0x000000),
}
spare_name = re.compile(r"spare_([a-z0-9]+)_g(\d+)_[a-z0-9]+_[a-z]$")
skipped = re.compile(r"sg13g2_(fill|decap)_")

# CELL SIZES
# SITE and MACRO headers have two words; a macro's own SITE line has three.
lefs = [kit / "sg13g2_stdcell/lef/sg13g2_stdcell.lef", kit / "sg13g2_io/lef/sg13g2_io.lef",
        platform / "lef/bondpad_70x70.lef"]
lefs += sorted((kit / "sg13g2_sram/lef").glob("RM_IHPSG13_*.lef"))
sizes = {}
for lef in lefs:
    macro = None
    for line in lef.read_text().splitlines():
        words = line.split()
        if words[:1] in (["MACRO"], ["SITE"]) and len(words) == 2:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))
            macro = None

# DEF
text = def_file.read_text()

def find(pattern):
    found = re.search(pattern, text, re.S | re.M)
    if not found:
        fail(f"{def_file} has no match for {pattern}")
    return found

scale = float(find(r"^UNITS DISTANCE MICRONS (\d+)").group(1))
die = [float(value) / scale for value in find(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)").groups()]
components = find(r"^COMPONENTS.*?^END COMPONENTS").group(0)
placement = re.compile(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
blockages = find(r"^BLOCKAGES.*?^END BLOCKAGES").group(0)
keepouts = [[float(value) / scale for value in box]
            for box in re.findall(r"- PLACEMENT.*?RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", blockages)]
if not keepouts:
    fail(f"{def_file} has no placement blockage for the keep-out")

# The DEF holds no core area, so the core is the extent of the rows.
core = None
for site, x, y, count, step in re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
    if site not in sizes:
        fail(f"no LEF size for site {site}")
    left, bottom = int(x) / scale, int(y) / scale
    row = pya.DBox(left, bottom, left + int(count) * int(step) / scale, bottom + sizes[site][1])
    core = row if core is None else core + row
if core is None:
    fail(f"{def_file} has no rows")

# CELLS
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("eco")
cell_layer = layout.layer(100, 0)
macro_layer = layout.layer(10, 0)
pad_layer = layout.layer(11, 0)
keepout_layer = layout.layer(12, 0)
die_layer = layout.layer(13, 0)
core_layer = layout.layer(14, 0)
macros = []
groups = {}
change = None
cells = 0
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
    if master.startswith("RM_IHPSG13"):
        top.shapes(macro_layer).insert(box)
        macros.append((name, box))
        continue
    if master.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")):
        top.shapes(pad_layer).insert(box)
        continue
    top.shapes(cell_layer).insert(box)
    cells += 1
    spare = spare_name.match(name)
    if spare:
        region, number = spare.groups()
        if region not in regions:
            fail(f"spare {name} names no known region ({', '.join(regions)})")
        key = (region, int(number))
        groups[key] = groups[key] + box if key in groups else box
    elif name == CHANGE_NAME:
        if master != CHANGE_MASTER:
            fail(f"{CHANGE_NAME} is a {master}, not a {CHANGE_MASTER}")
        change = box
declared = int(find(r"^COMPONENTS (\d+) ;").group(1))
if placed != declared:
    fail(f"{placed} placed components in {def_file}, which declares {declared}")
if unknown:
    fail("no LEF size for " + " ".join(sorted(unknown)))
if not macros or not cells:
    fail(f"no macros or cells found in {def_file}")
if not groups:
    fail(f"no spare cell (spare_<region>_g<number>_<kind>_<letter>) in {def_file}")
if change is None:
    fail(f"the changed cell {CHANGE_NAME} is missing from {def_file}")
top.shapes(die_layer).insert(pya.DBox(*die))
top.shapes(core_layer).insert(core)
for box in keepouts:
    top.shapes(keepout_layer).insert(pya.DBox(*box))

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

# Layer colours
cell_grey = 0xb4b4b4
style(die_layer, 0xffffff, 0x808080, 1)
style(pad_layer, 0xe8e8e8, 0xe8e8e8)
style(cell_layer, cell_grey, cell_grey)
style(core_layer, 0xffffff, 0x606060, 1)
style(macro_layer, 0xc8d4e4, 0x34507c, 0, 2)
style(keepout_layer, 0xd02020, 0xd02020, 5, 2)

size = 800
margin = 10.0
frame = pya.DBox(die[0] - margin, die[1] - margin, die[2] + margin, die[3] + margin)
view.zoom_box(frame)
drawing = view.get_image(size, size)

def pixel(x, y):
    return (round((x - frame.left) / frame.width() * size), round((frame.top - y) / frame.height() * size))

def pen(color, width):
    drawn = pya.QPen(color)
    drawn.setWidth(width)
    return drawn

def pixel_rect(box, least=0):
    left, top_edge = pixel(box.left, box.top)
    right, bottom = pixel(box.right, box.bottom)
    grow_x = max(0, least - (right - left))
    grow_y = max(0, least - (bottom - top_edge))
    left -= grow_x // 2
    top_edge -= grow_y // 2
    return pya.QRect(left, top_edge, right - left + grow_x, bottom - top_edge + grow_y)

# LABELS
change_red = pya.QColor(0xe00000)
counts = {region: sum(1 for key in groups if key[0] == region) for region in regions}
entries = [(f"{title} spares ({counts[region]})", "mark", color) for region, (title, color) in regions.items()]
entries += [("standard cells", "box", cell_grey), ("SRAM macro", "box", 0xc8d4e4),
            ("keep-out", "hatch", 0xd02020), (CHANGE_LABEL, "ring", 0xe00000)]
rows = -(-len(entries) // 3)
row_height = 26
image = pya.QImage(size, size + rows * row_height + 16, pya.QImage.Format_RGB32)
image.fill(0xffffff)
painter = pya.QPainter(image)
painter.setRenderHint(pya.QPainter.Antialiasing, True)
painter.drawImage(0, 0, drawing)
font = pya.QFont("DejaVu Sans")
font.setPixelSize(15)
painter.setFont(font)
painter.setPen(pya.QColor(0, 0, 0))
centre = int(pya.Qt.AlignCenter)

# Macro names
for name, box in macros:
    painter.drawText(pixel_rect(box), centre, name.split(".")[1])
# Keep-out label
font.setPixelSize(12)
painter.setFont(font)
for box in keepouts:
    left, top_edge = pixel(box[0], box[3])
    right, bottom = pixel(box[2], box[1])
    painter.fillRect(pya.QRect(left + 4, (top_edge + bottom) // 2 - 9, right - left - 8, 18), pya.QColor(255, 255, 255))
    painter.drawText(pya.QRect(left, top_edge, right - left, bottom - top_edge), centre, "keep-out")

# SPARE GROUPS
# A group is some 15 um wide, four pixels here, so its mark is drawn at
# least 11 pixels wide around the group's box.
mark_size = 11
marks = []
for (region, _), box in sorted(groups.items()):
    color = pya.QColor(regions[region][1])
    painter.setPen(pen(color.darker(160), 1))
    painter.setBrush(pya.QBrush(color))
    marks.append(pixel_rect(box, mark_size))
    painter.drawRect(marks[-1])

# CHANGED CELL
# A red dot in a ring, since a spare group may lie under the cell.
ring_radius = 16
change_x, change_y = pixel(change.center().x, change.center().y)
font.setPixelSize(14)
font.setBold(True)
painter.setFont(font)
label_width = painter.fontMetrics().horizontalAdvance(CHANGE_LABEL) + 10
label_height = 22
ring = pya.QRect(change_x - ring_radius - 3, change_y - ring_radius - 3, 2 * ring_radius + 7, 2 * ring_radius + 7)
blocks = [pixel_rect(box) for _, box in macros] + [pixel_rect(pya.DBox(*box)) for box in keepouts]
obstacles = [rect.adjusted(-2, -2, 2, 2) for rect in marks] + blocks + [ring]
inside = pixel_rect(core).adjusted(2, 2, -2, -2)

def leader(rect):
    end_x = min(max(change_x, rect.left), rect.right)
    end_y = min(max(change_y, rect.top), rect.bottom)
    distance = ((end_x - change_x) ** 2 + (end_y - change_y) ** 2) ** 0.5
    if distance <= ring_radius + 8:
        return None
    start_x = round(change_x + (end_x - change_x) * (ring_radius + 2) / distance)
    start_y = round(change_y + (end_y - change_y) * (ring_radius + 2) / distance)
    return start_x, start_y, end_x, end_y

def cost(rect):
    line = leader(rect)
    if line is None:
        return 0
    start_x, start_y, end_x, end_y = line
    points = [pya.QPoint(round(start_x + (end_x - start_x) * step / 40), round(start_y + (end_y - start_y) * step / 40))
              for step in range(41)]
    crossed_marks = sum(1 for rect in marks if any(rect.contains(point) for point in points))
    crossed_blocks = sum(1 for rect in blocks if any(rect.contains(point) for point in points))
    return ((end_x - start_x) ** 2 + (end_y - start_y) ** 2) ** 0.5 + 30 * crossed_marks + 1000 * crossed_blocks

# The label sits on a 12 pixel grid around the ring, where it hides no mark,
# macro name or keep-out. A leader line costs its length, plus 30 pixels for
# each mark and 1000 for each macro or keep-out that it crosses.
beside = pya.QRect(change_x + ring_radius + 6, change_y - label_height // 2, label_width, label_height)
candidates = []
for step_x in range(-20, 21):
    for step_y in range(-20, 21):
        left = beside.left + step_x * 12 if step_x >= 0 else change_x - ring_radius - 6 - label_width + step_x * 12
        candidates.append(pya.QRect(left, beside.top + step_y * 12, label_width, label_height))
free = [rect for rect in candidates if inside.contains(rect) and not any(rect.intersects(other) for other in obstacles)]
label = min(free, key=cost) if free else beside
# Leader, ring and label
line = leader(label)
if line:
    painter.setPen(pen(change_red, 2))
    painter.drawLine(*line)
painter.setBrush(pya.QBrush())
painter.setPen(pen(pya.QColor(255, 255, 255), 6))
painter.drawEllipse(pya.QPoint(change_x, change_y), ring_radius, ring_radius)
painter.setPen(pen(change_red, 3))
painter.drawEllipse(pya.QPoint(change_x, change_y), ring_radius, ring_radius)
painter.setPen(pen(pya.QColor(255, 255, 255), 1))
painter.setBrush(pya.QBrush(change_red))
painter.drawEllipse(pya.QPoint(change_x, change_y), 4, 4)
painter.fillRect(label, pya.QColor(255, 255, 255))
painter.setBrush(pya.QBrush())
painter.setPen(pen(change_red, 1))
painter.drawRect(label)
painter.drawText(label, centre, CHANGE_LABEL)
font.setBold(False)

# LEGEND
font.setPixelSize(14)
painter.setFont(font)
column_width = size // 3
for index, (name, kind, color) in enumerate(entries):
    column, row = divmod(index, rows)
    x = 16 + column * column_width
    y = size + 8 + row * row_height
    swatch = pya.QRect(x, y + 4, 18, 18)
    # Swatch by kind
    if kind == "mark":
        painter.setPen(pen(pya.QColor(color).darker(160), 1))
        painter.setBrush(pya.QBrush(pya.QColor(color)))
        painter.drawRect(pya.QRect(x + 3, y + 7, mark_size, mark_size))
    elif kind == "ring":
        painter.setBrush(pya.QBrush())
        painter.setPen(pen(change_red, 3))
        painter.drawEllipse(pya.QPoint(x + 9, y + 13), 8, 8)
        painter.setBrush(pya.QBrush(change_red))
        painter.setPen(pen(change_red, 1))
        painter.drawEllipse(pya.QPoint(x + 9, y + 13), 2, 2)
    else:
        brush = pya.QBrush(pya.QColor(color), pya.Qt.BDiagPattern) if kind == "hatch" else pya.QBrush(pya.QColor(color))
        painter.fillRect(swatch, brush)
        painter.setBrush(pya.QBrush())
        painter.setPen(pya.QColor(0x606060))
        painter.drawRect(swatch)
    painter.setPen(pya.QColor(0, 0, 0))
    painter.drawText(pya.QRect(x + 28, y, column_width - 40, row_height), int(pya.Qt.AlignLeft | pya.Qt.AlignVCenter), name)
painter.end()

# PNG and summary
png_file.parent.mkdir(parents=True, exist_ok=True)
if not image.save(str(png_file)):
    fail(f"could not write {png_file}")
spread = ", ".join(f"{region} {count}" for region, count in counts.items())
print(f"picture: {len(groups)} spare groups ({spread}); {CHANGE_MASTER} change placed at "
      f"({change.left:.2f}, {change.bottom:.2f}) um; {png_file}")
