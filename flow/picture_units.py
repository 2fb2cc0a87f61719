import os
import re
import sys
from pathlib import Path

import pya

# Run as: QT_QPA_PLATFORM=offscreen klayout -z -r flow/picture_units.py
# The labels need Qt's font database, which klayout -zz does not start.
# KLayout ends with status 0 on sys.exit("text"), so errors exit with 1.
def fail(message):
    print(f"picture: {message}", file=sys.stderr)
    sys.exit(1)


root = Path(__file__).resolve().parent.parent
build = Path(os.environ.get("BUILD", root / "build/navelwort"))
if not build.is_absolute():
    build = Path.cwd() / build
kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref"
platform = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2"
def_file = build / "6_final.def"
png_file = build / "navelwort_units.png"
if not def_file.exists():
    fail(f"{def_file} is missing")

# CELL SIZES
lefs = [kit / "sg13g2_stdcell/lef/sg13g2_stdcell.lef", kit / "sg13g2_io/lef/sg13g2_io.lef",
        platform / "lef/bondpad_70x70.lef"]
lefs += sorted((kit / "sg13g2_sram/lef").glob("RM_IHPSG13_*.lef"))
sizes = {}
for lef in lefs:
    macro = None
    for line in lef.read_text().splitlines():
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))
            macro = None

# UNITS
# Cells are coloured by the first instance below u_core. Buffers added by
# timing repair and clock tree synthesis sit at the top level, so they fall
# into the last group.
units = [
    ("engine 0", 0x1f77b4, ["u_engine0"]),
    ("engine 1", 0xff7f0e, ["u_engine1"]),
    ("engine 2", 0x2ca02c, ["u_engine2"]),
    ("engine 3", 0x9467bd, ["u_engine3"]),
    ("crossbar, AGU", 0xd62728, ["u_xbar", "u_agu"]),
    ("channel capture", 0x17becf, ["u_capture"]),
    ("output formatter", 0xbcbd22, ["u_output"]),
    ("control", 0x8c564b, ["u_ctrl", "u_reset_sync"]),
    ("BIST", 0xe377c2, ["u_mbist"]),
    ("TAP", 0x000000, ["u_tap"]),
    ("SPI, CSR", 0x1a1a7a, ["u_spi", "u_csr"]),
    ("RAM collars", 0x6e6e6e, ["u_sv", "u_ex", "u_ch"]),
    ("buffers, glue", 0xc8c8c8, [""]),
]
skipped = re.compile(r"sg13g2_(fill|decap)_")

def unit_of(name):
    if not name.startswith("u_core."):
        return len(units) - 1
    child = name.split(".")[1]
    for index, (_, _, prefixes) in enumerate(units):
        if any(prefix and child.startswith(prefix) for prefix in prefixes):
            return index
    return len(units) - 1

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

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("units")
unit_layers = [layout.layer(100 + index, 0) for index in range(len(units))]
macro_layer = layout.layer(10, 0)
pad_layer = layout.layer(11, 0)
keepout_layer = layout.layer(12, 0)
die_layer = layout.layer(13, 0)
macros = []
counts = [0] * len(units)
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
    elif master.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")):
        top.shapes(pad_layer).insert(box)
    else:
        unit = unit_of(name)
        top.shapes(unit_layers[unit]).insert(box)
        counts[unit] += 1
declared = int(find(r"^COMPONENTS (\d+) ;").group(1))
if placed != declared:
    fail(f"{placed} placed components in {def_file}, which declares {declared}")
if unknown:
    fail("no LEF size for " + " ".join(sorted(unknown)))
if not macros or not any(counts):
    fail(f"no macros or cells found in {def_file}")
top.shapes(die_layer).insert(pya.DBox(*die))
for box in keepouts:
    top.shapes(keepout_layer).insert(pya.DBox(*box))

# VIEW
# Only the die is drawn by the layout view. Labels and the legend are
# painted on the image afterwards with a TrueType font, because the layout
# text font has no lower case.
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

style(die_layer, 0xffffff, 0x808080, 1)
style(pad_layer, 0xe4e4e4, 0xe4e4e4)
for layer, (_, color, _) in zip(unit_layers, units):
    style(layer, color, color)
style(macro_layer, 0xc8d4e4, 0x34507c, 0, 2)
style(keepout_layer, 0xd02020, 0xd02020, 5, 2)

size = 800
margin = 10.0
frame = pya.DBox(die[0] - margin, die[1] - margin, die[2] + margin, die[3] + margin)
view.zoom_box(frame)
drawing = view.get_image(size, size)

def pixel(x, y):
    return (round((x - frame.left) / frame.width() * size), round((frame.top - y) / frame.height() * size))

# LABELS
entries = [(name, pya.QBrush(pya.QColor(color))) for name, color, _ in units]
entries.append(("SRAM macro", pya.QBrush(pya.QColor(0xc8d4e4))))
entries.append(("keep-out", pya.QBrush(pya.QColor(0xd02020), pya.Qt.BDiagPattern)))
rows = -(-len(entries) // 3)
row_height = 26
image = pya.QImage(size, size + rows * row_height + 16, pya.QImage.Format_RGB32)
image.fill(0xffffff)
painter = pya.QPainter(image)
painter.drawImage(0, 0, drawing)
font = pya.QFont("DejaVu Sans")
font.setPixelSize(15)
painter.setFont(font)
painter.setPen(pya.QColor(0, 0, 0))
centre = int(pya.Qt.AlignCenter)

# A macro is labelled with the unit that owns it (u_core.u_sv0.g_256.u_macro
# is u_sv0).
for name, box in macros:
    left, top_edge = pixel(box.left, box.top)
    right, bottom = pixel(box.right, box.bottom)
    painter.drawText(pya.QRect(left, top_edge, right - left, bottom - top_edge), centre, name.split(".")[1])
font.setPixelSize(12)
painter.setFont(font)
for box in keepouts:
    left, top_edge = pixel(box[0], box[3])
    right, bottom = pixel(box[2], box[1])
    painter.fillRect(pya.QRect(left + 4, (top_edge + bottom) // 2 - 9, right - left - 8, 18), pya.QColor(255, 255, 255))
    painter.drawText(pya.QRect(left, top_edge, right - left, bottom - top_edge), centre, "keep-out")

# LEGEND
# Three columns below the die.
font.setPixelSize(14)
painter.setFont(font)
column_width = size // 3
for index, (name, brush) in enumerate(entries):
    column, row = divmod(index, rows)
    x = 16 + column * column_width
    y = size + 8 + row * row_height
    swatch = pya.QRect(x, y + 4, 18, 18)
    painter.fillRect(swatch, brush)
    painter.setPen(pya.QColor(0x606060))
    painter.drawRect(swatch)
    painter.setPen(pya.QColor(0, 0, 0))
    painter.drawText(pya.QRect(x + 28, y, column_width - 40, row_height), int(pya.Qt.AlignLeft | pya.Qt.AlignVCenter), name)
painter.end()

if not image.save(str(png_file)):
    fail(f"could not write {png_file}")
print("picture: " + ", ".join(f"{name} {count}" for (name, _, _), count in zip(units, counts)))
print(f"picture: {png_file}")
