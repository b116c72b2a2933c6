import sys

import klayout.lay as lay

gds_file, layer_properties, png_file = sys.argv[1:]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(gds_file, True)
view.load_layer_props(layer_properties)
view.max_hier()

# Only the drawn signal routing layers show, the layer properties naming each one as "19 / 0 M1 drawing". The M8 and
# M9 mesh would cover the rest.
shown = {f"M{index}" for index in range(2, 8)}
for entry in view.each_layer():
    words = entry.name.split()
    entry.visible = "drawing" in words and bool(shown & set(words))
    entry.dither_pattern = 0
view.zoom_fit()
view.save_image(png_file, 1600, 800)
