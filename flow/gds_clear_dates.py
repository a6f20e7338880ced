# Clear the GDS dates

# KLayout stamps the library and every cell with the time of writing, so two
# streams of one layout differ. Writing them as zero lets a rebuild give the
# same file.
import sys

import klayout.db as db

path = sys.argv[1]
layout = db.Layout()
layout.read(path)
options = db.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
layout.write(path, options)
print(f"GDS: dates cleared in {path}")
