# Abstract with an M8 obstruction and an open M7

import os
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: views_metal8.py VIEWS OUTPUT")
views, output = sys.argv[1], sys.argv[2]
os.makedirs(output, exist_ok=True)

# Link every view but the abstract
for name in os.listdir(views):
    target = os.path.join(output, name)
    if name != "makatite_mds.lef" and not os.path.lexists(target):
        os.symlink(os.path.abspath(os.path.join(views, name)), target)

# Add M8 and pull the M7 obstruction 2 um off the north edge
with open(os.path.join(views, "makatite_mds.lef")) as handle:
    text = handle.read()
size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", text)
width, height = float(size.group(1)), float(size.group(2))
text, count = re.subn(r"(    LAYER M7 ;\n     RECT  0 0 )[\d.]+ [\d.]+ ;",
                      rf"\g<1>{width:g} {height - 2:g} ;\n    LAYER M8 ;\n     RECT  0 0 {width:g} {height:g} ;", text)
if count != 1:
    sys.exit("no M7 obstruction found")
with open(os.path.join(output, "makatite_mds.lef"), "w") as handle:
    handle.write(text)
print(f"Wrote {output}/makatite_mds.lef with an M8 obstruction and M7 open 2 um at the north edge")
