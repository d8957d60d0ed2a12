# ============================================================================
# layout_image.py : small PNG of a routed layout
# ============================================================================
# klayout -zz -r flow/common/layout_image.py -rd gds=GDS -rd image=PNG

import pya

view = pya.LayoutView()
view.load_layout(gds, 0)
view.max_hier()

# Only M1 to M3 are drawn (layers 19, 20 and 30), which show the cells. The
# boundary layer (235) and the well and implant layers cover the whole die
# and hide the cells, and the straps above M3 hide the macros.
metals = {19, 20, 30}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    if properties.source_layer not in metals or properties.source_datatype != 0:
        properties.visible = False
        view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# The long side gets 800 pixels.
box = view.active_cellview().layout().top_cell().dbbox()
scale = 800.0 / max(box.width(), box.height())
view.save_image(image, max(200, int(box.width() * scale)), max(200, int(box.height() * scale)))
