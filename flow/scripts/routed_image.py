"""Draws the routed layout from the final GDS as a small PNG: SRAM outlines and the top cell's wiring by layer."""
import sys

import klayout.db as db
import klayout.lay as lay

gds_file, image_file = sys.argv[1], sys.argv[2]

# GDS layer, frame and fill colour, drawn in this order
layers = {
    "sram": (None, 0x505050, 0xc8c8c8),
    "Metal2": ((10, 0), 0x3d85c6, 0x9fc5e8),
    "Metal3": ((30, 0), 0x38761d, 0xb6d7a8),
    "Metal4": ((50, 0), 0xb45f06, 0xf9cb9c),
    "Metal5": ((67, 0), 0xcc0000, 0xea9999),
    "TopMetal1": ((126, 0), 0x674ea7, 0xb4a7d6),
}

source = db.Layout()
source.read(gds_file)
top = source.top_cell()

picture = db.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell(top.name)
targets = {name: picture.layer(index, 0) for index, name in enumerate(layers)}

# Wiring of the top cell only, so that the cells' own shapes stay out of the picture
for name, (gds_layer, _, _) in layers.items():
    if gds_layer is None:
        continue
    index = source.find_layer(*gds_layer)
    if index is None:
        continue
    canvas.shapes(targets[name]).insert(top.shapes(index))

for instance in top.each_inst():
    if instance.cell.name.startswith("RM_IHPSG13"):
        canvas.shapes(targets["sram"]).insert(instance.bbox())

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
for name, (_, frame, fill) in layers.items():
    properties = lay.LayerProperties()
    properties.source = f"{targets[name]}/0@1"
    properties.source_layer_index = targets[name]
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = 0
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(image_file, 960, 620)
