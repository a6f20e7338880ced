# Floorplan picture of the routed block

import argparse
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("tech")
parser.add_argument("layout")
parser.add_argument("unit_map")
parser.add_argument("image")
parser.add_argument("--width", type=int, default=1600)
arguments = parser.parse_args()

# Read the unit map
outlines = {}
cells = {}
with open(arguments.unit_map) as lines:
    for line in lines:
        fields = line.split()
        if fields[0] == "design":
            design = fields[1]
        elif fields[0] in ("die", "core"):
            outlines[fields[0]] = db.DBox(*map(float, fields[1:5]))
        elif fields[0] == "instance":
            cells[fields[1]] = (fields[2], fields[3])
die_box = outlines["die"]
print(f"Floorplan picture: {len(cells)} instances of {design} in {arguments.unit_map}")

# Read the DEF with the technology's abstracts
# The reader hands out a copy of its settings, so they are written back.
technology = db.Technology()
technology.load(arguments.tech)
options = technology.load_layout_options
config = options.lefdef_config
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_routing = False
config.produce_special_routing = True
config.produce_via_geometry = False
config.produce_pins = False
config.instance_property_name = 1
options.lefdef_config = config
placed = db.Layout()
placed.read(arguments.layout, options)
top = placed.top_cell()
print(f"Floorplan picture: read {arguments.layout}")

# Styles from bottom to top
# Fill, tap and end-cap cells are left out, and signal wires are not read.
units = ["u_equalizer", "u_tracker", "u_classifier", "u_bitmap", "u_dilate",
         "u_rle", "u_merge", "u_regs", "u_bus", "top", "other"]
unit_colours = ["#8fb3d9", "#a6d38c", "#ecd060", "#f7b267", "#c9a3c9",
                "#93d3cc", "#f29a9a", "#c8a58a", "#f5b0cc", "#a8a8a8", "#d8d8d8"]
styles = {"core": ("#f7f7f7", 0), "macro": ("#efefef", 0), "grid": ("#e4e4e4", 0)}
for unit, colour in zip(units, unit_colours):
    styles[unit] = (colour, 0)
styles.update({
    "clock": ("#1e6b1e", 0),
    "port": ("#1a3fd0", 0),
    "repeater": ("#b000b0", 0),
    "spare": ("#000000", 0),
    "spare frame": ("#000000", 1),
    "macro frame": ("#303030", 1),
    "die": ("#202020", 1),
    "core frame": ("#a0a0a0", 1),
    "text": ("#000000", 0),
})
picture = db.Layout()
picture.dbu = placed.dbu
canvas = picture.create_cell(design)
layers = {name: picture.layer(number, 0) for number, name in enumerate(styles)}

# Sort the instances into the styles
# Spare cells are marked by a frame larger than the cell, so that a single
# one shows at this scale.
counts = {name: 0 for name in styles}
macros = []
boxes = []
missing = 0
for instance in top.each_inst():
    name = instance.property(1)
    if name is None:
        continue
    if name not in cells:
        missing += 1
        continue
    kind, unit = cells[name]
    box = instance.bbox()
    if kind == "physical":
        continue
    if kind == "macro":
        macros.append((name, box))
        style = "macro"
    elif kind == "logic":
        style = unit if unit in units else "other"
    else:
        style = kind
    boxes.append((style, name, box))
    counts[style] += 1
if missing:
    raise SystemExit(f"Error: {missing} instances of {arguments.layout} are not in {arguments.unit_map}")
for style, name, box in sorted(boxes, key=lambda entry: entry[1]):
    canvas.shapes(layers[style]).insert(box)
    if style == "macro":
        canvas.shapes(layers["macro frame"]).insert(box)
    if style == "spare":
        canvas.shapes(layers["spare frame"]).insert(box.enlarged(round(0.8 / picture.dbu)))

# Draw the power grid
# Only the M6 and M7 straps and the ring, as the rails would shade every row.
for layer_index in placed.layer_indexes():
    info = placed.get_info(layer_index)
    if info.name in ("M6", "M7"):
        canvas.shapes(layers["grid"]).insert(top.shapes(layer_index))

# Draw the outlines
die = outlines["die"].to_itype(picture.dbu)
core = outlines["core"].to_itype(picture.dbu)
canvas.shapes(layers["die"]).insert(die)
canvas.shapes(layers["core"]).insert(core)
canvas.shapes(layers["core frame"]).insert(core)

# Write text in the view's own font
# Its size is given in pixels, so the title and legend are laid out in
# pixels too.
pixel = (die_box.width() + 4.0) / arguments.width


def write(text, x, y, halign=db.HAlign.HAlignLeft, valign=db.VAlign.VAlignBottom):
    label = db.DText(text, db.DTrans(db.DVector(x, y)))
    label.halign = halign
    label.valign = valign
    canvas.shapes(layers["text"]).insert(label)


# Label the SRAMs and the bitmap channels
# B0 to B3 are the bitmap SRAMs from west to east, L0 and L1 the list SRAMs
# and S the staging SRAM. The channels lie between B0 and B1 and between B2
# and B3.
labels = [(r"u_bitmap(\d)\.u_sram$", "B"), (r"u_list(\d)\.u_sram$", "L"), (r"u_stage\.u_sram$", "S")]
bitmaps = []
for name, box in sorted(macros):
    for pattern, prefix in labels:
        match = re.search(pattern, name)
        if match:
            label = prefix + "".join(match.groups())
            centre = box.center()
            write(label, centre.x * picture.dbu, centre.y * picture.dbu, db.HAlign.HAlignCenter, db.VAlign.VAlignCenter)
            if prefix == "B":
                bitmaps.append(box)
bitmaps.sort(key=lambda box: box.left)
north = (outlines["core"].top + die_box.top) / 2
if len(bitmaps) == 4:
    for index, (west, east) in enumerate([(0, 1), (2, 3)]):
        x = (bitmaps[west].right + bitmaps[east].left) / 2 * picture.dbu
        write(f"c{index}", x, north, db.HAlign.HAlignCenter, db.VAlign.VAlignCenter)

# Title above the die
placed_cells = sum(1 for kind, unit in cells.values() if kind not in ("physical", "macro"))
write(f"{design}, routed: {placed_cells:,} cells and {len(macros)} SRAMs, "
      f"die {die_box.width():.2f} x {die_box.height():.2f} um", die_box.left, die_box.top + 18 * pixel)

# Legend below the die
# Units fill the first two columns and the marked cells the third.
entries = [(unit, f"{unit if unit != 'top' else 'top level'} ({counts[unit]:,})") for unit in units]
entries.append(None)
entries += [
    ("clock", f"clock tree ({counts['clock']:,})"),
    ("repeater", f"bus repeaters ({counts['repeater']:,})"),
    ("port", f"port buffers ({counts['port']:,})"),
    ("spare", f"spare cells ({counts['spare']:,})"),
    ("macro", f"SRAM macros ({len(macros)})"),
    ("grid", "M6 and M7 power grid"),
]
rows = 6
column_width = die_box.width() / 3
row_height = 32 * pixel
swatch = 20 * pixel
legend_bottom = die_box.bottom - (rows + 0.5) * row_height
for index, entry in enumerate(entries):
    if entry is None:
        continue
    style, text = entry
    x = die_box.left + (index // rows) * column_width
    y = die_box.bottom - (index % rows + 1) * row_height
    box = db.DBox(x, y, x + swatch, y + swatch).to_itype(picture.dbu)
    canvas.shapes(layers[style]).insert(box)
    canvas.shapes(layers["macro frame" if style in ("macro", "grid") else style]).insert(box)
    write(text, x + swatch + 8 * pixel, y + swatch / 2, valign=db.VAlign.VAlignCenter)

# Render
# The standalone view draws only when its timer runs. Layers inserted later
# are drawn on top.
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("drawing-workers", "0")
view.set_config("text-font", "0")
view.set_config("default-font-size", "4")
view.show_layout(picture, False)
view.clear_layers()
for number, (name, (colour, pattern)) in enumerate(styles.items()):
    properties = lay.LayerProperties()
    properties.source = f"{number}/0@1"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = pattern
    properties.width = 2 if pattern == 1 else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
frame = db.DBox(die_box.left - 2.0, legend_bottom, die_box.right + 2.0, die_box.top + 56 * pixel)
view.zoom_box(frame)
view.timer()
height = round(arguments.width * frame.height() / frame.width())
view.save_image_with_options(arguments.image, arguments.width, height, 0, 2, 0, frame, False)
print("Floorplan picture: " + ", ".join(f"{name} {counts[name]}" for name in units + ["clock", "repeater", "port", "spare"]))
print(f"Picture of {arguments.layout} written to {arguments.image}")
