Full run F1
===========

The first pass from the placed database of run P1 through clock trees,
repair, global and detailed routing, fill, GDS, hand-off views and the whole
sign-off command, at 8 threads. The routed stages ran in a scratch folder
and were copied into ``build/pnr`` for the sign-off run, which read them
against a netlist synthesized later (run P2's). That mismatch is the main
cause of the ``rtl`` failure below.

Clock trees and repair
----------------------

Each SRAM got its own clock buffers (a BUFx12f tapping the core tree and a
BUFx4 at the clock pin), chosen from measured delays, so that the SRAMs are
clocked 71 to 93 ps ahead of the register mean; that removed the SRAM input
hold misses of run C1 (about 480 endpoints, worst -75 ps) without hold
buffers. ``ctrl_clk`` was balanced with 9 root buffers to 30 ps after the core
mean, and the sector bus's second column is clocked about 80 ps after the
first. Paths from ``scan_en`` were left out of repair, with a written reason,
because its placement buffer chain of 2.8 ns is a shift-mode path that
sign-off holds by case analysis.

========  =========  ===============  ==========================
Clock     Registers  Mean insertion   Spread (SS, placement)
========  =========  ===============  ==========================
core_clk  6,134      372.9 ps         80 ps
ctrl_clk  531        403.3 ps         12.9 ps
fmt_clk   580        357.2 ps         91.5 ps (79.5 ps by design)
========  =========  ===============  ==========================

Stages
------

==============  ================  ==============  ============  ====================================
Stage           Time, memory      Setup WNS (SS)  Hold (FF)     Other
==============  ================  ==============  ============  ====================================
4_2 repair      257 s, 1.5 GB     +28.8 ps        +7.8 ps       4,984 hold buffers, 51,746 cells
5_1 global      333 s, 2.1 GB     +24.0 ps        +8.0 ps       overflow 0, 52,157 cells
5_2 detailed    2,629 s, 9.7 GB                                 16,096 then 2 violations
6_final         73 s, 1.1 GB                                    79,807 fill cells
==============  ================  ==============  ============  ====================================

The first global route, with adjustments of 0.5 to 0.25, left 2,461
overflows (M4 1,171, M6 845, M2 413); adjustments of 0.35 on M2 down to 0.1
on M6 and M7 gave none.

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL makatite_mds (not signed off): 17 passed; failed: gatesim,
   rtl, structure, crossings, routing, power, ir, parasitics, slack, clocks,
   electrical, record
   figures: setup_slack_ns=0.048034 hold_slack_ns=-0.004352
   fail hold/func/FF: -0.004352 ns, u_bitmap.bitmap_cylinder[35]/QN to
        u_bitmap.buffer_word[7]/SI; 2 of 15375 endpoints miss
   fail slew/func/TT: 61.609 ps (at most 60), u_bus.valid1/CLK
   fail rules/Metal_Spacing/M4: 2 ... u_merge.u_list1.u_sram and
        u_merge.list0_read_data[0] at 185.664 100.584 um
   fail port_buffers: core_rst_n, ctrl_rst_n, fmt_rst_n, scan_in[4]

Passed: lock, placement, size, grid, design, corners, lvs, bench, macros,
coverage, exceptions, constrained, sdc, equiv, drc, goals, mutants.

============  =====================================================  ================================================
Check         Cause                                                  Fix for the next run
============  =====================================================  ================================================
slack         two scan-input hold paths 4.4 ps short at FF           hold margin 8 to 12 ps
clocks        one fmt_clk leaf slew 61.6 ps at TT                    cluster diameter 40 to 30 um
routing       stacked list and staging SRAMs abut, so each lowest    a 2.16 um gap between the stacked SRAMs
              M4 pin sits too close to the macro below
electrical    107 slews up to 0.834 ns: bitmap write drivers         open: the channels are too narrow for the write
              placed west of B0 and east of B3 send their nets       data; widening them or fencing the drivers is
              over the macros on M6, and about 70 bus nets go        the next floorplan change
              round on M2
electrical    four input ports without a buffer                      a buffer at each such input pin
parasitics,   output registers named like their ports made the       output registers renamed with _reg in synthesis
power, ir     extracted SPEF ambiguous, so power and IR did not run
structure     constant AXI responses and the ignored address and      listed under [[allow]] with the specification's
              data bits                                               reason
crossings     the shift-mode reset entry matched nothing             removed: in shift no reset path is live
gatesim       the testbench judged rec_valid in the first three      the reset-pin history now starts high
              cycles, before a netlist's random start had reset
rtl           routed database older than the netlist                 rebuild every stage from one checkout
record        no runs/signoff.csv yet                                 record once a run is consistent
============  =====================================================  ================================================

IR drop was not measured, so the grid is not yet sized from it. The routed
picture is ``routed.png`` (run F2; F1 looked the same).

Run F2
------

F2 rebuilt every stage from 12d1ec7 with the fixes in the table above. The
detailed route ended with 0 violations and the GDS held no shape above M7.
A machine stop ended the sign-off run before it wrote its report, so only
the verdicts that its console had printed are known: lock, placement, grid,
size, design, bench, equiv, coverage, macros and corners passed; structure,
crossings, parasitics and slack failed only because their pending rows
covered nothing any more; electrical still failed, with slews up to 0.68 ns
on the D pins of the sector bus's second-stage registers. Runs G1 and G2
(``groute-g1-g2.rst``) found the cause.
