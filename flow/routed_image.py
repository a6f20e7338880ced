# Layout picture of a routed GDS

import argparse

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("image")
parser.add_argument("--width", type=int, default=1600)
arguments = parser.parse_args()

# Colour the metals from M2 to M7 and the macro outlines
metals = {
    "M2": (20, 0x3060c0), "M3": (30, 0x30a060), "M4": (40, 0xc08030),
    "M5": (50, 0x9040b0), "M6": (60, 0xc03030), "M7": (70, 0x208080),
}
layout = db.Layout()
layout.read(arguments.gds)
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(arguments.gds, True)
view.max_hier()
view.clear_layers()
for name, (number, colour) in metals.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@{index + 1}"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1
    properties.name = name
    view.insert_layer(view.end_layers(), properties)
outline = lay.LayerPropertiesNode()
outline.source = "235/0@1"
outline.frame_color = 0x000000
outline.dither_pattern = 1
view.insert_layer(view.end_layers(), outline)
view.zoom_fit()

# Render at the die's aspect
box = layout.top_cell().dbbox()
height = int(arguments.width * box.height() / box.width())
view.save_image(arguments.image, arguments.width, height)
print(f"Picture of {arguments.gds} written to {arguments.image}")
