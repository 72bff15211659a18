# Picture of a placed layout, for klayout -zz -r
import os
import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = os.environ["IMAGE_LEFS"].split()
config.macro_resolution_mode = 1
layout = pya.Layout()
layout.read(os.environ["DESIGN_DEF"], options)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.load_layout(os.environ["DESIGN_DEF"], options, True)
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["DESIGN_IMAGE"], 1600, 1600)
