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
# layers left out of the picture, by name (IMAGE_HIDE="M8 M9")
hidden = os.environ.get("IMAGE_HIDE", "").split()
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = properties.source.split()[0].split(".")[0]
    if name in hidden:
        properties.visible = False
    layer.next()

view.max_hier()
view.zoom_fit()
view.save_image(os.environ["DESIGN_IMAGE"], 1600, 1600)
