# Tile layout picture

import os

import pya

gds = os.environ["TILE_GDS"]
picture = os.environ["TILE_PICTURE"]
size = int(os.environ.get("TILE_PICTURE_SIZE", "900"))

# Show the routing layers M2 to M5 in solid colours, lowest first
metals = [
    ("M2", "20/0", 0x4a7bd0),
    ("M3", "30/0", 0x3fa34d),
    ("M4", "40/0", 0xe08a1e),
    ("M5", "50/0", 0xc0392b),
]

view = pya.LayoutView()
view.load_layout(gds, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.clear_layers()
for name, source, colour in metals:
    layer = pya.LayerPropertiesNode()
    layer.name = name
    layer.source = source
    layer.fill_color = colour
    layer.frame_color = colour
    layer.dither_pattern = 0
    layer.width = 0
    view.insert_layer(view.end_layers(), layer)

# Save the whole die
view.zoom_fit()
view.save_image(picture, size, size)
print(f"Wrote {picture} from {gds}")
