# ============================================================================
# layout_picture.py
# PNG of a placed or routed level from its DEF
# ============================================================================
# Usage: $PYTHON_EXE scripts/layout_picture.py DEF PNG [WIDTH]
import glob
import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file = sys.argv[1]
png_file = sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 900

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lef_files = sorted(glob.glob(os.path.join(platform, "lef", "*.lef")))
tech_lef = [name for name in lef_files if "tech" in os.path.basename(name)]
cell_lef = [name for name in lef_files if name not in tech_lef]

# Partition abstracts, when a top is drawn
extra_lef = [name for name in sys.argv[4:] if name.endswith(".lef")]

options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = tech_lef + cell_lef + extra_lef
lefdef.macro_resolution_mode = 1
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"
options.lefdef_config = lefdef

view = lay.LayoutView()
view.load_layout(def_file, options, True)
layout = view.active_cellview().layout()
view.set_config("background-color", "#ffffff")
view.clear_layers()

# Cells by threshold voltage, macros, the M6 reservation and the straps
layers = [
    ("OUTLINE",   "#000000", "#ffffff", 1),
    ("M6.BLK",    "#c8c8ff", "#c8c8ff", 0),
    ("M5",        "#b0b0b0", "#b0b0b0", 0),
    ("M6",        "#909090", "#909090", 0),
    ("M4.OBS",    "#404040", "#707070", 0),
    ("RVTN.OBS",  "#2060c0", "#2060c0", 0),
    ("LVTN.OBS",  "#20a040", "#20a040", 0),
    ("SLVTN.OBS", "#e04020", "#e04020", 0),
]
for name, frame, fill, hollow in layers:
    index = layout.find_layer(db.LayerInfo(name))
    if index is None:
        continue
    node = lay.LayerPropertiesNode()
    info = layout.get_info(index)
    node.source = f"{info.layer}/{info.datatype}@1"
    node.frame_color = int(frame[1:], 16)
    node.fill_color = int(fill[1:], 16)
    node.dither_pattern = 1 if hollow else 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
box = view.active_cellview().layout().top_cell().dbbox()
height = max(1, int(width * box.height() / box.width()))
view.save_image(png_file, width, height)
print(f"layout_picture: {png_file} {width}x{height} from {def_file}")
