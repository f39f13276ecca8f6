# Layout picture of the finished GDS as a PNG, drawn with the kit's layer colours.
import os
import sys

import pya

gds = globals().get("input", "")
picture = globals().get("output", "")
if not gds or not picture or not os.path.isfile(gds):
    raise RuntimeError("usage: -rd input=CHIP.gds -rd output=PICTURE.png")

view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(os.path.join(os.environ["KLAYOUT_PATH"], "tech", "sg13g2.lyp"))
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(picture, 800, 800)
print(f"layout_picture: {picture}")
