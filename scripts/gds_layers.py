# GDS layer ceiling

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Metal and via layers of the seven-layer stack, V0 being the device contact
STACK = {f"M{n}" for n in range(1, 8)} | {f"V{n}" for n in range(0, 7)}


def finish(passed, figure, reason=""):
    print(f"{'PASS' if passed else 'FAIL'} gds_layers {figure} {reason}".strip())
    sys.exit(0 if passed else 1)


platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "KLayout")
parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--layer-properties", default=os.path.join(platform, "asap7.lyp"))
parser.add_argument("--technology", default=os.path.join(platform, "asap7.lyt"))
arguments = parser.parse_args()

for path in (arguments.gds, arguments.layer_properties, arguments.technology):
    if not os.path.isfile(path):
        finish(False, "none", f"missing file {path}")

# Name the layers from the platform's maps
# The LEF/DEF layer map of the technology comes first, then the display
# names of the layer properties, which also cover the device layers.
names = {}
map_text = ElementTree.parse(arguments.technology).getroot().findtext("reader-options/lefdef/layer-map") or ""
for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", map_text):
    names[(int(layer), int(datatype))] = name.split(".")[0]
for entry in ElementTree.parse(arguments.layer_properties).getroot().iter("properties"):
    source = re.match(r"(\d+)/(\d+)", entry.findtext("source") or "")
    label = re.match(r"\s*\d+\s*/\s*\d+\s+(\S+)", entry.findtext("name") or "")
    if source and label:
        names.setdefault((int(source.group(1)), int(source.group(2))), label.group(1))
if not any(name == "M7" for name in names.values()):
    finish(False, "none", "the layer maps do not name M7")
by_number = {}
for (layer, _), name in names.items():
    if re.fullmatch(r"[MV]\d+", name):
        by_number[layer] = name
print(f"gds_layers: {len(names)} layer and datatype pairs named by the platform maps")


def allowed(name):
    if re.fullmatch(r"[MV]\d+", name):
        return name in STACK
    return name != "unknown"


# Count the shapes of each layer over every cell
print(f"gds_layers: reading {arguments.gds}")
layout = db.Layout()
try:
    layout.read(arguments.gds)
except RuntimeError as error:
    finish(False, "none", f"cannot read the GDS: {error}")
found = []
for index in layout.layer_indexes():
    info = layout.get_info(index)
    shapes = sum(cell.shapes(index).size() for cell in layout.each_cell())
    if shapes == 0:
        continue
    name = names.get((info.layer, info.datatype)) or by_number.get(info.layer, "unknown")
    found.append((info.layer, info.datatype, name, shapes))
if not found:
    finish(False, "none", "the GDS holds no shapes")

top_metal = 0
refused = []
for layer, datatype, name, shapes in sorted(found):
    verdict = "allowed" if allowed(name) else "above M7 or unknown"
    print(f"gds_layers: {layer:4d}/{datatype:<4d} {name:10s} {shapes:9d} shapes  {verdict}")
    if re.fullmatch(r"M\d+", name):
        top_metal = max(top_metal, int(name[1:]))
    if not allowed(name):
        refused.append(f"{name} ({layer}/{datatype})")

# Judge the layer set
figure = f"M{top_metal}" if top_metal else "none"
if refused:
    finish(False, figure, "shapes on " + ", ".join(refused))
finish(True, figure)
