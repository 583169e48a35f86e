import os

import pya

platform = os.environ["PLATFORM_DIR"]

# LAYOUT
view = pya.LayoutView()
view.load_layout(gds, False)
view.load_layer_props(f"{platform}/sg13g2.lyp")
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# PICTURE
box = view.active_cellview().cell.dbbox()
view.zoom_box(box.enlarged(box.width() / 100, box.width() / 100))
scale = 1200 / max(box.width(), box.height())
view.save_image(image, int(box.width() * scale) + 24, int(box.height() * scale) + 24)
