# Makatite-MDS 900 MHz grade

name = "makatite_mds-900"

[[mode]]
name = "func"
sdc = ["constraints/makatite_mds.sdc"]
vars = { GRADE = "900" }

[[mode]]
name = "shift"
sdc = ["constraints/makatite_mds.sdc"]
vars = { GRADE = "900" }

# core_clk at 900 MHz, ctrl_clk at half of it
[[goal]]
figure = "period_ns"
max = 1.111

[[goal]]
figure = "period_ctrl_clk_ns"
max = 2.222

# hold margin for the chip's flat timing, as in the 800 MHz grade
[[goal]]
figure = "hold_slack_ns"
min = 0.006

# setup margin at SS, which power recovery must leave in place
[[goal]]
figure = "setup_slack_ns"
min = 0.020

# workload power at TT, two thirds of release 1.3's design part (30.0 mW,
# run R11) on top of the 35.0 mW of macro estimates
[[goal]]
figure = "power_mw"
max = 55.0

# the workload run at the 900 MHz grade's period
[power]
workload = "test=workload +period_ns=1.111"
