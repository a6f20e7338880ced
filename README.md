# Makatite-MDS

Makatite-MDS is the media surface defect scanner of the drive SoC. It takes
two 8-bit read-channel samples every cycle at 800 MHz, equalizes them with a
9-tap adaptive FIR (sign-error LMS), tracks their baseline and envelope,
flags asperities and shallow dropouts for each 512-sample segment, spreads
every flag to its neighbours across tracks and segments in four bitmap
SRAMs, and keeps a sorted list of defect runs that firmware sends to the
buffer manager over a 64-bit stream. It also carries the disk formatter's
288-bit sector bus across the die through two registers. Firmware controls
it over AXI4-Lite. The block is closed flat as `makatite_mds` on a
seven-metal ASAP7 stack (M8 and M9 removed) at the SS corner.

![Routed layout, run F7](runs/routed.png)

**The block is not signed off.** The last full run (F7) passed 27 of the sign-off
command's checks and failed one, electrical, on two sector-bus wires over
the slew limit. With that miss in the pending list and the figures recorded
in `runs/signoff.csv`, the same build reads SIGNOFF OPEN. `signoff/pending` lists every
miss with its figure and cause. See "Closed and open".

## Targets and results

The routed figures come from run F7, `make signoff` on commit 89aa291 in
the build of run F6 (a clean clone of 7fd9622, whose stages up to detailed
routing have the same inputs); the run names refer to `runs/README.rst`. The RTL is
frozen at commit 707f4d2 (TAPS = 9), and the outline with it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 800 MHz at SS, 38/8 ps uncertainty, 5% OCV | setup +26.7 ps at SS (func); shift +1,193.9 ps; SRAM paths are estimates (typical-only Liberty, 10% derate) | F7, sign-off |
| Control and formatter clocks | 400 MHz and 600 MHz | met in every mode and corner | F7, sign-off |
| Hold | met at SS, TT and FF in both modes | +0.2 ps at FF, +10.5 ps at TT, +16.6 ps at SS; SRAM paths are estimates (typical-only Liberty, 10% derate) | F7, sign-off |
| Throughput | 2.0 samples a cycle | 2.0000 (`FIGURE samples_per_cycle`) | bench, test=workload |
| Size | about 48,000 placed cells, TAPS 8 to 16 | 47,961 placed at TAPS = 9 (39,354 at synthesis) | F7, sign-off `placed_cells` |
| Outline | 3:2 at 48% starting utilization | core 203.040 x 133.920 um, 48.0% at the floorplan, 52.0% routed | F7 |
| Static IR drop | at most 3% a rail, fed at the ring only | estimate: 2.29% on VDD (16.0 mV), 1.98% on VSS, fed at 70 ring points a rail, with the SRAM power below | F7, sign-off `ir` |
| Power | estimate for the record | estimate: 61.9 mW in the workload at TT, 51.0 mW of it in the SRAMs (their typical-only Liberty and the locked estimates) | F7, sign-off `power` |
| Vt mix | SLVT at most 32% | 15.2% SLVT | F7, `scripts/vt_mix.tcl` |
| Grid track share | at most 35% of M6 and of M7 | 28.9% and 28.9% | F7, `scripts/grid_share.tcl` |
| Slew, capacitance, fanout | Liberty limits | open: 2 sector-bus wires over 320 ps, worst 0.400 ns at SS; capacitance and fanout pass | F7, sign-off `electrical` |
| Clock slew | 60 ps at the register pins | 40.5 ps worst | F7, sign-off `clocks` |
| Routing, DRC, LVS | clean on M2 to M7, no marker beyond a stock block's | 0 router violations, routing, DRC and LVS checks pass | F7, sign-off |
| GDS | no shape above M7 | M7 the highest layer | F7, `scripts/gds_layers.py` |
| Scan | full scan, chains within a domain, at most 800 flops | 16 chains of at most 580 flops, every chain shifts | F7, `scripts/scan_shift_sim.py` |
| Reset behaviour | no control output unknown after reset | 11 of 11 outputs known | F7, `scripts/reset_x_sim.py` |
| Function | bench, coverage 90%, mutants | 12 runs pass; 97.8% of lines, 98.2% of branches; mutants 100% and 95% | F7, sign-off |
| Equivalence | netlists against the RTL | equiv, rtl (6 of 6 items) and gatesim (24 of 24 runs) pass | F7, sign-off `equiv`, `rtl`, `gatesim` |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL, 27 passed, failed: electrical; SIGNOFF OPEN with the pending row, on the recording run | F7 |

The locked `cells` setting of 96,000 is the planned size for the sign-off
size check, which allows up to 1.5 times that many synthesized cells, while
the specification's size is about 48,000 placed cells.

## Closed and open

Closed: the specification, reference model, RTL (frozen at 707f4d2) and
testbench; the bench, coverage and mutant checks, which CI runs; synthesis,
floorplan, power grid, scan, placement, clock trees, routing, fill, GDS and
the hand-off views, all built by `make signoff`; in run F7 the sign-off
checks of timing in both modes at SS, TT and FF (setup, hold, clocks, port
skew), routing, DRC, LVS, IR drop, power, equivalence, RTL comparison,
gate-level simulation, crossings and structure; the project's own checks
(scan shift through all 16 chains, four-state reset run, Vt mix, grid
share, utilization, IR feed points on the ring, no GDS shape above M7).

Open: two sector-bus wires whose far-end slew is over the 320 ps limit
(`signoff/pending`, worst 0.400 ns at SS in run F7), after three fixes that
took the slew misses from 107 to 2. The routed ECO stage (`make eco`)
met timing on its own extraction but left minimum-area and enclosure
errors that sign-off found (run F6), so it is not part of `make signoff`.
Hold at FF has 0.2 ps to spare. Antenna checks are not applicable, since
the kit has no antenna rules. The SDC sets no clock-path slew limit, so
clock slew is judged by the sign-off `clocks` check alone.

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
| `runs/` | the run table, a record of each run that decided something, worst paths |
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
targets with `scripts/check_placed.tcl` and the IR feed points to the core
ring with `scripts/ring_sources.tcl`. `.ci/run` installs what it needs and
calls it.

Other targets: `make synth`, `make place`, `make groute`, `make
own-checks-placed` (the project's own checks on the placed database), `make
ring-sources` (writes the IR feed points after an outline change), and `make
signoff`, which builds everything from the checkout to GDS and the hand-off
views in `build/views/` (GDS, seven-layer LEF, Liberty at SS, TT and FF,
netlist, SPEF, SDC), then runs the sign-off command in both modes and the
project's own checks. At 8 threads it took 62 minutes in run F6, which
still ran the routed ECO stage, and 33 minutes in run F3, without it.
