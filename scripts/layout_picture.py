# -----------------------------------------------------------------------------
# layout_picture.py
# PNG picture of a placed or routed DEF
# -----------------------------------------------------------------------------
# Run as: klayout -zz -r scripts/layout_picture.py -rd source=X.def -rd png=X.png
#         -rd lefs="tech.lef cells.lef ..." -rd width=800

import pya

lefs = lefs.split()
options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(source, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

size = int(width)
box = view.box()
height = int(size * box.height() / box.width())
view.save_image(png, size, height)
