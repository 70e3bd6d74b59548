# Draws the routed GDS into runs/routed_layout.png, signal metal above the rails
# Usage: klayout -b -r flow/routed_image.py -rd gds=GDS -rd layers=LYP
import pya

view = pya.LayoutView()
view.load_layout(gds, False)
view.load_layer_props(layers)

# M3 to M7. The cells, the M1 and M2 rails and the top straps would hide the wiring.
colors = {30: 0xe06666, 40: 0x6aa84f, 50: 0xf1c232, 60: 0x8e7cc3, 70: 0x45b6b0}
node = view.begin_layers()
while not node.at_end():
    properties = node.current()
    shown = properties.source_layer in colors and properties.source_datatype == 0
    properties.visible = shown
    if shown:
        properties.fill_color = properties.frame_color = colors[properties.source_layer]
        properties.dither_pattern = 0
    view.set_layer_properties(node, properties)
    node.next()

view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image("runs/routed_layout.png", 960, 620)
