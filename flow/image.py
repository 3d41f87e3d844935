# ============================================================================
# image.py
# Layout picture of a placed level from its DEF
# ============================================================================

import os

import pya

# Variables given by klayout -rd: def_file, lef_files, image_file, size

options = pya.LoadLayoutOptions()
config = options.lefdef_config
# The reader looks for relative LEF paths beside the DEF.
config.lef_files = [os.path.abspath(path) for path in lef_files.split()]
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.macro_resolution_mode = 1

source = pya.Layout()
source.read(def_file, options)
top = source.top_cell()

# ----------------------------------------------------------------------------
# Flat picture layers
# ----------------------------------------------------------------------------
# Abstract cells would be drawn with their names, so the picture is rebuilt
# from instance outlines, pins and supply straps alone.
picture = pya.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell("level")
layers = {
    "cells":  (picture.layer(1, 0), 0x8a8a8a, 1),
    "taps":   (picture.layer(2, 0), 0x40a040, 0),
    "macros": (picture.layer(3, 0), 0x3060c0, 0),
    "straps": (picture.layer(4, 0), 0xd0b040, 5),
    "pins":   (picture.layer(5, 0), 0xe03030, 0),
    "die":    (picture.layer(6, 0), 0x202020, 1),
}

for instance in top.each_inst():
    name = instance.cell.name
    box = instance.bbox()
    if name.startswith("VIA"):
        continue
    if name.startswith("TAPCELL"):
        kind = "taps"
    elif "ASAP7" in name:
        kind = "cells"
    else:
        kind = "macros"
    canvas.shapes(layers[kind][0]).insert(box)

# Supply pins are whole straps, so pin shapes longer than 5 um count as straps.
strap_length = 5.0 / source.dbu
for index in source.layer_indexes():
    info = source.get_info(index)
    if not (info.name.endswith(".PIN") or info.name in ("M5", "M6", "M7")):
        continue
    for shape in top.shapes(index).each():
        if not (shape.is_box() or shape.is_polygon() or shape.is_path()):
            continue
        box = shape.bbox()
        kind = "straps" if max(box.width(), box.height()) > strap_length else "pins"
        canvas.shapes(layers[kind][0]).insert(box)

die = top.bbox()
canvas.shapes(layers["die"][0]).insert(pya.Path([pya.Point(die.left, die.bottom),
    pya.Point(die.left, die.top), pya.Point(die.right, die.top),
    pya.Point(die.right, die.bottom), pya.Point(die.left, die.bottom)], 0))

# ----------------------------------------------------------------------------
# Rendering
# ----------------------------------------------------------------------------
view = pya.LayoutView()
view.show_layout(picture, False)
view.clear_layers()
for kind in ("cells", "taps", "macros", "straps", "pins", "die"):
    layer, color, pattern = layers[kind]
    info = picture.get_info(layer)
    node = pya.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@1"
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()

# The longer side of the picture takes the given size in pixels.
scale = int(size) / max(die.width(), die.height())
view.save_image(image_file, round(die.width() * scale), round(die.height() * scale))
