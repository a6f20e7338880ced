# Layout picture of a placed DEF

import argparse

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("tech")
parser.add_argument("layout")
parser.add_argument("image")
parser.add_argument("--width", type=int, default=1600)
arguments = parser.parse_args()

# Read the DEF with the technology's abstracts
# Cells are taken from the LEF alone, or they come in as empty ghost cells.
technology = db.Technology()
technology.load(arguments.tech)
options = technology.load_layout_options
config = options.lefdef_config
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_regions = True
config.region_layer = "REGIONS"
config.produce_routing = False
config.produce_special_routing = False
config.produce_via_geometry = False
placed = db.Layout()
placed.read(arguments.layout, options)
top = placed.top_cell()

# Draw every instance as its box
# A flat picture of boxes reads better at this size than the abstracts.
picture = db.Layout()
picture.dbu = placed.dbu
canvas = picture.create_cell("placed")
styles = [
    ("cells", "#3b6fb6", 0),
    ("taps", "#b8b8b8", 0),
    ("macros", "#6a6a6a", 0),
    ("regions", "#e07000", 1),
    ("die", "#202020", 1),
]
layers = {name: picture.layer(number, 0) for number, (name, colour, pattern) in enumerate(styles)}
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("fakeram"):
        kind = "macros"
    elif name.startswith("TAPCELL"):
        kind = "taps"
    elif name.startswith("VIA"):
        continue
    else:
        kind = "cells"
    canvas.shapes(layers[kind]).insert(instance.bbox())
for layer_index in placed.layer_indexes():
    if placed.get_info(layer_index).name == "REGIONS":
        canvas.shapes(layers["regions"]).insert(top.shapes(layer_index))
canvas.shapes(layers["die"]).insert(top.bbox())

# Render
# The standalone view draws only when its timer runs.
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("drawing-workers", "0")
view.show_layout(picture, False)
view.clear_layers()
for number, (name, colour, pattern) in enumerate(styles):
    properties = lay.LayerProperties()
    properties.source = f"{number}/0@1"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = pattern
    properties.width = 2 if pattern == 1 else 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.timer()
height = round(arguments.width * top.bbox().height() / top.bbox().width())
view.save_image(arguments.image, arguments.width, height)
print(f"Picture of {arguments.layout} written to {arguments.image}")
