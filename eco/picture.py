# Picture of the ECO around the changed registers

import argparse

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("shapes")
parser.add_argument("image")
parser.add_argument("--width", type=int, default=1600)
parser.add_argument("--margin", type=float, default=6.0)
arguments = parser.parse_args()

# Colour the cells by their part and the new wires by layer
styles = {
    "cell": (1, 0xd8d8d8), "spare": (2, 0x9090ff), "register": (3, 0x30a030), "used": (4, 0xe02020),
    "M1": (11, 0x505050), "M2": (12, 0x3060c0), "M3": (13, 0x30a060), "M4": (14, 0xc08030),
    "M5": (15, 0x9040b0), "M6": (16, 0xc03030), "M7": (17, 0x208080),
}
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("eco")
layers = {name: layout.layer(number, 0) for name, (number, colour) in styles.items()}
focus = db.Box()
for line in open(arguments.shapes):
    fields = line.split()
    box = db.Box(*(int(value) for value in fields[1:5]))
    if fields[0] == "wire":
        top.shapes(layers[fields[5]]).insert(box)
    else:
        top.shapes(layers[fields[0]]).insert(box)
        if fields[0] in ("used", "register"):
            focus += box
print(f"picture: ECO area {focus.width() / 1000:.1f} x {focus.height() / 1000:.1f} um")

# Draw the area of the used spares and the changed registers
path = arguments.image + ".gds"
layout.write(path)
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.load_layout(path, True)
view.max_hier()
view.clear_layers()
for name, (number, colour) in styles.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@{index + 1}"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1 if name in ("cell", "spare") else 0
    properties.name = name
    view.insert_layer(view.end_layers(), properties)
margin = int(arguments.margin * 1000)
area = focus.enlarged(margin, margin)
height = int(arguments.width * area.height() / area.width())
view.zoom_box(db.DBox(area.left / 1000, area.bottom / 1000, area.right / 1000, area.top / 1000))
view.save_image(arguments.image, arguments.width, height)
print(f"picture: wrote {arguments.image}, {arguments.width} x {height}")
