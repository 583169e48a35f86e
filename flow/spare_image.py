import os

import pya

platform = os.environ["PLATFORM_DIR"]
MARKER = pya.LayerInfo(1000, 0, "spare clusters")
MARGIN = 6.0


def clusters(path):
    """Bounding boxes of the spare clusters, in um, from the placement stage's list."""
    found = {}
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) != 6:
                raise SystemExit(f"spare_image: unreadable line in {path}: {line.strip()}")
            name = fields[0]
            key = "_".join(name.split("_")[:3]) if name[len("spare_"):][:1].isdigit() else name.split("_sg13g2")[0]
            box = pya.DBox(*map(float, fields[2:]))
            found[key] = found[key] + box if key in found else box
    if not found:
        raise SystemExit(f"spare_image: {path} lists no spare cell")
    return list(found.values())


# LAYOUT
view = pya.LayoutView()
view.load_layout(gds, False)
view.load_layer_props(f"{platform}/sg13g2.lyp")
layout = view.active_cellview().layout()
top = view.active_cellview().cell
marker = layout.layer(MARKER)

# MARKERS
# The level's own clusters, and each block instance's clusters through its placement.
for box in clusters(spares):
    top.shapes(marker).insert(box.enlarged(MARGIN, MARGIN))
for entry in block_spares.split():
    name, path = entry.split("=")
    block = layout.cell(name)
    if block is None:
        raise SystemExit(f"spare_image: {gds} holds no cell {name}")
    boxes = clusters(path)
    placed = 0
    for instance in top.each_inst():
        if instance.cell_index == block.cell_index():
            for box in boxes:
                top.shapes(marker).insert(instance.dcplx_trans * box.enlarged(MARGIN, MARGIN))
            placed += 1
    if not placed:
        raise SystemExit(f"spare_image: no instance of {name} in {gds}")

properties = pya.LayerPropertiesNode()
properties.source = f"{MARKER.layer}/{MARKER.datatype}@1"
properties.fill_color = 0xff0000
properties.frame_color = 0xff0000
properties.dither_pattern = 0
properties.width = 2
view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# PICTURE
box = top.dbbox()
view.zoom_box(box.enlarged(box.width() / 100, box.width() / 100))
scale = 1200 / max(box.width(), box.height())
view.save_image(image, int(box.width() * scale) + 24, int(box.height() * scale) + 24)
