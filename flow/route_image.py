# ============================================================================
# route_image.py
# Layout picture of a routed level from its GDS
# ============================================================================

import pya

# Variables given by klayout -rd: gds_file, image_file, size

# ASAP7 GDS layer numbers of the metals, by layer name
metals = {
    "M1": (19, 0x9090ff), "M2": (20, 0xff6060), "M3": (30, 0x60c060),
    "M4": (40, 0xe0a020), "M5": (50, 0x40c0e0), "M6": (60, 0xd060d0),
    "M7": (70, 0xa0a0a0),
}

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
index = view.load_layout(gds_file, True)
view.max_hier()
view.clear_layers()

boundary = pya.LayerPropertiesNode()
boundary.source = "235/5@1"
boundary.fill_color = 0x202020
boundary.frame_color = 0x202020
boundary.dither_pattern = 1
view.insert_layer(view.end_layers(), boundary)

for name, (number, color) in metals.items():
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.name = name
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 2
    node.width = 0
    view.insert_layer(view.end_layers(), node)

box = view.cellview(index).layout().top_cell().dbbox()
view.zoom_box(box)
width = int(size)
height = max(1, int(width * box.height() / box.width()))
view.save_image(image_file, width, height)
