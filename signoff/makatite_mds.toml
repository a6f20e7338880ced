# Makatite-MDS sign-off configuration

include = ["signoff/makatite_mds.limits.toml", "signoff/release-$release.toml", "signoff/grade-$grade.toml"]
patience = 4

# core_clk and ctrl_clk come from one source, ctrl_clk divided by two
related_clocks = [["core_clk", "ctrl_clk"]]

# Release and speed grade to sign off
# Releases 1.0.1 and 1.1 are signed off from commit 2c5f68a, release 1.2
# from commit cca7584, release 1.3 from commit 9603271 and release 1.4 from
# commit 43900e4. Both grades of release 1.5 are signed off on one layout,
# the 900 MHz grade with -D grade=900.
[vars]
release = "1.5"
grade = "800"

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

# The rails are fed only at the core ring, where the chip's M6 and M7 grid
# meets the block, at points about 10 um apart on all four sides. The points
# are generated: make ring-sources writes them from the power grid database
# (scripts/ring_sources.tcl), and make signoff fails if they are off the ring.
sources.VDD = [
    ["M6", 3.188, 2.46], ["M6", 13.453, 2.46], ["M6", 23.718, 2.46], ["M6", 33.984, 2.46],
    ["M6", 44.249, 2.46], ["M6", 54.514, 2.46], ["M6", 64.779, 2.46], ["M6", 75.044, 2.46],
    ["M6", 85.31, 2.46], ["M6", 95.575, 2.46], ["M6", 105.84, 2.46], ["M6", 116.105, 2.46],
    ["M6", 126.37, 2.46], ["M6", 136.636, 2.46], ["M6", 146.901, 2.46], ["M6", 157.166, 2.46],
    ["M6", 167.431, 2.46], ["M6", 177.696, 2.46], ["M6", 187.962, 2.46], ["M6", 198.227, 2.46],
    ["M6", 208.492, 2.46], ["M6", 3.188, 140.1], ["M6", 13.453, 140.1], ["M6", 23.718, 140.1],
    ["M6", 33.984, 140.1], ["M6", 44.249, 140.1], ["M6", 54.514, 140.1], ["M6", 64.779, 140.1],
    ["M6", 75.044, 140.1], ["M6", 85.31, 140.1], ["M6", 95.575, 140.1], ["M6", 105.84, 140.1],
    ["M6", 116.105, 140.1], ["M6", 126.37, 140.1], ["M6", 136.636, 140.1], ["M6", 146.901, 140.1],
    ["M6", 157.166, 140.1], ["M6", 167.431, 140.1], ["M6", 177.696, 140.1], ["M6", 187.962, 140.1],
    ["M6", 198.227, 140.1], ["M6", 208.492, 140.1], ["M7", 2.46, 3.188], ["M7", 2.46, 13.664],
    ["M7", 2.46, 24.139], ["M7", 2.46, 34.615], ["M7", 2.46, 45.091], ["M7", 2.46, 55.566],
    ["M7", 2.46, 66.042], ["M7", 2.46, 76.518], ["M7", 2.46, 86.994], ["M7", 2.46, 97.469],
    ["M7", 2.46, 107.945], ["M7", 2.46, 118.421], ["M7", 2.46, 128.896], ["M7", 2.46, 139.372],
    ["M7", 209.22, 3.188], ["M7", 209.22, 13.664], ["M7", 209.22, 24.139], ["M7", 209.22, 34.615],
    ["M7", 209.22, 45.091], ["M7", 209.22, 55.566], ["M7", 209.22, 66.042], ["M7", 209.22, 76.518],
    ["M7", 209.22, 86.994], ["M7", 209.22, 97.469], ["M7", 209.22, 107.945], ["M7", 209.22, 118.421],
    ["M7", 209.22, 128.896], ["M7", 209.22, 139.372],
]
sources.VSS = [
    ["M6", 4.276, 3.548], ["M6", 14.432, 3.548], ["M6", 24.589, 3.548], ["M6", 34.745, 3.548],
    ["M6", 44.902, 3.548], ["M6", 55.058, 3.548], ["M6", 65.214, 3.548], ["M6", 75.371, 3.548],
    ["M6", 85.527, 3.548], ["M6", 95.684, 3.548], ["M6", 105.84, 3.548], ["M6", 115.996, 3.548],
    ["M6", 126.153, 3.548], ["M6", 136.309, 3.548], ["M6", 146.466, 3.548], ["M6", 156.622, 3.548],
    ["M6", 166.778, 3.548], ["M6", 176.935, 3.548], ["M6", 187.091, 3.548], ["M6", 197.248, 3.548],
    ["M6", 207.404, 3.548], ["M6", 4.276, 139.012], ["M6", 14.432, 139.012], ["M6", 24.589, 139.012],
    ["M6", 34.745, 139.012], ["M6", 44.902, 139.012], ["M6", 55.058, 139.012], ["M6", 65.214, 139.012],
    ["M6", 75.371, 139.012], ["M6", 85.527, 139.012], ["M6", 95.684, 139.012], ["M6", 105.84, 139.012],
    ["M6", 115.996, 139.012], ["M6", 126.153, 139.012], ["M6", 136.309, 139.012], ["M6", 146.466, 139.012],
    ["M6", 156.622, 139.012], ["M6", 166.778, 139.012], ["M6", 176.935, 139.012], ["M6", 187.091, 139.012],
    ["M6", 197.248, 139.012], ["M6", 207.404, 139.012], ["M7", 3.548, 4.276], ["M7", 3.548, 14.584],
    ["M7", 3.548, 24.893], ["M7", 3.548, 35.201], ["M7", 3.548, 45.509], ["M7", 3.548, 55.818],
    ["M7", 3.548, 66.126], ["M7", 3.548, 76.434], ["M7", 3.548, 86.742], ["M7", 3.548, 97.051],
    ["M7", 3.548, 107.359], ["M7", 3.548, 117.667], ["M7", 3.548, 127.976], ["M7", 3.548, 138.284],
    ["M7", 208.132, 4.276], ["M7", 208.132, 14.584], ["M7", 208.132, 24.893], ["M7", 208.132, 35.201],
    ["M7", 208.132, 45.509], ["M7", 208.132, 55.818], ["M7", 208.132, 66.126], ["M7", 208.132, 76.434],
    ["M7", 208.132, 86.742], ["M7", 208.132, 97.051], ["M7", 208.132, 107.359], ["M7", 208.132, 117.667],
    ["M7", 208.132, 127.976], ["M7", 208.132, 138.284],
]
