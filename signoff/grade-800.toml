# Makatite-MDS 800 MHz grade

[[mode]]
name = "func"
sdc = ["constraints/makatite_mds.sdc"]
vars = { GRADE = "800" }

[[mode]]
name = "shift"
sdc = ["constraints/makatite_mds.sdc"]
vars = { GRADE = "800" }

# hold margin for the chip's flat timing, which reads 4 to 6 ps worse than
# the block alone
[[goal]]
figure = "hold_slack_ns"
min = 0.006

# setup no worse than release 1.0.1 (run R2)
[[goal]]
figure = "setup_slack_ns"
min = 0.0365

# workload power at TT, two thirds of release 1.3's design part (26.9 mW,
# run R11) on top of the 35.0 mW of macro estimates
[[goal]]
figure = "power_mw"
max = 52.9

# the workload run at the 800 MHz grade's period, the testbench's default
[power]
workload = "test=workload"
