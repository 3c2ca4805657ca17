import os

import pya

# VIEW
# The routed GDS with the kit's layer colours, cell contents hidden below the top so that
# the macros, the power mesh and the signal routing stand out.
view = pya.LayoutView()
view.load_layout(os.environ["PICTURE_GDS"], False)
view.load_layer_props(os.environ["PICTURE_LYP"])
view.set_config("background-color", "#101018")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.min_hier_levels = 0
view.max_hier_levels = 1

# M8 and M9 cover the block with the supply mesh, so they are left out of the picture.
for layer in view.each_layer():
    if layer.source_layer in (80, 90):
        layer.visible = False
view.zoom_fit()
view.save_image(os.environ["PICTURE_PNG"], int(os.environ.get("PICTURE_WIDTH", "900")), int(os.environ.get("PICTURE_HEIGHT", "610")))
print("routed_picture: " + os.environ["PICTURE_PNG"])
