# Makatite-MDS sign-off configuration

include = "signoff/makatite_mds.limits.toml"
design = "design.json"
patience = 4

# core_clk and ctrl_clk come from one source, ctrl_clk divided by two
related_clocks = [["core_clk", "ctrl_clk"]]

[files]
synth = "build/synth/makatite_mds.v"
odb = "build/pnr/6_final.odb"
gds = "build/pnr/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/makatite_mds.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/makatite_mds.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# asynchronous reset pins, each into its own two-register synchronizer
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ctrl_rst_n", "fmt_rst_n"]
modes = ["func"]
reason = "each reset pin is asynchronous and reaches only the two-register synchronizer of its domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ctrl_rst_n", "fmt_rst_n"]
modes = ["shift"]
reason = "in scan shift the synchronizer registers are chain members and the reset pins are held inactive by the tester"

[power]
mode = "func"
workload = "test=workload"
