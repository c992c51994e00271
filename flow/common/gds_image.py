# =============================================================================
# gds_image.py : picture of a routed block from its merged GDS
# =============================================================================

# klayout -z -nc -rx -r gds_image.py -rd gds=BLOCK.gds -rd png=OUT.png
#         -rd width=1400 -rd height=1000
#
# Unlike layout_image.py, which draws a DEF with its macros as outlines,
# this draws the merged layout, so a hardened partition shows its own
# routing. Only the routing layers and the cells' outlines are drawn.

import pya

# GDS layer/datatype of the kit's drawing layers, with a fill colour each
LAYERS = [
    ("Metal2", 10, 0, 0x3060c0),
    ("Metal3", 30, 0, 0x30a040),
    ("Metal4", 50, 0, 0xd08020),
    ("Metal5", 67, 0, 0xb03090),
    ("TopMetal1", 126, 0, 0x808080),
    ("TopMetal2", 134, 0, 0xc0c0c0),
]

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
cellview = view.load_layout(gds, True)
layout = view.cellview(cellview).layout()
view.clear_layers()
for name, layer, datatype, colour in LAYERS:
    props = pya.LayerPropertiesNode()
    props.source = f"{layer}/{datatype}@1"
    props.name = name
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 1
    props.transparent = True
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(png, int(width), int(height))
print(f"wrote {png}")
