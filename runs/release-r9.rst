Release 1.2: runs E2, T4, T5, R9 and R10
========================================

Release run R6 met both goals of release 1.2 but failed sign-off's clock
slew limit at TT at two classifier registers. This change gives such
registers a clock buffer in the clock tree stage, makes the flow's port
budgets count from the register that sign-off uses, and removes the cause
of the routed repair's second route attempt. Build T5 then passed
sign-off, and the release runs R9 and R10 repeated it from clean clones.

Clock slew
----------

The tree builder clusters the registers of each gated branch at most 30 um
across, but ``u_classifier.pair_low`` and ``pair_hit``, which the placer
puts beside their data logic some 60 um from the rest of the branch of
``u_classifier.stage1_clk``, shared a leaf net with 13 registers near
(35, 75) um. The leaf buffer stands among those 13, so the pull-back, which
moves a leaf buffer to the centre of its registers, never moved it, and the
two registers hung on 80.8 um of leaf wire. The clock tree stage now gives
every register more than 60 um from its clock driver a BUFx4 of its own,
midway between driver and register:

.. code-block:: text

   CTS: farthest register from its clock buffer before outlier buffers: u_classifier.pair_low, 80.8 um from clkbuf_2_3_0_u_classifier.stage1_clk
   CTS: clkbuf_outlier_0 at (65.0, 50.2) um on clknet_2_3_0_u_classifier.stage1_clk for 2 registers: u_classifier.pair_low u_classifier.pair_hit
   CTS: 1 outlier clock buffers
   Clock core_clk farthest register equalizer_cylinder[11]/CLK, 47.2 um from clkbuf_3_6_0_u_equalizer.g_stage_gate\[4\].u_gate.gated_clk
   Clock ctrl_clk farthest register u_regs.dropout_setting[10]/CLK, 15.1 um from clkbuf_1_0__f_u_regs.u_dropout.gated_clk
   Clock fmt_clk  farthest register u_bus.valid1/CLK, 22.8 um from clkbuf_1_1__f_fmt_clk_regs

The slews are sign-off's TT figures of each register clock pin (the
``register`` rows of its TT timing facts), skew and insertion delay are
its ``clock_skew_ns`` and ``clock_latency_ns``.

==================================  ==========================  ==========================
Figure                              R6                          T5 (R9, R10 equal)
==================================  ==========================  ==========================
Farthest register from its driver   80.8 um (``pair_low``)      47.2 um (``equalizer_cylinder[11]``)
Clock pin slew at TT, worst five    61.67 ``pair_low``          32.15 ``u_tracker.valid1``
                                    61.04 ``pair_hit``          32.13 ``tracker_valid``
                                    33.85 ``pair_segment[8]``   32.00 ``u_dilate.no_segments``
                                    33.82 ``pair_segment[11]``  31.98 ``u_dilate.last_offset[3]``
                                    33.77 ``pair_segment[10]``  31.95 ``u_dilate.last_offset[4]``
``pair_low`` / ``pair_hit`` slew    61.67 / 61.04 ps            28.80 / 28.32 ps
``pair_low`` clock arrival, TT      257.2 ps                    276.7 ps
Clock skew                          116.6 ps                    118.8 ps
Insertion delay (``ctrl_clk``, SS)  395.5 ps                    395.4 ps
``core_clk`` mean arrival, SS       346.7 ps                    347.4 ps
==================================  ==========================  ==========================

The worst clock pin now stands 27.9 ps under the 60 ps limit. The SRAM
clock pins, which the check does not count, read up to 44.4 ps at TT.

Port timing
-----------

The routed repair had read the ``rec_ready`` input paths about 19 ps better
than sign-off since build T3, so R6 aimed it at 60 ps of setup. On R6's
routed database, ``scripts/port_paths.tcl`` timed the port paths at SS in
the flow's order (both corners, the constraints read before the
parasitics) and in sign-off's (the slow corner, the parasitics first),
both with sign-off's SS parasitics:

.. code-block:: text

   flow order:     core_clk reference seg_cylinder[0]/CLK at 327.6 ps, mean 346.7 ps (slow)
   sign-off order: core_clk reference run_drops[21]/CLK at 346.7 ps, mean 346.7 ps (slow)

Each port budget counts from the register nearest the mean clock arrival
when the constraints are read. Read before any parasitics, they chose a
register that, once the wires are loaded, stands 19.1 ps ahead of the
mean, and every ``core_clk`` port path moved by the same 17.1 ps of
derated arrival:

=========================================================  ===========  ===============  ========
Port path (setup, SS)                                      flow order   sign-off order   diff.
=========================================================  ===========  ===============  ========
``rec_ready`` to ``rec_data_reg[42]/D``                    +66.1        +49.0            +17.1
``rec_ready`` to ``rec_data_reg[45]/D``                    +66.2        +49.1            +17.1
``rec_ready`` to ``rec_data_reg[41]/D``                    +67.1        +49.9            +17.2
``rec_ready`` to ``rec_data_reg[54]/D``                    +68.3        +51.2            +17.1
``rec_ready`` to ``rec_data_reg[38]/D``                    +68.9        +51.8            +17.1
``rec_ready`` to ``rec_data_reg[58]/D``                    +69.2        +52.1            +17.1
``rec_ready`` to ``rec_data_reg[50]/D``                    +69.7        +52.6            +17.1
``rec_ready`` to ``rec_data_reg[59]/D``                    +69.7        +52.6            +17.1
``rec_ready`` to ``rec_data_reg[61]/D``                    +81.9        +64.8            +17.1
``rec_ready`` to ``rec_data_reg[57]/D``                    +82.7        +65.6            +17.1
``u_bitmap.request_address[1]`` to ``scan_out[11]``        +435.7       +452.9           -17.2
``u_equalizer...weight_init[19]`` to ``scan_out[5]``       +451.7       +468.8           -17.1
``u_equalizer...weight_init[7]`` to ``scan_out[13]``       +452.6       +469.7           -17.1
``u_equalizer.sample0[6]`` to ``scan_out[9]``              +471.8       +488.9           -17.1
``u_equalizer...weight_init[15]`` to ``scan_out[7]``       +472.9       +490.0           -17.1
``u_regs.control_snapshot[15]`` to ``scan_out[4]``         +479.6       +496.7           -17.1
``u_equalizer...weight_init[7]`` to ``scan_out[1]``        +485.9       +503.0           -17.1
``records_sent[19]`` to ``scan_out[2]``                    +500.4       +517.5           -17.1
``rec_last`` register to ``rec_last``                      +507.9       +525.0           -17.1
``rec_data_reg[63]`` to ``rec_data[63]``                   +508.2       +525.3           -17.1
=========================================================  ===========  ===============  ========

The sign-off order gave sign-off's own +49.0 ps exactly. The routed
repair's own extraction of that database, read in sign-off's order, gave
the same figures, so the parasitics played no part. With both corners
loaded and the constraints read after the parasitics, the worst path read
+49.6 ps, 0.6 ps better, because the register is chosen nearest the mean
at both corners. The derates and the hold buffer at the pin play no part,
since both orders time the same netlist with the same SDC. The tree
repair, global route and routed repair now read the constraints after
their parasitics, and the routed repair aims at 50 ps. In T5 the stage
read +48.7 ps before its repair and +51.4 ps after the reroute, and
sign-off read +51.3 ps.

Routed repair route
-------------------

The router's first pass works in tiles of seven gcells (3.99 um). R6's
detailed route left the wires of the two nets that stopped its routed
repair (DRT-1231 on ``u_rle.cylinder[5]/SE`` and
``u_merge.gen_stage_slot[0].slot_data[33]/SE``) broken into two M2 paths at
exactly a tile edge, on the SE pin's own M2 bar, with every access point of
the pin in the next tile. A scan of every wire of that database for a
vertex on a pin shape of its own net at a tile edge found exactly those
two. The stage now unroutes every such wire. Run E2, the stage alone on
R6's detailed route at bef9e7f with 4 threads, flagged the two nets and
routed at the first attempt, with 0 violations, +71.3 ps of setup and
+7.8 ps of hold on its extraction (R6 needed two attempts).

T4 ran the stage first without the check and stopped on
``u_rle.falls[45]/SE``. Its second attempt and T5's first, both with the
check, unrouted the same four nets:

.. code-block:: text

   ECO: unrouting _00579_, whose wire ends on its pin track_segments\[10\]/SI at a tile edge
   ECO: unrouting net236, whose wire ends on its pin equalizer_segment\[5\]/SE at a tile edge
   ECO: unrouting net244, whose wire ends on its pin u_equalizer.g_tap_update\[4\].u_update.weight_init\[3\]/SE at a tile edge
   ECO: unrouting net308, whose wire ends on its pin u_rle.falls\[45\]/SE at a tile edge
   Route: 0 violations after the ECO

The tile size is the router's built-in first-pass setting, not a flow
setting. The retry in ``flow/route.mk`` stays for any other cause.

Runs
----

T4 was a copy of R6's build, continued from the clock tree at 26a829a
with ``make signoff THREADS=8``. T5 continued another copy at f74c41c, the
flow as released. Both builds were equal from the clock tree stage to the
views (every database, DEF, GDS and view). Sign-off of T4 failed only
``rebuilt``, since ``views/`` still held R6's views, and the two clock
slew rows of ``signoff/pending``, under which nothing failed any more.
Commit cca7584 took T5's views and pictures, emptied the pending list and
took ``runs/signoff.csv`` from ``signoff run --record`` on T5's build,
which ended ``SIGNOFF PASS makatite_mds: 29 passed``.

R9 and R10 were ``make signoff THREADS=8`` on two fresh clones of commit
cca7584, at paths of different length, each with an empty build folder
and an empty HOME, side by side on the 15-core machine. Both ran from
start to end without a stop, from 21:35 to 22:42 on 26 December 2026
(32 minutes to the detailed route, 15 in the routed repair, 4 to the views
and pictures, 16 of sign-off and the project's checks). Each routed repair
flagged the same four wires as T5 and routed at its first attempt:

.. code-block:: text

   ECO: extracted before repair, setup 48.7 ps, hold -1.0 ps, 0 slew and 0 capacitance misses
   ECO: repair round 3, setup 54.4 ps, hold 9.9 ps on the extraction read again
   ECO: repair added 91 cells, changed 180 nets and removed 0
   Route: 0 violations after the ECO
   ECO: extracted after repair, setup 51.4 ps, hold 8.8 ps, 0 slew and 0 capacitance misses

Both ended:

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  clocks       22 of 22 items passed, 599 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS makatite_mds: 30 passed; not applicable: frozen, antenna, levels, faults

and every project check passed (scan shift 16 of 16, reset 11 of 11,
SLVT 14.4%, grid share 28.9%, utilization 52.3%, ring feed points 140 of
140, M7 the highest GDS layer, views within 24.7 ps of flat timing).
``scripts/build_checksums.sh`` gave equal lists for R9, R10 and T5, 31 of
31 files. ``signoff run --record`` on R9's build wrote a
``runs/signoff.csv`` equal to the one that cca7584 took from T5. The worst paths are in ``paths-r9.txt``.

Figures
-------

Sign-off figures (setup and hold in ps, both modes where one figure is
given for hold, since the shift mode reads the same):

==============================  ==========  ==========  ==========  ==========
Figure                          R2 (1.0.1)  R4 (1.1)    R6          R9
==============================  ==========  ==========  ==========  ==========
Setup, func, SS                 +36.5       +35.1       +49.0       +51.3
Setup, func, TT                 +243.9      +242.0      +258.0      +264.1
Setup, func, FF                 +355.1      +354.8      +377.5      +387.4
Setup, shift, SS / TT / FF      +1,177.6 /  +1,177.6 /  +1,190.1 /  +1,189.6 /
                                +1,201.8 /  +1,201.8 /  +1,209.2 /  +1,208.9 /
                                +1,213.9    +1,213.9    +1,218.8    +1,218.7
Hold, SS                        +19.6       +19.6       +24.2       +23.1
Hold, TT                        +15.7       +15.7       +17.4       +16.5
Hold, FF                        +2.1        +2.1        +7.8        +8.8
Clock pin slew, TT              45.41       45.41       61.67       32.15
Clock skew                      125.7       125.7       116.6       118.8
Insertion delay                 395.4       395.4       395.5       395.4
Port register skew, worst       65.3        65.3        54.1        53.8
Placed cells                    49,098      49,098      48,742      48,833
Wire length (um)                333,443     334,603     333,311     333,222
Power (mW, TT, estimate)        62.08       62.08       61.99       61.99
==============================  ==========  ==========  ==========  ==========

The project's own checks on T4's database: scan shift 16 of 16, reset 11
of 11, SLVT 14.4%, grid share 28.9%, utilization 52.3%, ring feed points
140 of 140, M7 the highest GDS layer, views within 24.7 ps of flat timing.
On T5's database, ``scripts/bus_wire_report.tcl`` gave a far-end bus slew
of 154.0 ps worst and 83.9 ps median at SS, none over 256 ps, and
``scripts/clock_pin_report.tcl`` the pin transitions of the integration
notes.

Not checked
-----------

- The outlier rule and the tile-edge check were judged on this one design
  and on R6's databases. The tile size of seven gcells is the router's
  default and could change with the tool.
- The four nets that T5 unrouted include three that never stopped a route;
  whether each of them would have stopped it was not tried.
- Repeatability stays shown at 8 threads only.
