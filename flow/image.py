# ---------------------------------------------------------------------------
# image.py  Layout picture of a placed level from its DEF
# ---------------------------------------------------------------------------

import os

import pya

lefs = [os.environ["TECH_LEF"]]
for name in ("CELL_LEFS", "MACRO_LEFS", "EXTRA_LEFS"):
    lefs += os.environ.get(name, "").split()

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(def_path, options, True)
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Cell outlines, macro obstructions, pins and the top straps only, so that
# the floorplan stays readable at this size.
shown = {
    "OUTLINE":       "#7a7a7a",
    "M1.OBS":        "#2a9d8f",
    "M5.PIN":        "#d62828",
    "PLACEMENT_BLK": "#e9c46a",
    "M6":            "#b8d4ea",
}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = properties.source.split(" ")[0]
    properties.visible = name in shown
    if name in shown:
        properties.fill_color = int(shown[name][1:], 16)
        properties.frame_color = int(shown[name][1:], 16)
    view.set_layer_properties(layer, properties)
    layer.next()

view.save_image(png_path, int(width), int(height))
