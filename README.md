# Makatite-MDS

Makatite-MDS is the media surface defect scanner of the drive SoC. It takes
two 8-bit read-channel samples every cycle, at 800 MHz or 900 MHz by speed
grade, equalizes them with a
9-tap adaptive FIR (sign-error LMS), tracks their baseline and envelope,
flags asperities and shallow dropouts for each 512-sample segment, spreads
every flag to its neighbours across tracks and segments in four bitmap
SRAMs, and keeps a sorted list of defect runs that firmware sends to the
buffer manager over a 64-bit stream. It also carries the disk formatter's
288-bit sector bus across the die through two registers. Firmware controls
it over AXI4-Lite. The block is closed flat as `makatite_mds` on a
seven-metal ASAP7 stack (M8 and M9 removed) at the SS corner, and one
layout is signed off in both speed grades.

![Routed block of release 1.5 by unit, build B4 and release run R15](runs/floorplan.png)

The picture shows the routed block of release 1.5 by unit: the four bitmap
SRAMs (B0 to B3) along the north edge with channels c0 and c1, the list
SRAMs (L0, L1) and the staging SRAM (S) at the north-east, the sector bus
register columns at the west and east edges with the repeater column in
c0, and the spare-cell clusters in black. `runs/routed.png` shows every
wire of the same layout. Both are drawn by `make signoff`
(`flow/pictures.mk`).

**Release 1.5 is signed off in both speed grades, 800 MHz and 900 MHz,
on one layout, with the goals of release 1.4 in force.** The release run
R15 was `make signoff` with 8 threads on a clean clone of commit feed845,
with an empty build folder and an empty HOME, from start to end without a
stop (71 minutes). It ended with `SIGNOFF PASS makatite_mds: 30 passed` and
`SIGNOFF PASS makatite_mds-900: 30 passed`, `rebuilt` 9 of 9 among them,
and every project check passing, and its products equal build B4's, from
which feed845 took its views, 33 of 33 byte for byte
(`runs/release-r15.rst`). The workload power at TT is 47.00 mW at 800 MHz
and 48.28 mW at 900 MHz (goals at most 52.9 and 55.0 mW), and setup at SS
is +193.4 ps and +54.4 ps (goals at least +36.5 and +20 ps). The figures
below are R15's. Commits after feed845 change only the README, `doc/`,
`runs/`, `tests/` and the edges testbench `tb/mds_edges_tb.sv`, none of
which the build or the sign-off command reads. The test command passed from a
clean clone with an empty HOME (`.ci/run` on commit 5dc752e: 9 passed,
0 failed, `make edges` among them with 93 checks).

## Releases

| Release | What it is | Built from | Signed off by |
|---|---|---|---|
| 1.0 | first layout | 099cc75 | R1 (`rebuilt` failed on the views of run F10) |
| 1.0.1 | 1.0's RTL and layout, with a repeatable build and 340 spare gates | 2c5f68a (`make signoff` builds 1.0.1 and then 1.1) | R2 on dfd4a1a; R4 and R5 on 2c5f68a |
| 1.1 | saturating TRACK_DROPS, RUN_DROPS and RECORD_DROPS, as a metal-only ECO on the routed 1.0.1 database | 2c5f68a | R4 and R5 |
| 1.2 | a base release with the 1.1 function in the RTL, hold and setup margin for chip timing, and a spare mix learned from the 1.1 ECO | cca7584, whose flow is that of f74c41c (`make signoff`) | R9 and R10 on cca7584: SIGNOFF PASS (R6 and R7 on 894fbda had failed clock slew at TT) |
| 1.3 | a 900 MHz grade beside the 800 MHz grade on the same outline and pins, signed off on one layout | 9603271, whose flow is that of 24ab89a (`make signoff`) | R11 and R12 on 9603271 |
| 1.4 | lower workload power in both grades, with a clock gate in front of each SRAM, on the same outline, pins and clocks | 43900e4, whose flow is that of 060c3ab (`make signoff`) | R13 and R14 on 43900e4 |
| 1.5 | AXI transfers carried out only when their handshake completes, and BACKEND_BUSY from a STOP or FLUSH write until its work ends, on the outline, pins, clocks and goals of 1.4 | feed845, whose flow is that of 060c3ab (`make signoff`) | R15 on feed845 |

To rebuild release 1.0.1 or 1.1, check out commit 2c5f68a in a clone of
its own, with an empty `build/`, and run `make signoff THREADS=8`. It
builds and signs off 1.0.1 and then the 1.1 ECO on its database, and R4
and R5 show that it gives the same products each time. The views of 1.0.1
are in `views/` and those of 1.1 in `views/1.1/` at that commit. To
rebuild release 1.2, do the same with commit cca7584, whose `make signoff
THREADS=8` builds and signs off 1.2 alone (runs R9 and R10), and to rebuild
release 1.3, with commit 9603271 (runs R11 and R12), and to rebuild
release 1.4, with commit 43900e4 (runs R13 and R14). Both sign off their two
grades. This checkout builds release 1.5.

## Release 1.5

Release 1.5 changes two behaviours at the control port, on the outline,
pins, SRAMs, scan, resets, clocks, port budgets and goals of release 1.4,
in both grades. Every other cycle at the ports is as in release 1.4.

- **AXI handshake.** A write or read is carried out only at an edge at
  which its handshake completes. Every setting write, the core copy,
  COMMAND and the write response take the ready register together with
  the live `s_axi_awvalid` and `s_axi_wvalid`, and the read channel takes
  the live `s_axi_arvalid`, so a transfer whose valids fall before its
  ready edge, as AXI4 requires in a control reset, changes nothing and
  gets no response (interface specification, AXI4-Lite slave; plan,
  Control).
- **BACKEND_BUSY.** STATUS shows BACKEND_BUSY from the edge that accepts a
  STOP or FLUSH write until the dilations, merges and stream that it
  requests have ended, also while the command is pending in COMMAND, in
  its command pulse and in the markers of the equalizer, tracker and
  classifier (interface specification, Registers).

The interface specification also states the edge at which the core takes
a command, a flush held behind a stream and a command written in a core
reset; the edges from which the status counters include a pair, a segment
and a track; when BACKEND_BUSY, STREAMING and LIST_LENGTH change after a
stream; the bitmap clearing after a core reset; the byte strobe of COMMAND
and the AXI4 reset rules of the slave; and how the classifier's settings
and a stop act on a segment.

The layout is new, made from the RTL by the flow of release 1.4 (build
B4), not an ECO on the 1.4 database, since the change reaches the AXI
input paths and the status multiplexer. The live valids end the worst
`ctrl_clk` paths, into the WEIGHT_INIT clock gate enables, with +266.9 ps
of setup at SS at 900 MHz in build B4 (`scripts/axi_valid_paths.tcl`).

Run records: `runs/axi-busy.rst` (`make axi-busy`, the handshake and
BACKEND_BUSY), `runs/edges.rst` (`make edges` and run N4, the stated
edges and a stop taken with a pair that closes a segment) and
`runs/release-r15.rst` (the release run). The design review of the change
is in rows A-1, A-2 and H-1 to H-11 of `doc/design_review.rst`.

## Release 1.4

Release 1.4 lowers the block's workload power in both grades, on the
outline, pins, port budgets, clocks, SRAMs, scan and resets of release 1.3.
At its ports it behaves exactly as release 1.3 does, in clock cycles. Its
one RTL change is a clock gate in front of each SRAM's clock, open only in
the cycles in which the macro's `ce_in` is high, and throughout scan shift
(plan, SRAM clock gates).

Record P1 (`runs/power-p1.rst`) broke release 1.3's power down from R11's
sign-off. Of the 26.9 mW that the design adds at 800 MHz to the
specification's 35.0 mW of macro estimates, 15.06 mW went to the seven
SRAM clock pins, because the kit's fakeram Liberty charges 1.345 pJ on
every clock transition whether `ce_in` is high or not, and the workload
enables each macro in at most 5.3% of its cycles. The other candidates
(gates for seldom-loading free registers, holding the equalizer's operands
outside the read gate, a shorter root delay chain, SLVT to LVT swaps) came
to under 1.2 mW together. The changes follow from it:

- A clock gate in front of each SRAM's clock, with its enable timed at
  900 MHz. The flow places each beside its macro's clock pin, inside the
  bitmap channels' fences, and feeds it from the free clock tree
  (`runs/power-b1-b3.rst`).
- The finishing stage swaps each SLVT cell whose paths all keep 60 ps of
  setup at SS in the 900 MHz grade for its LVT twin, which takes SLVT from
  14.9% to 0.5% of the cells and leaves the routed repair's 20 ps margin
  alone.
- The routed repair's kept-wire check takes every gcell line as a router
  tile edge. Every build of 1.3 stopped once on `core_reset_extended/SE`
  and needed a second attempt. Builds B2 and B3 and the release runs R13
  and R14 routed at the first (`runs/eco-e3.rst`).
- Scan keeps the early-clocked core reset registers off the ends of every
  chain, where build B2 had made `u_core_reset.stage2_n` a port register
  75.8 ps ahead of the mean.
- Each grade's sign-off configuration holds the workload power to at most
  52.9 mW at 800 MHz and 55.0 mW at 900 MHz, and the 900 MHz grade holds
  setup at SS to at least +20 ps.

Workload power at TT by sign-off's groups, before (R11) and after (B3,
whose products and figures R13 and R14 repeat):

| Group (mW) | 1.3, 800 MHz | 1.4, 800 MHz | 1.3, 900 MHz | 1.4, 900 MHz |
|---|---|---|---|---|
| Total (`power_mw`) | 61.92 | 47.07 | 65.04 | 48.36 |
| Macro, of which the specification's estimates | 50.97, 35.00 | 36.33, 35.00 | 52.84, 35.00 | 36.39, 35.00 |
| Clock | 3.14 | 3.11 | 3.49 | 3.45 |
| Sequential | 3.23 | 3.23 | 3.60 | 3.60 |
| Combinational | 4.58 | 4.40 | 5.11 | 4.92 |
| Internal | 21.62 | 6.89 | 24.25 | 7.70 |
| Switching | 4.29 | 4.23 | 4.78 | 4.71 |
| Leakage | 1.01 | 0.94 | 1.01 | 0.94 |

The same power by unit, without the macro estimates
(`scripts/power_breakdown.py`; the clock tree and the other flow-added
cells are counted apart from the units):

| Unit or group (mW) | 1.3, 800 MHz | 1.4, 800 MHz | 1.3, 900 MHz | 1.4, 900 MHz |
|---|---|---|---|---|
| SRAM macros (Liberty) | 15.97 | 1.33 | 17.84 | 1.39 |
| of which the clock pins | 15.06 | 0.43 | 16.93 | 0.49 |
| `u_equalizer` | 5.75 | 5.62 | 6.47 | 6.32 |
| clock tree (buffers, delay chain, gates, dummies, SRAM feeds) | 3.14 | 3.11 | 3.49 | 3.45 |
| `u_tracker` | 0.60 | 0.58 | 0.68 | 0.66 |
| `u_bus` and its repeaters | 0.53 | 0.53 | 0.54 | 0.54 |
| `u_merge` | 0.30 | 0.28 | 0.34 | 0.32 |
| `u_rle`, `u_classifier`, `u_bitmap`, `u_dilate`, `u_regs` | 0.47 | 0.45 | 0.53 | 0.51 |
| hold, port and repair buffers, top level | 0.16 | 0.17 | 0.17 | 0.18 |

Of the 14.85 mW saved at 800 MHz, 14.63 mW comes from the SRAM clock pins,
and of the 16.68 mW saved at 900 MHz, 16.44 mW. That part rests on the
fakeram Liberty's energy for each clock edge: a real macro's model may
charge a disabled edge much less, and the gates then save much less in
the chip's analysis. The rest is spread over the logic (0.18 mW less
combinational power at 800 MHz), the SRAM pin buffers, which now switch
only when their gates open, and the Vt swap (0.07 mW of leakage). The register tree's root delay chain, which waits for the gated
branches, is 10 cells in B3 against 8 in R11, and the clock tree has 1,508
cells (3.11 mW) against 1,496 (3.14 mW). The one attempt to shorten the
chain at its cause did not hold the gated branches together and was not
kept (plan, Release 1.4).

The design review of the change (G-1 to G-14 in `doc/design_review.rst`)
found no fault in the gates' function. Its findings moved the bitmap
gates into their channel fences, added a test that every unit uses SRAM
read data only in the cycle after its read (`make sram-scramble`), and
clarified the plan and the interface specification, including a reset
after scan. New checks in `make ci` cover the change: 24 mutants that
close an SRAM gate too often are all killed, by the testbench or a new
full-length bitmap testbench, and 9 that only open one more often survive,
as they must, since they cannot change function (`runs/gate-mutants.rst`).
A sweep of the reset overlap window of finding S-6 is in `make ci` too
(`runs/reset-overlap.rst`).

| Figure | 1.3 (R11), 800 MHz | 1.4 (R13), 800 MHz | 1.3 (R11), 900 MHz | 1.4 (R13), 900 MHz |
|---|---|---|---|---|
| Workload power at TT (estimate) | 61.9 mW | 47.07 mW (goal at most 52.9) | 65.0 mW | 48.36 mW (goal at most 55.0) |
| Setup at SS, func | +219.9 ps | +196.0 ps | +80.9 ps | +57.0 ps (goal at least +20) |
| Setup at TT / FF, func | +376.8 / +463.6 ps | +370.5 / +462.5 ps | +237.8 / +324.6 ps | +231.5 / +323.5 ps |
| Hold at FF / TT / SS, both modes | +9.0 / +14.7 / +13.5 ps | +8.7 / +13.3 / +10.9 ps | the same | the same |
| Clock slew at register pins, TT | 38.56 ps | 34.53 ps | the same | the same |
| Clock skew, insertion delay | 122.9 ps, 372.6 ps | 138.8 ps, 398.4 ps | the same | the same |
| Widest `core_clk` port register offset, SS | 37.7 ps (limit 62.5) | 33.6 ps (limit 62.5) | 37.7 ps (limit 55.6) | 33.6 ps (limit 55.6) |
| Static IR drop, VDD / VSS (estimate) | 2.29% / 1.87% | 1.73% / 1.50% | 2.38% / 1.93% | 1.74% / 1.53% |
| SLVT share of the cells | 14.9% | 0.5% | the same | the same |
| Placed cells | 48,844 | 49,393 | the same | the same |

## Release 1.3

Release 1.3 adds a 900 MHz grade of `core_clk` (1.8 GS/s of samples, with
`ctrl_clk` at 450 MHz) beside the 800 MHz grade, on the same outline, pins
and port budgets. Both grades are one layout, one netlist and one set of
Liberty views, and they differ only in their constraints
(`views/makatite_mds_func.sdc` and `views/makatite_mds_900_func.sdc`, with
their shift-mode files). At its ports the block behaves exactly as release
1.2 does, in clock cycles, in both grades (interface specification, Clocks
and resets).

Run M1 timed the routed 1.2 layout at 900 MHz and found 70 failing
endpoints in two classes, and every other class over 150 ps of slack
(`runs/grade-m1.rst`). The changes follow from it (plan, Speed grades):

- `rec_ready` passed eight gate levels into the 66 stream output registers
  (-87.7 ps). The output register set is now written around a kept hold
  select, with the loaded and held values in AND and OR, so synthesis
  infers no load enable and `rec_ready` passes one gate, the fanout
  buffers and the last multiplexer. Two other ways of writing it left the
  levels as they were (trials Y1 and Y2, `runs/grade-u1.rst`).
- The core reset reached the equalizer's clock gate enables behind four
  hold buffers and the whole reset tree (-72.1 ps). Every core clock gate
  now takes its reset from a copy of the extension register
  (`core_gate_rst`), clocked with the gates, and the registers' reset is
  launched from their own tree (plan, Resets).
- The flow closes the layout at 900 MHz (`GRADE = 900`), and the routed
  repair aims at 20 ps there. `make signoff` signs off both grades,
  `signoff/makatite_mds.toml` for 800 MHz and the same file with `-D
  grade=900` (configuration `makatite_mds-900`), whose goals hold
  `core_clk` to 1.111 ns and `ctrl_clk` to 2.222 ns.
- The routed repair gives each output that also feeds the block a buffer
  at its pin, so the Liberty view no longer leaves out the wire to the
  inner loads (`s_axi_wready` had read 25.7 ps under flat timing in build
  U1).

The design review of the changes (S-1 to S-11 in `doc/design_review.rst`)
found no fault in the RTL, and its findings clarified the plan and the
interface specification: the overlap window of a control reset, the cycle
count of a reset from its pin, a WEIGHT_INIT write at the end of a core
reset, and the speed-grade budgets.

| Figure | 1.2 (R9), 800 MHz | 1.3 (R11), 800 MHz | 1.3 (R11), 900 MHz |
|---|---|---|---|
| Setup at SS, func | +51.3 ps | +219.9 ps | +80.9 ps |
| Setup at TT / FF, func | +264.1 / +387.4 ps | +376.8 / +463.6 ps | +237.8 / +324.6 ps |
| Hold at FF / TT / SS, both modes | +8.8 / +16.5 / +23.1 ps | +9.0 / +14.7 / +13.5 ps | the same |
| Worst setup path | `rec_ready` to `rec_data_reg[42]` | `rec_ready` to `rec_data_reg[22]` | the same |
| Clock slew at register pins, TT | 32.15 ps | 38.56 ps | the same |
| Clock skew, insertion delay | 118.8 ps, 395.4 ps | 122.9 ps, 372.6 ps | the same |
| Widest `core_clk` port register offset, SS | 25.9 ps (limit 62.5) | 37.7 ps (limit 62.5) | 37.7 ps (limit 55.6) |
| Placed cells | 48,833 | 48,844 | the same |
| Wire length | 333,222 um | 335,572 um | the same |
| Power, workload at TT (estimate) | 62.0 mW | 61.9 mW | 65.0 mW |
| Static IR drop, VDD / VSS (estimate) | 2.29% / 1.95% | 2.29% / 1.87% | 2.38% / 1.93% |
| Views against flat timing | 24.7 ps | 11.2 ps | the same views |

## Release 1.2

Release 1.2 behaves at its ports exactly as release 1.1 does: the three
drop counters stop at 0xFFFFFFFF, and nothing else changes at the
registers, the ports or the timing budgets (interface specification,
Counter limits). The outline, pins, port names, SRAMs and TAPS = 9 are
those of 1.0.1. What changes is inside:

- The saturating counters are in `rtl/` and `model/`, taken unchanged from
  the 1.1 patch, and the saturation testbench is `tb/mds_saturate_tb.sv`
  (`make saturate`, part of `make ci`), now with 56 checks. Run Q1 proved
  the 1.1 ECO netlist equal to the 1.2 synthesis and RTL with sign-off's
  `equiv` and `rtl` checks (`runs/equiv-q1.rst`).
- The core reset registers are clocked with the clock gates. The worst
  setup path of 1.0.1 and 1.1 ran from the reset extension register, on
  the balanced register tree at about 0.38 ns, through nine buffer levels
  to the enable of an equalizer clock gate, whose clock arrives at about
  0.16 ns. After the tree is built, the flow moves the clock pins of the
  synchronizer's second stage and of the extension register to the free
  tree where the gates' mean arrival is (plan, Resets). The first stage
  stays, because it is the first register of the `core_rst_n` port and
  sign-off holds port registers within 5% of the mean arrival.
- The routed repair reads the extraction again after each hold round and
  repairs what its own estimates hid, and keeps placed cells in place
  (plan, Routed ECO). Sign-off hold at FF went from +2.1 ps to +7.8 ps.
- Repair ahead of routing aims at 30 ps of setup instead of 10, and the
  routed repair at 50 ps. The stages after the clock tree read the
  constraints after their parasitics, so that each port budget counts from
  the register that sign-off chooses. Read before, they had chosen one
  19.1 ps ahead of the mean clock arrival, and the routed repair read every
  port path 17.1 ps off (plan, Routed ECO).
- Every register more than 60 um from its clock driver after the tree is
  built gets a clock buffer of its own, before the repairs. One such buffer
  now serves `u_classifier.pair_low` and `pair_hit`, which stood 80.8 um
  from their leaf buffer, and the worst clock pin slew at TT fell from
  61.67 ps to 32.15 ps (plan, Clocks).
- The routed repair unroutes the kept wires that end on their own pin at
  the edge of one of the router's first-pass tiles, which had stopped its
  route on a pin without access point (DRT-1231) in every build. It now
  routes at its first attempt (plan, Routed ECO).
- Each counter spare cluster has three more inverters and two AO22, and
  each control cluster one more inverter and a second AO22: 413 spare
  gates instead of 340, in the same 23 clusters. The mixes hold no
  register (plan, Spare cells).
- Every pin but the sector bus is placed from `flow/pins.txt`, taken from
  the routed 1.0.1 database by `scripts/pin_list.tcl`, so all 846 pins
  stand exactly where they stood in 1.0.1. The pin placer, which follows
  the cells, had moved 207 of them for the new netlist (build T3,
  `runs/build-t1-t3.rst`).
- A BUFx12f beside the `fmt_clk` pin drives the wire to the tree's root,
  so the pin's transition at SS fell from 177.4 ps to 26.8 ps.
- The ECO steps of 1.1 stay in `eco/` for the next metal-only change on a
  1.2 database, run only when a patch, its counter list and its release
  are given (`tests/README.rst`).

The worst setup path at SS runs from the `rec_ready` input to the load
enable of the stream output registers (`rec_data_reg`), +51.3 ps. Its
budget is set by the port: the input arrives 500 ps after the mean clock
arrival, and the enable fans out to the 66 stream registers through eight
gate levels. R6 also had a hold buffer at the pin, which its repairs had
added for a budget counted from a register 19.1 ps early.

The 1.2 columns are the failed release run R6 and the signed-off R9.

| Figure | 1.0.1 (R2) | 1.1 (R4) | 1.2 (R6) | 1.2 (R9) |
|---|---|---|---|---|
| Setup at SS, func | +36.5 ps | +35.1 ps | +49.0 ps | +51.3 ps |
| Hold at FF, func and shift | +2.1 ps | +2.1 ps | +7.8 ps | +8.8 ps |
| Hold at TT | +15.7 ps | +15.7 ps | +17.4 ps | +16.5 ps |
| Hold at SS | +19.6 ps | +19.6 ps | +24.2 ps | +23.1 ps |
| Worst setup path | reset extension to an equalizer gate enable | same | `rec_ready` to `rec_data_reg` | same |
| `fmt_clk` pin transition, SS | 177.4 ps | 177.4 ps | 26.8 ps | 26.9 ps |
| Clock slew at register pins, TT | 45.4 ps | 45.4 ps | 61.67 ps (limit 60) | 32.15 ps |
| Clock skew | 125.7 ps | 125.7 ps | 116.6 ps | 118.8 ps |
| Placed cells | 49,098 | 49,098 | 48,742 | 48,833 |
| Spare gates | 340 | 340 (69 used) | 413 | 413 |
| Routed ECO attempts | 2 | 2 | 2 | 1 |
| Wire length | 333,443 um | 334,603 um | 333,311 um | 333,222 um |
| Power | 62.1 mW | 62.1 mW | 62.0 mW | 62.0 mW |

## Targets and results

Run names refer to `runs/README.rst`. The figures are those of release run
R15 (a clean clone of commit feed845). Where a row gives one figure, it
holds in both grades, since both are signed off on one layout. Figures of
paths into or out of the SRAMs, and the power and IR drop, are estimates,
since the SRAMs have a typical-only Liberty view, which the SDC derates by
10%.

| Target | Specification | 800 MHz grade | 900 MHz grade | Source |
|---|---|---|---|---|
| Core clock | 800 or 900 MHz at SS, 38/8 ps uncertainty, 5% OCV | setup +193.4 ps at SS (func), +1,179.4 ps (shift) | setup +54.4 ps at SS (func, goal at least +20), +1,040.4 ps (shift) | R15, sign-off `slack`, `goals` |
| Control and formatter clocks | 400 or 450 MHz, and 600 MHz | met in both modes at SS, TT and FF | met in both modes at SS, TT and FF | R15, sign-off `slack` |
| Clock periods | 1.25 or 1.111 ns on `core_clk` | 1.25 ns | 1.111 ns (goal at most 1.111), `ctrl_clk` 2.222 ns | R15, sign-off `goals` |
| Hold | met at SS, TT and FF in both modes; +6 ps goal | +10.1 ps at FF, +16.4 ps at TT, +20.1 ps at SS | the same | R15, sign-off `slack`, `goals` |
| Setup goal of the 800 MHz grade | no worse than +36.5 ps (release 1.0.1) | +193.4 ps | | R15, sign-off `goals` |
| Port budgets | the specification's absolute times in both grades | `rc_*` 560 ps, `rec_*` 500 ps, `s_axi_*` 1.25 ns, `fmt_*` 670 ps | the same | R15, sign-off `sdc` |
| Throughput | 2.0 samples a cycle | 2.0 | 2.0 (workload at 1.111 ns) | R15, sign-off `bench`, `power` |
| Size | about 48,000 placed cells, TAPS 8 to 16 | 49,016 placed at TAPS = 9, 436 of them spare gates and their tie cells (39,597 at synthesis) | the same | R15, sign-off `placement`, `size` |
| Outline and pins | 3:2 at 48% starting utilization, fixed at RTL freeze; pins as in 1.0.1 | die 211.680 x 142.560 um (30,177.1 um2), core 203.040 x 133.920 um; 52.4% routed; 268 pins equal to the 1.0.1 list and the 578 bus pins placed by rule | the same | R15, sign-off `goals`, `scripts/utilization.tcl`; `scripts/check_placed.tcl` in `make ci` |
| Sector bus | two register stages, 320 ps slew limit | one repeater a wire; far-end slew 142.1 ps worst, 88.2 ps median at SS, none over 256 ps | the same | B4, `scripts/bus_wire_report.tcl` |
| Slew, capacitance, fanout | Liberty limits | no pin over its slew, capacitance or fanout limit | the same | R15, sign-off `electrical` |
| Clock slew | 60 ps at the register pins at TT | 43.72 ps, at `u_core_reset.stage2_n/CLK` | the same | R15, sign-off `clocks` |
| Port registers | within 5% of the period of the mean clock arrival | 49.7 ps on `core_clk` (limit 62.5), 57.5 ps on `fmt_clk` (limit 83.3) | 49.7 ps on `core_clk` (limit 55.6) | R15, sign-off `clocks` |
| Static IR drop | at most 3% a rail, fed at the ring only | estimate: 1.72% on VDD (12.1 mV), 1.47% on VSS | estimate: 1.74% on VDD (12.2 mV), 1.50% on VSS | R15, sign-off `ir` |
| Power | at most 52.9 mW (800 MHz) and 55.0 mW (900 MHz) in the workload at TT | estimate: 47.00 mW, 36.33 mW of it in the SRAMs (35.0 mW of estimates) | estimate: 48.28 mW, 36.39 mW of it in the SRAMs | R15, sign-off `power`, `goals` |
| Vt mix | SLVT at most 32% | 0.4% SLVT | the same | R15, `scripts/vt_mix.tcl` |
| Grid track share | at most 35% of M6 and of M7 | 28.9% | the same | R15, `scripts/grid_share.tcl` |
| Routing, DRC, LVS | clean on M2 to M7, no marker beyond a stock block's | 0 router violations; 0 DRC markers in the judged rules; LVS passes, with metal and vias traced to the cell pins, since the kit has no LVS deck | the same | R15, sign-off `routing`, `drc`, `lvs` |
| GDS | no shape above M7 | M7 the highest layer | the same | R15, `scripts/gds_layers.py` |
| Scan | full scan, chains within a domain, at most 800 flops | 16 chains, 6,834 flops, at most 580 a chain, every chain shifts | the same | R15, `scripts/scan_shift_sim.py` |
| Reset behaviour | no control output unknown after reset | 11 of 11 outputs known | the same | R15, `scripts/reset_x_sim.py` |
| Function | bench, coverage 90%, mutants | 12 runs pass; 97.8% of lines, 97.9% of branches; mutants 100% and 95% | the same | R15, sign-off |
| Saturating drop counters | stop at 0xFFFFFFFF, as in 1.1 | 56 of 56 checks of the saturation testbench | the same | `make saturate` in `make ci` |
| SRAM clock gates | a gate closed too often must fail a test | 24 closing mutants killed, 9 opening ones survive; both testbenches pass with read data spoiled after its cycle | the same | `make gate-mutants`, `make sram-scramble` in `make ci` |
| AXI handshake and BACKEND_BUSY | only handshaken transfers carried out; BACKEND_BUSY from a STOP or FLUSH write to the end of its work | 10 of 10 cases, 652 checks; release 1.4 fails 9 | the same RTL | `make axi-busy` in `make ci` (runs A1, A2) |
| Stated edges | command, SAMPLE_COUNT and SEGMENT_COUNT, stream end, clearing and held flush edges of the interface specification, and a stop taken with a pair that closes a segment | 93 checks, 8 statements, each edge at the stated edge and the edge before | the same RTL | `make edges` in `make ci` (run N5) |
| Equivalence | netlists against the RTL | equiv, rtl and gatesim pass | the same | R15, sign-off |
| Hand-off views | committed views equal the rebuilt ones | 9 of 9; Liberty within 11.5 ps (3 ps or 5%) of flat timing | the same views, with its own SDC | R15, sign-off `rebuilt`, `scripts/check_views.py` |
| Repeatable build | a clean build reproduces the committed views | R15's products equal build B4's, 33 of 33 files | the same | R15, `scripts/build_checksums.sh` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 passed | SIGNOFF PASS, 30 passed | R15 |

The locked `cells` setting of 96,000 is the planned size of the sign-off
size check, which allows up to 1.5 times that many synthesized cells; the
specification's size is about 48,000 placed cells.

## Closed and open

Closed: the specification, reference model, RTL and testbenches; the
bench, coverage and mutant checks, the saturation testbench, the reset
overlap sweep, the SRAM clock gate mutants, the read-data spoiling run, the
AXI withdrawal and BACKEND_BUSY testbench and the edge testbench, which CI
runs; synthesis, the fixed floorplan with the pins of 1.0.1 and one
repeater on each sector-bus wire, power grid, scan, placement with spare
cells, clock trees with a buffer for outlying registers, routing, the
routed repair, fill, GDS, the pictures and the hand-off views, all built by
`make signoff`, which repeats exactly from a clean checkout; every sign-off
check in both modes at SS, TT and FF in both speed grades, with each
grade's power, hold and setup goals and the period goals of the 900 MHz
grade;
the project's own checks (scan shift through all 16 chains, four-state
reset run, Vt mix, grid share, utilization, IR feed points on the ring, no
GDS shape above M7, the views).

Open: nothing of release 1.5's sign-off, in either grade. Antenna checks
are not applicable, since the kit has no antenna rules. One control mutant
survives, none of sign-off's mutants falls in the saturation logic, the
register tree's root delay chain did not shrink, and a transfer that
completes its handshake at the first edge of the internal control reset is
discarded without a response (see "Known limits").

## Known limits

- The SRAMs are the kit's abstract macros, with typical-only timing and an
  empty layout. SRAM-path timing, the power and the IR drop are estimates,
  and the GDS must be merged with the SRAMs' own layouts.
- The Liberty models carry no OCV, and each output has one clock-to-output
  table. The largest difference from flat timing is 11.5 ps in run R15
  (within the check's 3 ps or 5%), where release 1.2 stood at 24.7 ps.
- One control mutant survives the sign-off testbench (95% of control
  mutants are caught, against the 70% bar): `request_enable` in
  `mds_bitmap` stuck at 1. It adds bitmap reads in idle cycles and loads
  their words into the channel registers, which dilation uses only when a
  requested word arrives, so no port can see it and only the read power
  changes. The design review (finding M-1) gives the argument.
- None of sign-off's mutants falls in the saturation logic of the drop
  counters. The sign-off testbench never fills a drop counter, so such a
  mutant would survive it. The saturation testbench, which preloads the
  counters inside the design and so cannot be part of sign-off, kills
  every one of ten hand mutants of that logic (`tests/README.rst`).
- The routed repair's check for wires that stop the router assumes that
  the router's tiles end on gcell lines, which is how the installed
  OpenROAD works, not a flow setting. If a new version changes it, the
  check misses such wires, and make's retry of the stage (up to six
  attempts) routes them instead, at about ten minutes an attempt.
  Every build of release 1.3 (U1, U3, R11, R12) stopped at the first
  attempt on `core_reset_extended/SE` (DRT-1231), and the retry routed it.
  That wire ends on a gcell line that only the router's later passes take
  as a tile edge, and the check, which took the first pass's edges alone,
  passed it. From release 1.4 the check takes every gcell line. On R11's
  detailed route with 5 threads, the stage stopped on that pin with the
  old check and routed at its first attempt with the new one (runs E5 and
  E6, `runs/eco-e3.rst`), and builds B2 and B3 and the release runs R13
  and R14 of release 1.4, and build B4 and the release run R15 of release
  1.5, routed at the first attempt with 8 threads. The router can still make such a wire
  by itself, so the retry stays.
- The power saved from release 1.3 comes mostly from the SRAMs' clock
  pins, and that part rests on the kit's fakeram Liberty, which charges
  1.345 pJ on every clock transition whether `ce_in` is high or not. A
  real macro's model may charge a disabled edge much less, and then the
  gates save much less than these figures show.
- The register tree's root delay chain, which waits for the gated
  branches, grew from 8 cells in R11 to 10 in release 1.4 (0.06 mW). The
  one attempt at its cause, clustering the clock gates as tightly as the
  registers (trial C1), took one cell off and unbalanced 27 gated branches
  by over 30 ps, so it was not kept (plan, Release 1.4).
- The outlier rule gives a register a buffer only beyond 60 um from its
  clock driver. The worst clock pin slew at TT is 43.72 ps in release 1.5,
  at the core reset synchronizer's second stage, which the flow moves to
  the free tree beside the clock gates (run R15), against 34.53 ps in
  release 1.4 (run R13).
- The AXI slave's ready and response outputs come from registers, so at
  the first `ctrl_clk` edge of its internal reset they still show the
  cycle before. A write or read whose valids are still high at that edge
  completes its handshake at the port and is discarded with no response,
  and a response raised in the cycles between the fall of `ctrl_rst_n` and
  the internal reset shows while the pin is low. A master reset from
  `ctrl_rst_n` has dropped its valids by then and ignores such a response
  (interface specification, Clocks and resets and AXI4-Lite slave). Release
  1.5 changes no cycle at the ports beyond its two mends, so these stay as
  in release 1.4, and no test drives valids into the internal reset
  (findings H-4 and H-5).
- Four terms of BACKEND_BUSY (the COMMAND bits, the command pulse, the
  equalizer's first marker stage and the classifier's band-end term) can
  each be taken out without a change at any `ctrl_clk` edge at which a
  STATUS read samples the bit, so no test at the ports can require them
  (run A3). They stay, since each covers a state that the interface
  specification names.
- The edges that `make edges` checks were measured on the RTL in
  Verilator only, with the control reset released well ahead of the core
  reset for the bitmap clearing boundary and the empty list for the end of
  a stream (`runs/edges.rst`).
- `make edges` does not check the TRACK_COUNT and TRACK_DROPS edges or the
  LIST_LENGTH edge after a stream that the interface specification states.
  They were read once on the RTL in Verilator with a testbench that is not
  kept, which bounds the stop figure between edges 12 and 14 (run N4,
  `runs/edges.rst`).
- `make edges` checks a stop taken with a pair that closes a segment
  through the band's list alone, with one-pair segments flagged by
  DROPOUT.RUN: the stop's asperity flag, its tags when its segment starts a
  new track, and DROPOUT_SEGMENTS are not compared (runs N5 and N6,
  `runs/edges.rst`).
- The second stage of the core reset synchronizer is clocked with the clock
  gates, about 90 ps ahead of its first stage at SS. In the 900 MHz grade
  the path between the two stages has +830.4 ps of setup slack (build U1),
  which is the time left to resolve. The specification sets no MTBF
  target.
- The power and IR drop of the 900 MHz grade come from the same testbench
  workload run at 1.111 ns. The SRAM power in both is what the kit's
  fakeram Liberty states for that activity, and the IR drop rests on the
  specification's macro estimates (6, 4 and 3 mW), which are not scaled
  with the clock (plan, Speed grades).
- The window in which a control reset may or may not count as overlapping
  a core reset (finding S-6) is swept on the RTL by `make reset-overlap`,
  which `make ci` runs: every one of 260 cases left all core copies reset
  or all kept, and in the simulation the outcome changes 1.1 to 1.4
  `ctrl_clk` cycles ahead of the core reset's release, by the `core_clk`
  edge of that release (`runs/reset-overlap.rst`). No gate-level run with
  delays was made.
- Repeatability was shown at 8 threads on this machine with its installed
  tools. Another thread count, machine or tool version may give another
  layout, which then needs `make release-views`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the block, one module per file, with SRAM (each with its clock gate), clock gate and reset synchronizer wrappers |
| `sim/` | simulation models of the kit's SRAMs and clock gate |
| `model/` | the untimed, bit-exact reference model |
| `tb/` | the self-checking top-level testbench (twelve runs, locked), the saturation testbench, the reset overlap sweep, the full-length bitmap testbench, the AXI withdrawal and BACKEND_BUSY testbench and the edge testbench |
| `constraints/` | the SDC for the func and shift modes of both speed grades |
| `flow/` | the technology set-up script, synthesis and the OpenROAD stages, driven by make |
| `scripts/` | the project's own checks and reports |
| `signoff/` | the sign-off configuration of release 1.5, its two grades with their power goals, and the locked limits |
| `views/` | the committed hand-off views of release 1.5, with an SDC for each grade (generated, see `flow/views.mk`) |
| `eco/` | the metal-only ECO steps, for a later change on a routed database |
| `doc/` | interface specification, plan, design review, integration notes |
| `runs/` | the run table, a record of each run that decided something, worst paths |
| `tests/` | inputs of the project's own checks and how each was seen to fail, the SRAM clock gate mutants, and the SRAM models that spoil read data |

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
checks on the RTL, the saturation testbench, the reset overlap sweep, the
SRAM clock gate mutants (against the testbench and the full-length bitmap
testbench), both testbenches with SRAM models that spoil read data after
its cycle, the AXI withdrawal and BACKEND_BUSY testbench and the edge
testbench, and beside them takes the
block through synthesis, floorplan, scan insertion and placement, runs
`signoff run --early` on the placed database, and holds the placed design
to the fixed outline, the floorplan, the bus repeaters, the spare cells and
the scan targets with `scripts/check_placed.tcl` and the IR feed points to
the core ring with `scripts/ring_sources.tcl`. `.ci/run` installs what it
needs, calls it and prints the verdicts that it counted.

Other targets: `make synth`, `make place`, `make groute`, `make route`,
`make eco` (the routed repair stage), `make own-checks-placed` (the
project's own checks on the placed database), `make ring-sources` (writes
the IR feed points after an outline change), `make views` and `make
check-views` (the hand-off views and their check), `make release-views`
(copies the views to `views/`), `make pictures` (the floorplan and routed
pictures), `make saturate` (the saturation testbench), `make reset-overlap` (the
reset overlap sweep, with `make reset-overlap-icarus` for a four-state run
of two cases), `make bitmap-reach` (tracks of 32,768 segments in every
bitmap), `make gate-mutants` (the SRAM clock gate mutants), `make
sram-scramble` (both testbenches with SRAM read data spoiled after its
cycle, `tests/README.rst`), `make axi-busy` (withdrawn AXI transfers and
BACKEND_BUSY), `make edges` (the command, SAMPLE_COUNT,
SEGMENT_COUNT, stream end, clearing and held flush edges of the interface
specification, and a stop taken with a pair that closes a segment), and
`make signoff`,
which builds everything from the checkout to GDS, the pictures and the
hand-off views in `build/views/`, then runs the sign-off command for each
speed grade, in both modes, and the project's own checks. To compare two builds, run
`scripts/build_checksums.sh` on each build folder and diff the lists. The
ECO targets (`make eco-signoff` and the steps before it) are described in
`tests/README.rst`. Release run R15 took 71 minutes at 8 threads from an
empty build folder to the last verdict, 19 of them in detailed routing and
13 in the routed repair (one attempt).
