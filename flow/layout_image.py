# Draws the outlines from layout_image.tcl into runs/placed_layout.png
import pya

colors = {
    "cell": 0x505050, "macro": 0xb0b0b0, "lanes": 0x3c78d8, "control": 0x6aa84f,
    "dac": 0xe06666, "pair0": 0xf1c232, "pair1": 0xe69138, "pair2": 0x8e7cc3, "pair3": 0x45b6b0,
}
layout = pya.Layout()
top = layout.create_cell("gayal_dpc")
layers = {group: layout.layer(number, 0) for number, group in enumerate(colors, start=1)}

with open("build/flow/layout_boxes.txt") as boxes:
    for line in boxes:
        group, *values = line.split()
        if group == "dbu":
            layout.dbu = 1.0 / int(values[0])
            continue
        box = pya.Box(*map(int, values))
        if group == "die":
            top.shapes(layout.layer(99, 0)).insert(box)
        else:
            top.shapes(layers[group]).insert(box)

view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for number, group in enumerate(colors, start=1):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = properties.frame_color = colors[group]
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
outline = pya.LayerPropertiesNode()
outline.source = "99/0@1"
outline.frame_color = 0xffffff
outline.dither_pattern = 1
view.insert_layer(view.end_layers(), outline)
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image("runs/placed_layout.png", 960, 620)
