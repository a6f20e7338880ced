# Makatite-MDS limits, from the block implementation specification

kind = "block"
kit = "asap7"

# planned size: twice the estimate of 48,000 cells as placed
cells = 96000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# macro power estimates for static IR drop
[power]
macro_mw.fakeram_256x128 = 6.0
macro_mw.fakeram_256x64 = 4.0
macro_mw.fakeram7_128x64 = 3.0

# functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "ctrl_clk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "fmt_clk"
modes = ["func"]
period_ns = 1.6667
uncertainty_ns = [0.008, 0.050]

# scan shift at 100 MHz on every clock
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "ctrl_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "fmt_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.050]

# read channel samples, read gate and tags
[[timing.port]]
name = "rc_*"
modes = ["func"]
input_ns = [0.0, 0.56]

# record stream to the buffer manager
[[timing.port]]
name = "rec_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# AXI4-Lite control port
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

# formatter sector bus
[[timing.port]]
name = "fmt_in_*"
modes = ["func"]
input_ns = [0.0, 0.67]

[[timing.port]]
name = "fmt_out_*"
modes = ["func"]
output_ns = [0.0, 0.67]

# sustained throughput from the testbench workload
[[goal]]
figure = "bench_samples_per_cycle"
min = 2.0

# outline fixed at RTL freeze: die 211.680 x 142.560 um, 48% starting utilization
[[goal]]
figure = "die_area_um2"
min = 30177.0
max = 30177.2
