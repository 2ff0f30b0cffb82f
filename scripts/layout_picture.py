"""Render a GDS to PNG with the kit's layer colours.

klayout -zz -r scripts/layout_picture.py -rd gds=GDS -rd png=PNG [-rd width=1200]
"""
import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
picture_width = int(globals().get("width", "1200"))

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(os.path.join(platform, "sg13g2.lyp"))
view.max_hier()
view.zoom_fit()
box = view.active_cellview().cell.bbox()
height = int(picture_width * box.height() / box.width())
view.save_image(png, picture_width, height)
print(f"picture: {png}, {picture_width} x {height}")
