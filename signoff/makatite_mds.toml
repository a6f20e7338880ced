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

# constant and unread ports that the interface specification fixes
[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "the slave answers every access with OKAY, as the interface specification states"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "registers are 32-bit words, so the low two address bits are ignored, and no register field lies above bit 24"

[power]
mode = "func"
workload = "test=workload"

# The rails are fed only at the core ring, where the chip's M6 and M7 grid
# meets the block, at points about 10 um apart on all four sides.
sources.VDD = [
    ["M6", 5.0, 2.46], ["M6", 15.2, 2.46], ["M6", 25.4, 2.46], ["M6", 35.6, 2.46],
    ["M6", 45.8, 2.46], ["M6", 56.0, 2.46], ["M6", 66.2, 2.46], ["M6", 76.4, 2.46],
    ["M6", 86.6, 2.46], ["M6", 96.8, 2.46], ["M6", 107.0, 2.46], ["M6", 117.2, 2.46],
    ["M6", 127.4, 2.46], ["M6", 137.6, 2.46], ["M6", 147.8, 2.46], ["M6", 158.0, 2.46],
    ["M6", 168.2, 2.46], ["M6", 178.4, 2.46], ["M6", 188.6, 2.46], ["M6", 198.8, 2.46],
    ["M6", 209.0, 2.46], ["M6", 5.0, 144.42], ["M6", 15.2, 144.42], ["M6", 25.4, 144.42],
    ["M6", 35.6, 144.42], ["M6", 45.8, 144.42], ["M6", 56.0, 144.42], ["M6", 66.2, 144.42],
    ["M6", 76.4, 144.42], ["M6", 86.6, 144.42], ["M6", 96.8, 144.42], ["M6", 107.0, 144.42],
    ["M6", 117.2, 144.42], ["M6", 127.4, 144.42], ["M6", 137.6, 144.42], ["M6", 147.8, 144.42],
    ["M6", 158.0, 144.42], ["M6", 168.2, 144.42], ["M6", 178.4, 144.42], ["M6", 188.6, 144.42],
    ["M6", 198.8, 144.42], ["M6", 209.0, 144.42], ["M7", 2.46, 5.0], ["M7", 2.46, 14.8],
    ["M7", 2.46, 24.6], ["M7", 2.46, 34.4], ["M7", 2.46, 44.2], ["M7", 2.46, 54.0],
    ["M7", 2.46, 63.8], ["M7", 2.46, 73.6], ["M7", 2.46, 83.4], ["M7", 2.46, 93.2],
    ["M7", 2.46, 103.0], ["M7", 2.46, 112.8], ["M7", 2.46, 122.6], ["M7", 2.46, 132.4],
    ["M7", 2.46, 142.2], ["M7", 211.812, 5.0], ["M7", 211.812, 14.8], ["M7", 211.812, 24.6],
    ["M7", 211.812, 34.4], ["M7", 211.812, 44.2], ["M7", 211.812, 54.0], ["M7", 211.812, 63.8],
    ["M7", 211.812, 73.6], ["M7", 211.812, 83.4], ["M7", 211.812, 93.2], ["M7", 211.812, 103.0],
    ["M7", 211.812, 112.8], ["M7", 211.812, 122.6], ["M7", 211.812, 132.4], ["M7", 211.812, 142.2],
]
sources.VSS = [
    ["M6", 5.0, 3.548], ["M6", 15.2, 3.548], ["M6", 25.4, 3.548], ["M6", 35.6, 3.548],
    ["M6", 45.8, 3.548], ["M6", 56.0, 3.548], ["M6", 66.2, 3.548], ["M6", 76.4, 3.548],
    ["M6", 86.6, 3.548], ["M6", 96.8, 3.548], ["M6", 107.0, 3.548], ["M6", 117.2, 3.548],
    ["M6", 127.4, 3.548], ["M6", 137.6, 3.548], ["M6", 147.8, 3.548], ["M6", 158.0, 3.548],
    ["M6", 168.2, 3.548], ["M6", 178.4, 3.548], ["M6", 188.6, 3.548], ["M6", 198.8, 3.548],
    ["M6", 209.0, 3.548], ["M6", 5.0, 143.332], ["M6", 15.2, 143.332], ["M6", 25.4, 143.332],
    ["M6", 35.6, 143.332], ["M6", 45.8, 143.332], ["M6", 56.0, 143.332], ["M6", 66.2, 143.332],
    ["M6", 76.4, 143.332], ["M6", 86.6, 143.332], ["M6", 96.8, 143.332], ["M6", 107.0, 143.332],
    ["M6", 117.2, 143.332], ["M6", 127.4, 143.332], ["M6", 137.6, 143.332], ["M6", 147.8, 143.332],
    ["M6", 158.0, 143.332], ["M6", 168.2, 143.332], ["M6", 178.4, 143.332], ["M6", 188.6, 143.332],
    ["M6", 198.8, 143.332], ["M6", 209.0, 143.332], ["M7", 3.548, 5.0], ["M7", 3.548, 14.8],
    ["M7", 3.548, 24.6], ["M7", 3.548, 34.4], ["M7", 3.548, 44.2], ["M7", 3.548, 54.0],
    ["M7", 3.548, 63.8], ["M7", 3.548, 73.6], ["M7", 3.548, 83.4], ["M7", 3.548, 93.2],
    ["M7", 3.548, 103.0], ["M7", 3.548, 112.8], ["M7", 3.548, 122.6], ["M7", 3.548, 132.4],
    ["M7", 3.548, 142.2], ["M7", 210.724, 5.0], ["M7", 210.724, 14.8], ["M7", 210.724, 24.6],
    ["M7", 210.724, 34.4], ["M7", 210.724, 44.2], ["M7", 210.724, 54.0], ["M7", 210.724, 63.8],
    ["M7", 210.724, 73.6], ["M7", 210.724, 83.4], ["M7", 210.724, 93.2], ["M7", 210.724, 103.0],
    ["M7", 210.724, 112.8], ["M7", 210.724, 122.6], ["M7", 210.724, 132.4], ["M7", 210.724, 142.2],
]
