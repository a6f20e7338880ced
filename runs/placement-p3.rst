Placement run P3
================

Run P3 placed the block with spare cells for the planned metal-only ECO.
It was ``make place THREADS=4``, then ``make check-placed`` and ``make
early THREADS=4``, on the frozen netlist of the release build (TAPS = 9).
The flow of 9a0064e, without spares, was run first in the same build
folder from the same netlist, and gives the figures before.

The spare step (``flow/spare_cells.tcl``, at the end of global placement)
created 340 gates and 23 tie cells in 23 clusters, 29.22 um2 in all:

.. code-block:: text

   Spare cells: spare_counters_4   16 gates at (101.339, 24.811), median of registers 98 to 130 of 296 (run_drops[25])
   Spare cells: 340 gates and 23 tie cells in 23 clusters, 29.22 um2

=========================================  ===============  ===============
Item                                       9a0064e          P3
=========================================  ===============  ===============
starting utilization (floorplan stage)     48.0%            48.1%
placed cells, taps included                45,310           45,673
design area after repair                   13,397 um2       13,426 um2
utilization (placed-design check)          49.3%            49.4%
repair buffers, two passes                 303 and 12       303 and 12
wire length after mirroring (pins)         278,924.4 um     279,045.6 um
setup core_clk, ctrl_clk, fmt_clk (ps)     +49.2, +907.4,   +49.2, +907.4,
                                           +723.1           +723.1
hold core_clk, ctrl_clk, fmt_clk (ps)      +14.0, +14.1,    +14.0, +14.1,
                                           +14.6            +14.6
slew, capacitance, fanout violations       0                0
=========================================  ===============  ===============

The spares cost 121 um of wire length (0.04%) and left the placed timing
as it was. Legalization moved 301 of the 363 cells, none by more than
0.97 um from where the step laid them out, and the detailed placement log
names none of them. Every spare survived both repair passes. The
placed-design check gave::

   spare_cells      PASS  363 of 363 spare and tie cells, 0 counts off , farthest 2.0 um from its unit's registers (limit 5.0), 0 faults

``make early`` ended SIGNOFF PARTIAL with lock, placement (taps, 40,772
of 40,772 cells), exceptions, constrained and sdc passed. ``make
own-checks-placed`` passed all six scripts, among them the scan shift
through all 16 chains and the utilization of 49.4%.

A first trial of the step on the global placement database set the cells
DoNotTouch before the supplies were joined, and ``global_connect`` then
skipped every one of them::

   [WARNING ODB-0383] spare_regs_1_tie is marked do not touch and will be skipped in global connections.

The step now calls ``global_connect`` before it holds the clusters, and a
later ``global_connect`` leaves the connected spares alone without a
warning. Because the tie nets are held as well, odb refuses to disconnect
a spare input until its net is released (ODB-0372), which an ECO script
must do first.

Global placement, scan stitching and detailed placement were run a second
time from P3's scan swap database in a separate folder, and ``make place``
was run again after the spare step's comments changed. All three detailed
placement DEF files were identical. Clock tree, routing and
sign-off were not run with spares. Whether the xp gates, which the flow
otherwise never places, get pin access in the seven-layer routing is
therefore not known, and neither are the spares' effects on equivalence
and LVS.
