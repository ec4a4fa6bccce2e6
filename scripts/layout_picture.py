import os

import pya

# LAYOUT
platform = os.environ["PLATFORM_DIR"]
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [
    platform + "/lef/asap7_tech_1x_201209.lef",
    platform + "/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    platform + "/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
] + os.environ.get("EXTRA_LEF", "").split()
options.lefdef_config = config

view = pya.LayoutView()
view.load_layout(os.environ["DEF"], options, True)
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#000000")

# LAYERS
# Rails and cells on M1 and M2 and the outlines show the placement; the supply straps above would hide it.
# LAYERS names other layers to show instead, such as the signal layers of a routed level.
shown = tuple(os.environ.get("LAYERS", "M1,M2").split(",")) + ("OUTLINE", "PLACEMENT")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = (properties.source_name or properties.name or properties.source).upper()
    properties.visible = name.startswith(shown)
    view.set_layer_properties(layer, properties)
    layer.next()

view.save_image(os.environ["IMAGE"], int(os.environ["WIDTH"]), int(os.environ["HEIGHT"]))
