"""Layout picture of a DEF, drawn by KLayout."""
import sys

import klayout.db as db
import klayout.lay as lay

def_path, image_path, *lef_paths = sys.argv[1:]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_paths
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True

view = lay.LayoutView()
view.load_layout(def_path, options, True)
view.max_hier()
view.zoom_fit()
view.save_image(image_path, 1600, 1000)
