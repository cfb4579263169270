# ============================================================================
# layout_picture.py  PNG picture of a placed or routed DEF
# ============================================================================
#
# Usage: $PYTHON_EXE flow/scripts/layout_picture.py DEF PNG WIDTH [LEF ...]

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
view.zoom_fit()

# Keep the aspect of the die
box = view.box()
height = max(1, int(width * box.height() / box.width()))
view.save_image(png_path, width, height)
