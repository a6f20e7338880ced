# GDS with a shape on M8

import sys

import klayout.db as db

# Draw one box on M1, M7 and M8
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("metal8_case")
for layer in (19, 70, 80):
    top.shapes(layout.layer(layer, 0)).insert(db.Box(0, 0, 1000, 1000))
layout.write(sys.argv[1])
print(f"Wrote {sys.argv[1]} with boxes on 19/0 (M1), 70/0 (M7) and 80/0 (M8)")
