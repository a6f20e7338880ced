# Makatite-MDS release 1.1

name = "makatite_mds-1.1"
design = "build/eco/src/design.json"

# patched copy made by make eco-src, and the ECO database
[files]
synth = "build/eco/synth/makatite_mds.v"
odb = "build/eco/pnr/6_final.odb"
gds = "build/eco/pnr/6_final.gds"

# metal-only ECO on the routed 1.0.1 database
[frozen]
start = "build/pnr/6_final.odb"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]

# the ECO uses spares in place, so no cell is added, removed, moved or resized
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# touched nets of the spare edits and the blocking wires the route released
[[goal]]
figure = "nets_rerouted"
max = 189

# setup within 5 ps and hold within 1 ps of release 1.0.1 (run R2)
[[goal]]
figure = "setup_slack_ns"
min = 0.0315

[[goal]]
figure = "hold_slack_ns"
min = 0.0011

# committed release views against the ones just built
[[rebuilt]]
committed = "views/1.1/makatite_mds.lef"
built = "build/eco/views/makatite_mds.lef"

[[rebuilt]]
committed = "views/1.1/makatite_mds_*.lib"
built = "build/eco/views/makatite_mds_*.lib"

[[rebuilt]]
committed = "views/1.1/makatite_mds_*.sdc"
built = "build/eco/views/makatite_mds_*.sdc"

[[rebuilt]]
committed = "views/1.1/makatite_mds_scan_chains.txt"
built = "build/eco/views/makatite_mds_scan_chains.txt"
