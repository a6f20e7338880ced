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

# seven-layer views derived by make tech
[platform]
lef = [
    "build/tech/lef/asap7_tech_1x_201209.lef",
    "build/tech/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "build/tech/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "build/tech/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]

# extraction rules without the removed layers
[[corner]]
name = "SS"
role = "slow"
rcx = "build/tech/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
rcx = "build/tech/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
rcx = "build/tech/rcx_patterns.rules"

# port drivers and loads, and the tester's budgets in scan shift
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[mode]]
name = "func"
sdc = ["constraints/makatite_mds.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/makatite_mds.sdc"]

[[macro]]
name = "fakeram_256x128"
lef = "build/tech/lef/fakeram_256x128.lef"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
lef = "build/tech/lef/fakeram_256x64.lef"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
lef = "build/tech/lef/fakeram7_128x64.lef"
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
