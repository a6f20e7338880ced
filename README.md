# Makatite-MDS

Makatite-MDS is the media surface defect scanner of the drive SoC. It takes
two 8-bit read-channel samples every cycle at 800 MHz, equalizes them with a
12-tap adaptive FIR (sign-error LMS), tracks their baseline and envelope,
flags asperities and shallow dropouts for each 512-sample segment, spreads
every flag to its neighbours across tracks and segments in four bitmap
SRAMs, and keeps a sorted list of defect runs that firmware sends to the
buffer manager over a 64-bit stream. It also carries the disk formatter's
288-bit sector bus across the die through two registers. Firmware controls
it over AXI4-Lite. The block is closed flat as `makatite_mds` on a
seven-metal ASAP7 stack (M8 and M9 removed) at the SS corner.

![Placed layout, run P2](runs/placed.png)

**The block is not signed off.** It is synthesized, placed with scan and
timed at placement; clock trees, routing and the full sign-off run are in
progress (see "Closed and open").

## Targets and results

Figures are from commit 6d1d46d (RTL of 302734c) unless the row says
otherwise; the run names refer to `runs/README.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 800 MHz at SS, 38/8 ps uncertainty | WNS +217.8 ps at placement, ideal clocks | P2 |
| Control clock | 400 MHz, synchronous | WNS +899.0 ps at placement | P2 |
| Formatter clock | 600 MHz | WNS +665.4 ps at placement | P2 |
| Throughput | 2.0 samples a cycle | 2.0000 (`FIGURE samples_per_cycle`) | bench, test=workload |
| Size | about 48,000 placed cells, TAPS 8 to 16 | 43,797 cells at synthesis (TAPS 12); 8: 37,728, 16: 50,973 | P2, synthesis |
| Vt mix | SLVT at most 32% | 18.1% at synthesis, 17.8% placed | P2, `scripts/vt_mix.tcl` |
| Outline | 3:2 at 48% starting utilization | core 206.064 x 138.240 um, 48.0% (49% after repair) | P2 |
| Grid track share | at most 35% of M6 and of M7 | 29.0% and 29.0% | P2, `scripts/grid_share.tcl` |
| Signal layers | M2 to M7 | M2 to M7 set in the flow | `scripts/check_placed.tcl` |
| Scan | full scan, chains within a domain | 16 chains, at most 580 flops, all shift | P2, `scripts/scan_shift_sim.py` |
| Reset behaviour | no control output unknown after reset | 11 of 11 outputs known | `scripts/reset_x_sim.py` |
| Bench | self-checking, against the model | 12 of 12 runs pass | signoff bench |
| Coverage | 90% of lines and branches | passes the bars | signoff coverage |
| Mutants | 85% of 30, 70% of 20 control | 96.7% and 95.0% | signoff mutants |
| Static IR drop | at most 3% per rail | open: needs the routed block | |
| GDS | no shape above M7 | open: needs the routed block | |
| Sign-off | SIGNOFF PASS | open | |

The locked planned size in `signoff/makatite_mds.limits.toml` is 96,000
cells, twice the specification's 48,000; the synthesized netlist is within
1.5 times either figure.

## Closed and open

Closed at the placed stage: the specification, reference model, RTL and
testbench; the bench, coverage and mutant checks of the sign-off command;
synthesis, floorplan, power grid, scan swap and stitching, and placement
with every clock met; `signoff run --early` on the placed database
(constraints, exceptions and taps); the project's placed-design checks.

Open: clock tree synthesis with hold repair, routing, GDS, hand-off views,
and the full sign-off run in both modes with IR drop on the ring feed. The
RTL is not frozen yet. `signoff/pending` lists what a full run still fails.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the block, one module per file, with SRAM, clock gate and reset synchronizer wrappers |
| `sim/` | simulation models of the kit's SRAMs and clock gate |
| `model/` | the untimed, bit-exact reference model |
| `tb/` | the self-checking top-level testbench (twelve runs) |
| `constraints/` | the SDC for the func and shift modes |
| `flow/` | the technology set-up script, synthesis and the OpenROAD stages, driven by make |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration and the locked limits |
| `doc/` | interface specification, plan, design review, integration notes |
| `runs/` | the run table and a record of each run that decided something |
| `tests/` | inputs of the project's own checks and how each was seen to fail |

## Tools

The project needs these installed tools: `signoff` (the sign-off command;
only its SIGNOFF PASS signs the block off), Verilator, Icarus Verilog, Yosys
with read_slang, OpenROAD, KLayout with its Python module, and the ASAP7
platform of the installed flow (`$FLOW_HOME/platforms/asap7`). No file of
the kit or platform is kept here: `make tech` derives the seven-layer files
into `build/tech/` at build time.

## Test command

    make -j2 ci

This runs the sign-off command's lock, design, bench, coverage and mutant
checks on the RTL, and beside them takes the block through synthesis,
floorplan, scan insertion and placement, runs `signoff run --early` on the
placed database, and holds the placed design to the floorplan and scan
targets with `scripts/check_placed.tcl`. `.ci/run` installs what it needs
and calls it.

Other targets: `make synth`, `make place`, `make own-checks-placed` (the
project's own checks on the placed database).
