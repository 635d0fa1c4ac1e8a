"""Draws the placed layout from the boxes that layout_dump.tcl writes, as a small PNG."""
import sys

import klayout.db as db
import klayout.lay as lay

boxes_file, image_file = sys.argv[1], sys.argv[2]

# Colours by kind, drawn in this order
kinds = {
    "die": (0x000000, 0xffffff),
    "sram": (0x505050, 0xb0b0b0),
    "strap": (0x7f7fbf, 0xd8d8f0),
    "cell": (0x3d85c6, 0x9fc5e8),
    "flop": (0x0b5394, 0x3d85c6),
    "feedthrough": (0xb45f06, 0xf6b26b),
    "spare": (0xcc0000, 0xea9999),
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("pyr_top")
layers = {kind: layout.layer(index, 0) for index, kind in enumerate(kinds)}
with open(boxes_file) as boxes:
    for line in boxes:
        kind, *corners = line.split()
        top.shapes(layers[kind]).insert(db.Box(*map(int, corners)))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for kind, (frame, fill) in kinds.items():
    properties = lay.LayerProperties()
    properties.source = f"{layers[kind]}/0@1"
    properties.source_layer_index = layers[kind]
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = 0 if kind != "die" else 1
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(image_file, 960, 620)
