# Picture of a level's final GDS with its signal metals, for the README and run records
# Usage: python3 scripts/picture_gds.py GDS PNG WIDTH_PIXELS
import sys

import klayout.lay as lay

# M2 to M7 of the kit's GDS numbers; M1 and the M8/M9 mesh would hide the rest
SIGNAL_LAYERS = (20, 30, 40, 50, 60, 70)

gds, png, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
view = lay.LayoutView()
view.load_layout(gds, True)
view.max_hier()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

layer = view.begin_layers()
shown = 0
while not layer.at_end():
    node = layer.current()
    node.visible = node.source_layer in SIGNAL_LAYERS and node.source_datatype == 0
    view.set_layer_properties(layer, node)
    shown += node.visible
    layer.next()
if shown == 0:
    sys.exit(f"picture: {gds} has none of the layers {SIGNAL_LAYERS}")

box = view.active_cellview().cell.dbbox()
view.zoom_box(box)
view.save_image(png, width, int(width * box.height() / box.width()))
print(f"picture: {png} from {gds}, {shown} layers")
