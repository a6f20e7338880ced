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

![Floorplan of the routed block by unit, release run R2](runs/floorplan.png)

The picture shows the routed block of release 1.0.1 by unit: the four
bitmap SRAMs (B0 to B3) along the north edge with channels c0 and c1, the
list SRAMs (L0, L1) and the staging SRAM (S) at the north-east, the sector
bus register columns at the west and east edges with the repeater column in
c0, and the spare-cell clusters in black. `runs/routed.png` shows every wire
of the same layout. Both are drawn by `make signoff` (`flow/pictures.mk`).

**Release 1.1 is signed off, on top of release 1.0.1.** Release 1.1 makes
TRACK_DROPS, RUN_DROPS and RECORD_DROPS stop at 0xFFFFFFFF instead of
wrapping, as a metal-only ECO on the routed 1.0.1 database (see "Release
1.1"). The release runs R4 and R5 were `make signoff` with 8 threads on two
clean clones of commit 2c5f68a, with empty build folders and an
empty HOME. Each signed off both releases: SIGNOFF PASS at `makatite_mds`
(release 1.0.1, 30 checks passed) and at `makatite_mds-1.1` (31 checks
passed), `rebuilt` among them, with every project check passing on each
database. R4 and R5 gave the same products, byte for byte
(`runs/release-r4.rst`). `signoff/pending` is empty.

Release 1.0.1 was signed off by run R2 on commit dfd4a1a, and R4 rebuilt
it byte for byte. The figures of the table below are R2's and hold for
both releases except where "Release 1.1" gives a 1.1 figure.

## Targets and results

Run names refer to `runs/README.rst`. The RTL is frozen at commit 707f4d2
(TAPS = 9), and the outline with it. Figures of paths into or out of the
SRAMs, and the power and IR drop, are estimates, since the SRAMs have a
typical-only Liberty view, which the SDC derates by 10%.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 800 MHz at SS, 38/8 ps uncertainty, 5% OCV | setup +36.5 ps at SS (func), +1,177.6 ps (shift) | R2, sign-off `slack` |
| Control and formatter clocks | 400 MHz and 600 MHz | met in both modes at SS, TT and FF | R2, sign-off `slack` |
| Hold | met at SS, TT and FF in both modes | +2.1 ps at FF, +15.7 ps at TT, +19.6 ps at SS | R2, sign-off `slack` |
| Throughput | 2.0 samples a cycle | 2.0 | R2, sign-off `bench` |
| Size | about 48,000 placed cells, TAPS 8 to 16 | 49,098 placed at TAPS = 9, 363 of them spare gates and their tie cells (39,354 at synthesis) | R2, sign-off `placement`, `size` |
| Outline | 3:2 at 48% starting utilization, fixed at RTL freeze | die 211.680 x 142.560 um (30,177.1 um2), core 203.040 x 133.920 um; 48.1% at the floorplan with the spares, 52.4% routed | R2, sign-off `goals`, `scripts/utilization.tcl` |
| Sector bus | two register stages, 320 ps slew limit | one repeater a wire; far-end slew 156.6 ps worst, 82.8 ps median at SS, none over 256 ps | R2, `scripts/bus_wire_report.tcl` |
| Slew, capacitance, fanout | Liberty limits | worst slew 0.272 ns of 0.32, no pin over its capacitance limit | R2, sign-off `electrical` |
| Clock slew | 60 ps at the register pins | 45.4 ps | R2, sign-off `clocks` |
| Static IR drop | at most 3% a rail, fed at the ring only | estimate: 2.30% on VDD (16.1 mV), 1.89% on VSS | R2, sign-off `ir` |
| Power | estimate for the record | estimate: 62.1 mW in the workload at TT, 51.0 mW of it in the SRAMs | R2, sign-off `power` |
| Vt mix | SLVT at most 32% | 14.9% SLVT | R2, `scripts/vt_mix.tcl` |
| Grid track share | at most 35% of M6 and of M7 | 28.9% | R2, `scripts/grid_share.tcl` |
| Routing, DRC, LVS | clean on M2 to M7, no marker beyond a stock block's | 0 router violations; 0 DRC markers in the judged rules; LVS passes, with metal and vias traced to the cell pins, since the kit has no LVS deck | R2, sign-off `routing`, `drc`, `lvs` |
| GDS | no shape above M7 | M7 the highest layer | R2, `scripts/gds_layers.py` |
| Scan | full scan, chains within a domain, at most 800 flops | 16 chains, 6,833 flops, at most 580 a chain, every chain shifts | R2, `scripts/scan_shift_sim.py` |
| Reset behaviour | no control output unknown after reset | 11 of 11 outputs known | R2, `scripts/reset_x_sim.py` |
| Function | bench, coverage 90%, mutants | 12 runs pass; 97.8% of lines, 98.2% of branches; mutants 100% and 95% | R2, sign-off |
| Equivalence | netlists against the RTL | equiv, rtl and gatesim pass | R2, sign-off |
| Hand-off views | committed views equal the rebuilt ones | 7 of 7; Liberty within 25.5 ps (3 ps or 5%) of flat timing | R2, sign-off `rebuilt`, `scripts/check_views.py` |
| Repeatable build | a clean build reproduces the committed views | R2 and R3 equal in every database, DEF, GDS, picture and view | R2, R3, `scripts/build_checksums.sh` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 passed | R2 |

The locked `cells` setting of 96,000 is the planned size of the sign-off
size check, which allows up to 1.5 times that many synthesized cells; the
specification's size is about 48,000 placed cells.

## Closed and open

Closed: the specification, reference model, RTL (frozen at 707f4d2) and
testbench; the bench, coverage and mutant checks, which CI runs; synthesis,
the fixed floorplan with one repeater on each sector-bus wire, power grid,
scan, placement with spare cells, clock trees, routing, the routed ECO
stage, fill, GDS, the pictures and the hand-off views, all built by `make
signoff`, which repeats exactly from a clean checkout; every sign-off check
in both modes at SS, TT and FF; the project's own checks (scan shift
through all 16 chains, four-state reset run, Vt mix, grid share,
utilization, IR feed points on the ring, no GDS shape above M7, the views).
Release 1.1: the patch of the RTL, model and testbenches, its function
checks and saturation testbench in CI, the spare-cell ECO on the 1.0.1
database with its own sign-off configuration, `frozen` table and goals,
and the 1.1 views, all built and signed off by the same `make signoff`.

Open: nothing fails. Antenna checks are not applicable, since the kit has
no antenna rules, and the SDC sets no clock-path slew limit, so clock slew
is judged by the sign-off `clocks` check alone. One control mutant
survives in both releases (see "Known limits").

## Release 1.1

In release 1.1 the three drop counters stop at 0xFFFFFFFF. A RECORD_DROPS
step that would cross the top lands exactly on it, and only a core reset
clears them. Every other counter still wraps, and nothing else changes at
the registers, the ports or the timing budgets (interface specification,
Counter limits). Releases 1.0 and 1.0.1 wrapped all counters.

The change is made without touching a file that builds or tests 1.0.1, so
make still rebuilds the 1.0.1 database byte for byte:

- `eco/drop_counters_saturate.patch` changes the RTL, the reference model
  and the testbenches. `make eco-src` applies it to a copy of the sources
  in `build/eco/src/`, and `make eco-synth` synthesizes the copy.
- `eco/changed_registers.py` simulates both syntheses from the same states
  and finds that the patch changes exactly the 96 counter registers.
- `eco/map_spares.py` reads the cones of those registers in the routed
  1.0.1 database, finds where each counter's step, carry, enable and reset
  enter them, builds the all-ones detects and the gating from spare gates
  chosen by distance, and simulates the patched cones against the
  saturating count before it writes the edits.
- `eco/edit.tcl` connects the spares and moves 14 pins. `eco/route.tcl`
  routes only the touched nets, with every other wire held in place, and
  `eco/check_route.tcl` checks the result with the router's own DRC in a
  session of its own. A held wire in a violation is released and rerouted
  on the next attempt.
- The release's GDS and view scripts then run on the ECO database. The
  views of release 1.1 are committed in `views/1.1/`, and those of release
  1.0.1 stay in `views/`. Each set passes `rebuilt` against its own build.

`GNUmakefile` adds these steps, and make reads it before `Makefile`. It
gives `make signoff` a recipe that signs off 1.0.1 and then 1.1, so make
warns that it overrides the recipe of `Makefile`.

| Figure | Release 1.0.1 (R2) | Release 1.1 (R4) | Source |
|---|---|---|---|
| Spare gates used | 0 of 340 | 69 of 340, from 9 clusters | R4, `build/eco/pnr/2_spares.csv` |
| Cells added, removed, moved or resized | | 0 | R4, sign-off `frozen` |
| Equivalence | | ECO netlist equal to the patched synthesis and RTL | R4, sign-off `equiv`, `rtl`, `gatesim` |
| Nets rerouted | | 189 (180 touched by the edits, 9 held wires released by the route) | R4, sign-off `frozen` |
| Base layers, ports, pins, pin order, outline, clock tree | | unchanged | R4, sign-off `frozen` |
| Setup at SS, func | +36.5 ps | +35.1 ps | R4, sign-off `slack` |
| Hold at FF | +2.1 ps | +2.1 ps | R4, sign-off `slack` |
| Wire length | 333,443 um | 334,603 um | R4, sign-off `routing` |
| Power | 62.1 mW | 62.1 mW | R4, sign-off `power` |
| Synthesized cells | 39,354 | 39,405 | R4, sign-off `size` |
| Saturation testbench | | 37 of 37 checks; 22 of 37 on the 1.0.1 RTL | CI dry run of 008436c; `tests/README.rst` for the 1.0.1 RTL |
| Function | 12 runs; 97.8% lines, 98.2% branches; mutants 100% and 95% | 12 runs; 97.8% lines, 97.9% branches; mutants 100% and 95% | R4, sign-off |

The run record `runs/release-r4.rst` gives the gates that each counter
uses and their clusters, the ECO's own goals and how they were derived,
and the checksums of both builds. `runs/eco-x1.rst` records the trial ECO
run X1 and what it changed in the scripts. `runs/eco.png` shows the used
spares (red), the changed registers (green) and the new wires.

Known limits of release 1.1, beside those of 1.0.1 below:

- The saturation testbench preloads the counters inside the design, which
  the sign-off testbench rules do not allow, so sign-off never runs it. It
  runs in `make eco-function` and in CI. None of sign-off's mutants falls
  in the saturation logic, and if a later draw put one there it would
  survive the sign-off testbench, which never fills a drop counter.
- No formal proof of the RTL's saturation rule was written. The ECO
  netlist is proved equal to the patched synthesis and to the patched RTL
  by sign-off's `equiv` and `rtl` checks.
- The router does not hold its corner spacing rules against the wires
  that the ECO holds in place, so make releases a held wire that the
  router's check finds in such a violation and routes again. R4 needed
  four attempts and rerouted 9 held nets besides the 180 touched ones.
- Test patterns for the new gates were not generated. ATPG is not part of
  this project.

## Release 1.0.1

Release 1.0.1 contains the RTL and testbench, the reference model, the
constraints, the flow that rebuilds the block from this checkout, the
sign-off configuration, the documents in `doc/` (interface specification,
plan, design review, integration notes), the run records in `runs/`, and
the committed hand-off views in `views/`: the seven-layer abstract LEF,
Liberty models at SS, TT and FF, the SDC of each mode and the scan chain
list, each headed with the make target and commit that wrote it. These
views belong to release 1.0.1 and replace those of release 1.0. `make
signoff` writes the GDS, netlist and SPEF of each corner into
`build/views/`. See `doc/integration.rst` for how to place the block.

Changes from release 1.0, with the same RTL, constraints, outline and pins:

- The build repeats. Two clean builds of one commit give the same bytes in
  every database, DEF, GDS, picture and view, so `make signoff` on a clean
  checkout passes `rebuilt` on its own. Release 1.0's run R1 had failed it,
  because OpenROAD's cell mirroring broke ties by heap address. The plan
  ("Repeatable build") lists the five causes and their fixes, and
  `runs/repeat-s1.rst` and `runs/release-r2.rst` record the comparisons.
- 340 spare gates in 23 clusters, each with a tie-low cell, stand near the
  register block, the status counters, the command and stream control and
  the merge control, for a metal-only ECO (plan, "Spare cells").
  `scripts/check_placed.tcl` counts them.
- The README opens with a floorplan picture by unit.
- The design review explains why the one surviving mutant cannot be seen
  at a port (finding M-1).

Known limits:

- The SRAMs are the kit's abstract macros, with typical-only timing and an
  empty layout. SRAM-path timing, the power and the IR drop are estimates,
  and the GDS must be merged with the SRAMs' own layouts.
- Hold at FF has 2.1 ps to spare inside the block (4.6 ps in release 1.0).
  Flat timing of a chip can read a few picoseconds worse than the block
  alone.
- The Liberty models carry no OCV, and each output has one clock-to-output
  table. The largest difference from flat timing is the clock-to-output of
  `s_axi_wready` at SS, about 25.5 ps (4.9%) earlier in the model.
- With sign-off's BUFx2 driver, the `fmt_clk` port net reaches 177.4 ps of
  transition at SS at the pin, as the tree's root buffers stand away from
  it (R2, `scripts/clock_pin_report.tcl`). No limit applies there.
- One control mutant survives the testbench (95% of control mutants are
  caught, against the 70% bar): `request_enable` in `mds_bitmap` stuck at 1.
  It adds bitmap reads in idle cycles and loads their words into the
  channel registers, which dilation uses only when a requested word
  arrives, so no port can see it and only the read power changes. A check
  on the SRAM pins would reach inside the design, which the sign-off bench
  rules do not allow. The design review (finding M-1) gives the argument.
- The routed ECO's router can stop on a pin without access point
  (DRT-1231) on a net that the repair did not touch. make then runs the
  stage again with that net unrouted, three times at most. R2 needed one
  retry: its failed first attempt cost 12 minutes.
- Repeatability was shown at 8 threads on this machine with its installed
  tools. Another thread count, machine or tool version may give another
  layout, which then needs `make release-views`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the block, one module per file, with SRAM, clock gate and reset synchronizer wrappers |
| `sim/` | simulation models of the kit's SRAMs and clock gate |
| `model/` | the untimed, bit-exact reference model |
| `tb/` | the self-checking top-level testbench (twelve runs) |
| `constraints/` | the SDC for the func and shift modes |
| `flow/` | the technology set-up script, synthesis and the OpenROAD stages, driven by make |
| `scripts/` | the project's own checks and reports |
| `signoff/` | the sign-off configuration, a file for each release, and the locked limits |
| `views/` | the committed hand-off views of release 1.0.1 (generated, see `flow/views.mk`), and those of release 1.1 in `views/1.1/` (see `eco/layout.mk`) |
| `eco/` | release 1.1: the patch, the ECO scripts and their make steps |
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
placed database, and holds the placed design to the fixed outline, the
floorplan, the bus repeaters, the spare cells and the scan targets with
`scripts/check_placed.tcl` and the IR feed points to the core ring with
`scripts/ring_sources.tcl`. It also runs `make eco-function`, the same
function checks on the patched sources of release 1.1 followed by their
saturation testbench (`tests/README.rst` describes these targets).
`.ci/run` installs what it needs, calls it and prints the verdicts that it
counted.

Other targets: `make synth`, `make place`, `make groute`, `make route`,
`make eco` (the routed ECO stage), `make own-checks-placed` (the project's
own checks on the placed database), `make ring-sources` (writes the IR feed
points after an outline change), `make views` and `make check-views` (the
hand-off views and their check), `make release-views` (copies the views to
`views/`), `make pictures` (the floorplan and routed pictures), and `make
signoff`, which builds everything from the checkout to GDS, the pictures
and the hand-off views in `build/views/`, then runs the sign-off command in
both modes and the project's own checks. To compare two builds, run
`scripts/build_checksums.sh` on each build folder and diff the lists.
Release 1.1 adds `make eco-layout` (the ECO from the changed registers to
GDS, views and picture, in `build/eco/`), `make eco-signoff` (its sign-off
and project checks), `make eco-function` and `make eco-saturate` (its
function checks), and `make release-views-1.1` (copies its views to
`views/1.1/`). The
release run R2 took 80 minutes at 8 threads beside run R3, 20 of them in
detailed routing and 26 in the routed ECO with its retry.
