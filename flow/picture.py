import os
import sys
from pathlib import Path

import pya

root = Path(__file__).resolve().parent.parent
build = Path(os.environ.get("BUILD", root / "build/navelwort"))
if not build.is_absolute():
    build = Path.cwd() / build
kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref"
platform = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2"
def_file = build / "6_final.def"
png_file = build / "navelwort.png"
if not def_file.exists():
    print(f"picture: {def_file} is missing", file=sys.stderr)
    sys.exit(1)

# VIEWS
lefs = [kit / "sg13g2_stdcell/lef/sg13g2_tech.lef", kit / "sg13g2_stdcell/lef/sg13g2_stdcell.lef",
        kit / "sg13g2_io/lef/sg13g2_io.lef", platform / "lef/bondpad_70x70.lef"]
lefs += sorted((kit / "sg13g2_sram/lef").glob("RM_IHPSG13_*P_*_c2_bm_bist.lef"))
config = pya.LEFDEFReaderConfiguration()
config.lef_files = [str(path) for path in lefs]
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
options = pya.LoadLayoutOptions()
options.lefdef_config = config

layout = pya.Layout()
layout.read(str(def_file), options)
view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("cell-frame", "false")
view.max_hier()

# LAYERS
# Signal wires in pale colours, cell outlines in grey, macros and pads by
# their Metal3 blockage in blue, the keep-out in red and the engine regions
# in green. The grid is drawn hollow on top.
styles = [
    ("Metal2", 0xc8d8c8, 0),
    ("Metal3", 0xd8c8c8, 0),
    ("Metal4", 0xc8c8d8, 0),
    ("Metal5", 0xd8d8c0, 0),
    ("OUTLINE", 0x8c8c8c, 1),
    ("Metal3.OBS", 0x3c6eb4, 0),
    ("PLACEMENT_BLK", 0xd02020, 5),
    ("REGIONS", 0x20a040, 5),
    ("TopMetal1", 0xe0a050, 1),
    ("TopMetal2", 0xe0a050, 1),
]
numbers = {layout.get_info(index).name: layout.get_info(index) for index in layout.layer_indexes()}
view.clear_layers()
for name, color, pattern in styles:
    if name not in numbers:
        continue
    props = pya.LayerPropertiesNode()
    props.source = f"{numbers[name].layer}/{numbers[name].datatype}"
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = pattern
    view.insert_layer(view.end_layers(), props)

view.zoom_fit()
view.save_image(str(png_file), 600, 600)
print(f"picture: {png_file}")
