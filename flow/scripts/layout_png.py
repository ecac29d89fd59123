# Picture of a GDS, run from the repository root:
#   klayout -zz -r flow/scripts/layout_png.py -rd gds=FILE -rd png=FILE [-rd size=PIXELS]

import os

import pya

platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"
view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(platform + "/sg13g2.lyp")
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
size = int(globals().get("size", 900))
view.save_image(png, size, size)
