import os

import pya

platform = os.environ["PLATFORM_DIR"]

# LAYOUT
options = pya.LoadLayoutOptions()
options.lefdef_config.map_file = f"{platform}/sg13g2.map"
options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in lefs.split()]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_labels = False
options.lefdef_config.produce_lef_labels = False
options.lefdef_config.produce_placement_blockages = True
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE (235/0)"

view = pya.LayoutView()
view.load_layout(layout_def, options, False)
view.load_layer_props(f"{platform}/sg13g2.lyp")
outline = pya.LayerPropertiesNode()
outline.source = "235/0"
outline.frame_color = 0x404040
outline.fill_color = 0xe0e0e0
outline.dither_pattern = 1
view.insert_layer(view.begin_layers(), outline)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.zoom_fit()

# PICTURE
box = view.active_cellview().cell.dbbox()
view.zoom_box(box.enlarged(box.width() / 100, box.width() / 100))
view.save_image(image, 1600, int(1600 * box.height() / box.width()) + 32)
