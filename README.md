# Makatite-MDS

Makatite-MDS is the media surface defect scanner of the drive SoC. It takes
two 8-bit read-channel samples every cycle at 800 MHz, equalizes them with a
12-tap adaptive FIR, tracks their baseline and envelope, flags asperities and
shallow dropouts for each 512-sample segment, spreads every flag to its
neighbours across tracks and segments in four bitmap SRAMs, and keeps a
sorted list of defect runs that firmware sends to the buffer manager. It also
carries the disk formatter's 288-bit sector bus across the die through two
registers. The block is closed flat as `makatite_mds` on a seven-metal ASAP7
stack (M8 and M9 removed) at the SS corner.

Status: not signed off. See "Closed and open" below.

## Documents

- `doc/interface.rst`: ports, registers, arithmetic and command order, enough to verify from.
- `doc/plan.rst`: the implementation plan with floorplan, clocking, resets, power grid and scan.
- `doc/design_review.rst`: the review findings and the test or run that covers each.
- `runs/`: the table of flow runs and a record of each run that decided something.

## Tools

The project needs these installed tools: `signoff` (the sign-off command;
only its SIGNOFF PASS signs the block off), Verilator, Icarus Verilog, Yosys
with read_slang, OpenROAD, KLayout and the ASAP7 platform of the installed
flow (`$FLOW_HOME/platforms/asap7`). No file of the kit or platform is kept
in this repository: the seven-layer technology files are derived into
`build/tech/` at build time.

## Test command

    make ci

This runs the sign-off command's lock, design, bench and mutant checks on the
RTL, takes the block through synthesis, floorplan, scan insertion and
placement, runs `signoff run --early` on the placed database, and holds the
placed design to the floorplan and scan targets (`scripts/check_placed.tcl`).
`.ci/run` installs what it needs and calls it.
