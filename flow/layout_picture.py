# ====================================================================
# layout_picture.py
# PNG of a placed or routed DEF
# ====================================================================
#
# klayout -zz -r flow/layout_picture.py -rd layout=DEF -rd lefs="A.lef B.lef" -rd out=PNG
# runs/place_01.png was made by this script from the placed DEF of run place_01.

import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(layout, options, True)
view.max_hier()
view.zoom_fit()

view.add_missing_layers()
view.save_image(out, 1000, 626)
