# Makatite-MDS release 1.5

design = "design.json"

[files]
synth = "build/synth/makatite_mds.v"
odb = "build/pnr/6_final.odb"
gds = "build/pnr/6_final.gds"

# committed release views against the ones just built
[[rebuilt]]
committed = "views/makatite_mds.lef"
built = "build/views/makatite_mds.lef"

[[rebuilt]]
committed = "views/makatite_mds_*.lib"
built = "build/views/makatite_mds_*.lib"

[[rebuilt]]
committed = "views/makatite_mds_*.sdc"
built = "build/views/makatite_mds_*.sdc"

[[rebuilt]]
committed = "views/makatite_mds_scan_chains.txt"
built = "build/views/makatite_mds_scan_chains.txt"
