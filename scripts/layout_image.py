# Picture of a placed block, cells coloured by unit:
#   klayout -zz -rd boxes=BOXES -rd png=PNG -r scripts/layout_image.py
import pya

COLOURS = [0x808080, 0xe41a1c, 0xff7f00, 0xb15928, 0xfb9a99, 0x377eb8, 0x4daf4a, 0x984ea3, 0x00bcd4, 0xc8c8c8]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placed")
layers = [layout.layer(index, 0) for index in range(len(COLOURS))]
outline = layout.layer(100, 0)

with open(boxes) as source:
    for line in source:
        words = line.split()
        if words[0] == "die":
            x0, y0, x1, y1 = (float(word) for word in words[1:])
            top.shapes(outline).insert(pya.DBox(x0, y0, x1, y1))
            continue
        unit = int(words[0])
        x0, y0, x1, y1 = (float(word) for word in words[1:])
        top.shapes(layers[unit]).insert(pya.DBox(x0, y0, x1, y1))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
for unit, colour in enumerate(COLOURS):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{unit}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
properties = pya.LayerPropertiesNode()
properties.source = "100/0@1"
properties.frame_color = 0x000000
properties.dither_pattern = 1
view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png, 900, 620)
