# Makatite-MDS release 1.2

design = "design.json"

[files]
synth = "build/synth/makatite_mds.v"
odb = "build/pnr/6_final.odb"
gds = "build/pnr/6_final.gds"

# hold margin for the chip's flat timing, which reads 4 to 6 ps worse than
# the block alone
[[goal]]
figure = "hold_slack_ns"
min = 0.006

# setup no worse than release 1.0.1 (run R2)
[[goal]]
figure = "setup_slack_ns"
min = 0.0365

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
