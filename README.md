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

**The block is not signed off.** It has been taken through synthesis,
placement with scan, clock trees, routing, GDS and a first run of the whole
sign-off command (run F1: 17 checks passed, 12 failed); `signoff/pending`
lists every miss with its figure and cause. See "Closed and open".

## Targets and results

Figures of the placed rows are from commit 6d1d46d (RTL of 302734c, run
P2), those of the routed rows from run F1 (flow of 12d1ec7's predecessors on
the P1 placement); the run names refer to `runs/README.rst`.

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
| Setup, routed | met at SS in both modes | +48.0 ps (sign-off) | F1 |
| Hold, routed | met at FF in both modes | -4.4 ps on 2 of 15,375 endpoints (sign-off) | F1 |
| Routing | clean on M2 to M7 | 0 overflow; 2 M4 spacing markers at stacked SRAMs | F1 |
| DRC, LVS | kit deck, no marker beyond a stock block's | both pass | F1 |
| Placed cells (sign-off) | about 48,000 | 52,150, of which 4,984 hold buffers | F1 |
| Static IR drop | at most 3% per rail, fed at the ring | open: not measured in F1 (SPEF naming) | |
| GDS | no shape above M7 | no M8/M9/V7/V8 shape; F1's GDS also carried the placement fences on 26/0 | F1, `scripts/gds_layers.py` |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL, 17 of 29 checks passed | F1 |

The locked planned size in `signoff/makatite_mds.limits.toml` is 96,000
cells, twice the specification's 48,000; the synthesized netlist is within
1.5 times either figure.

## Closed and open

Closed: the specification, reference model, RTL and testbench; the bench,
coverage and mutant checks of the sign-off command, which CI runs; synthesis,
floorplan, power grid, scan swap and stitching, and placement with every
clock met; `signoff run --early` on the placed database; the project's own
checks on the placed database (scan shift through all 16 chains, four-state
reset run, Vt mix, grid share, utilization); clock trees, routing, fill,
GDS and hand-off views built by `make signoff`; DRC and LVS.

Open, each in `signoff/pending` with its cause: bus and bitmap write-data
slews from nets that detour over the macro row (the bitmap channels are too
narrow for the write data), a 4.4 ps hold miss, one clock-pin slew of 61.6
ps, two M4 spacing markers at the stacked SRAMs, IR drop and power (not
measured yet), and the rerun of the gate-level, RTL-equivalence, structure
and crossing checks on a consistent build. The fixes for all but the slews
are in the flow; a full rebuild with them has not finished. The tap count
is still 12, which leaves the placed count 8.6% over 48,000, and the RTL is
not frozen yet (see the plan's Tap count).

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
project's own checks on the placed database), and `make signoff`, which
builds everything from the checkout to GDS and the hand-off views in
`build/views/` (GDS, seven-layer LEF, Liberty at SS, TT and FF, netlist,
SPEF, SDC), then runs the sign-off command in both modes and the project's
own checks. It takes about two hours at 8 threads.
