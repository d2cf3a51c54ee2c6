"""Picture of a routed layout: the GDS drawn by KLayout with the kit's layer colours.

Environment: IMAGE_GDS (layout), IMAGE_LYP (the kit's layer properties), IMAGE_PNG (output),
IMAGE_WIDTH (pixels, default 1200), IMAGE_LAYERS (GDS layer numbers to show, default the
signal routing layers M2 to M7 of ASAP7, 20 30 40 50 60 70, and the die area, 235).
Fails when the layout is missing, empty, or shows none of the layers asked for.
"""
import os
import sys

import klayout.db as db
import klayout.lay as lay

gds = os.environ["IMAGE_GDS"]
lyp = os.environ["IMAGE_LYP"]
png = os.environ["IMAGE_PNG"]
width = int(os.environ.get("IMAGE_WIDTH", "1200"))
wanted = [int(v) for v in os.environ.get("IMAGE_LAYERS", "20 30 40 50 60 70 235").split()]

for path in (gds, lyp):
    if not os.path.isfile(path):
        sys.exit(f"gds_image: {path} does not exist")

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, True)
view.load_layer_props(lyp)
view.max_hier()

layout = view.cellview(0).layout()
top = view.cellview(0).cell
if top is None or top.bbox().empty():
    sys.exit(f"gds_image: {gds} has no drawn top cell")

shown = 0
it = view.begin_layers()
while not it.at_end():
    node = it.current()
    visible = node.source_layer in wanted and node.source_datatype == 0
    node.visible = visible
    index = layout.find_layer(node.source_layer, 0)
    if visible and index is not None and not top.bbox_per_layer(index).empty():
        shown += 1
    it.next()
if shown == 0:
    sys.exit(f"gds_image: none of layers {wanted} is drawn in {gds}")

view.zoom_fit()
box = top.dbbox()
height = int(round(width * box.height() / box.width()))
view.save_image(png, width, height)
print(f"{png}: {width} x {height} pixels, {shown} layers shown, top cell {top.name}")
