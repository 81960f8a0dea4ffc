# Routed layout picture
#
# Run as: klayout -zz -rd gds=GDS -rd lyp=LAYER_PROPERTIES -rd png=PNG -r scripts/routed_picture.py

import pya

width_px = 900

# load the layout with the kit's colours
view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(lyp)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# hide fill, implants and the cells' inner layers
# The picture shows the routing and the grid, from Metal2 upward.
shown = ("Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")
layers = view.begin_layers()
visible = 0
while not layers.at_end():
    properties = layers.current()
    name = properties.name or ""
    keep = any(name.startswith(layer) for layer in shown) and ".drawing" in name or name in shown
    properties.visible = keep
    visible += keep
    view.set_layer_properties(layers, properties)
    layers.next()
if visible == 0:
    raise SystemExit("picture: no routing layer found in the layer properties")

# write the picture
box = view.cellview(0).cell.dbbox()
height_px = int(width_px * box.height() / box.width())
view.zoom_box(box)
view.save_image(png, width_px, height_px)
print(f"picture: {png}, {width_px} x {height_px} pixels, {visible} layers shown")
