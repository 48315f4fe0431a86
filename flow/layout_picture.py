"""Picture of the routed layout from the GDS: signal metals M2 to M7 in the kit's colours."""

import sys

import klayout.lay as lay

gds, layer_properties, picture = sys.argv[1:4]
shown = {20, 30, 40, 50, 60, 70}

view = lay.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(layer_properties)
node = view.begin_layers()
while not node.at_end():
    properties = node.current()
    properties.visible = properties.source_layer in shown
    view.set_layer_properties(node, properties)
    node.next()
view.max_hier()
view.zoom_fit()
view.save_image(picture, 1200, 750)
