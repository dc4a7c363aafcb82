import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")

view = pya.LayoutView()
view.load_layout(in_gds, False)
view.load_layer_props(os.path.join(platform, "sg13g2.lyp"))
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()

# The picture keeps the die's proportions.
box = view.active_cellview().cell.dbbox()
picture_width = int(width)
picture_height = max(1, round(picture_width * box.height() / box.width()))
view.save_image(out_png, picture_width, picture_height)
