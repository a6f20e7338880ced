# Makatite-MDS release 1.1

name = "makatite_mds-1.1"
design = "build/eco/src/design.json"

# patched copy made by make eco-src, and the ECO database
[files]
synth = "build/eco/synth/makatite_mds.v"
odb = "build/eco/pnr/6_final.odb"
gds = "build/eco/pnr/6_final.gds"

# Frozen cells and ECO goals
# The physical ECO adds its [frozen] table and [[goal]] entries here.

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
