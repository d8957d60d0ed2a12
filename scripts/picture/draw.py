# ============================================================================
# draw.py : small PNG of a placed level from its outlines
# ============================================================================
# klayout -zz -r scripts/picture/draw.py -rd boxes=BOXES -rd image=PNG
# (optional -rd width=W -rd height=H, 800 x 460 by default)
import pya

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placed")
kinds = ["die", "cell", "sram", "section"]
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(kinds, 1)}

# Outlines in database units of 4000 per micron
for line in open(boxes):
    kind, *corners = line.split()
    x0, y0, x1, y1 = (int(value) // 4 for value in corners)
    top.shapes(layers[kind]).insert(pya.Box(x0, y0, x1, y1))

# Colours: standard cells blue, SRAMs orange, partitions green
view = pya.LayoutView()
view.show_layout(layout, False)
colours = {"die": 0xffffff, "cell": 0x3c78d8, "sram": 0xe69138, "section": 0x6aa84f}
patterns = {"die": 1, "cell": 0, "sram": 0, "section": 2}
for number, kind in enumerate(kinds, 1):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0"
    properties.fill_color = colours[kind]
    properties.frame_color = colours[kind] if kind != "die" else 0x000000
    properties.dither_pattern = patterns[kind]
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
size = (int(globals().get("width", 800)), int(globals().get("height", 460)))
view.save_image(image, *size)
