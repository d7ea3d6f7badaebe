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
view.set_config("text-visible", "false")
view.load_layout(def_path, options, True)
view.max_hier()

# Cell outlines, the M5 and M6 grid, pins and the reserved M6 bands
shown = ("OUTLINE", "M5 ", "M5.PIN", "M6 ", "M6.PIN", "M6.BLK")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = properties.source.startswith(shown)
    if properties.source.startswith("OUTLINE"):
        properties.dither_pattern = 1
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
view.save_image(image_path, 1600, 1000)
