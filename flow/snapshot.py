# ==============================================================================
# snapshot.py
# Small PNG of a placed DEF, for KLayout
# ==============================================================================

import pya

# Variables from the command line: layout_file, lefs, lyp, png, width
lef_files = lefs.split()
pixels = int(width)

options = pya.LoadLayoutOptions()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = lef_files
options.lefdef_config.produce_placement_blockages = True
options.lefdef_config.produce_obstructions = True

view = pya.LayoutView()
view.load_layout(layout_file, options, True)
view.load_layer_props(lyp)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

layout = view.cellview(0).layout()
box = layout.top_cell().bbox()
height = int(pixels * box.height() / box.width())
view.save_image(png, pixels, height)
