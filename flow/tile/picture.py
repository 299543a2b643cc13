# Tile layout picture

import os

import pya

gds = os.environ["TILE_GDS"]
layers = os.environ["TILE_LAYERS"]
picture = os.environ["TILE_PICTURE"]
size = int(os.environ.get("TILE_PICTURE_SIZE", "1000"))

# Load the GDS with the kit's layer colours
view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(layers)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Hide fill and the cells' inside, which only darken the picture
for layer in view.each_layer():
    name = layer.source_name if hasattr(layer, "source_name") else ""
    source = layer.source
    if source.startswith("1/") or source.startswith("2/") or "FILL" in layer.name.upper():
        layer.visible = False

# Save the whole die
view.zoom_fit()
view.save_image(picture, size, size)
print(f"Wrote {picture} from {gds}")
