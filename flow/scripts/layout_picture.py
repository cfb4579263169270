# ============================================================================
# layout_picture.py  PNG picture of a placed or routed DEF
# ============================================================================
#
# Usage: $PYTHON_EXE flow/scripts/layout_picture.py DEF PNG WIDTH [LEF ...]
# HIDE_LAYERS (comma-separated LEF layer names) leaves layers out, for
# example the top's bump mesh, which covers everything else.

import os
import sys

import klayout.db as db
import klayout.lay as lay

def_path = sys.argv[1]
png_path = sys.argv[2]
width = int(sys.argv[3])
lef_paths = sys.argv[4:]

# Read the DEF against the technology and cell abstracts
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_paths
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"

view = lay.LayoutView()
view.load_layout(def_path, options, True)
view.max_hier()
view.add_missing_layers()

hidden = {name for name in os.environ.get("HIDE_LAYERS", "").split(",") if name}
for layer in view.each_layer():
    if layer.source_layer and any(layer.name == name or layer.source.startswith(name + " ")
                                  or layer.source.startswith(name + ".") for name in hidden):
        layer.visible = False

# Keep the aspect of the die
box = view.active_cellview().cell.dbbox()
height = max(1, int(width * box.height() / box.width()))
view.zoom_box(box)
view.save_image(png_path, width, height)
