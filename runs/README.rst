Makatite-MDS runs
=================

One row for each flow run that decided something. The worst setup and hold
path of each mode and corner of a sign-off run is in ``paths-RUN.txt``,
written by ``scripts/worst_paths.py`` from the run's timing reports. Setup slack is at SS with
max RC, hold at FF with min RC, both in func mode with the project's SDC
and the flow's own parasitic estimate (placement or global route) unless
the row says sign-off. Cells count placed standard cells without fill and
tap cells.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS setup (ps)
     - TNS setup (ps)
     - Worst hold (ps)
     - Overflow
     - DRC
     - Cells / area
     - Record
   * - P1
     - before 64ae235's RTL was complete (netlist of 09:56)
     - detailed placement
     - +132.7 (core), +893.4 (ctrl), +668.7 (fmt), ideal clocks
     - 0
     - -7.2, ideal clocks, before the tree
     - 0 (trial global route)
     - not run
     - 44,768 incl. taps, 49.4% utilization
     - ``placement-p1.rst``
   * - P2
     - 6d1d46d (RTL of 302734c)
     - detailed placement
     - +217.8 (core), +899.0 (ctrl), +665.4 (fmt), ideal clocks
     - 0
     - -6.6, ideal clocks, before the tree
     - not run
     - not run
     - core 206.064 x 138.240 um, 49% utilization
     - ``placement-p2.rst``
   * - C1
     - b0f5594 flow with a first clock tree script
     - clock tree, hold repair stopped
     - met
     - 0
     - -128 at start, -12.7 when repair stopped (RSZ-0060)
     - not run
     - not run
     - +10,225 hold buffers
     - ``cts-c1-c2.rst``
   * - C2
     - as C1, SRAM clocks moved up the tree
     - clock tree
     - not judged
     -
     - not judged
     - not run
     - not run
     - SRAM clock arrival 700 ps
     - ``cts-c1-c2.rst``
   * - F1
     - flow before fc3964e, on the P1 placement
     - sign-off (SIGNOFF FAIL)
     - +48.0 (sign-off, SS)
     - 0
     - -4.4 (sign-off, FF, 2 endpoints)
     - 0
     - 0 router markers, 2 M4 spacing at sign-off
     - 52,157 cells at global route
     - ``routed-f1.rst``
   * - F2
     - 12d1ec7 with a testbench fix (RTL before 726e8ad)
     - sign-off, stopped by a machine stop before its report
     - not kept
     -
     - not kept
     - 0
     - 0 router violations
     - not kept
     - ``routed-f1.rst`` (picture ``routed.png``)
   * - G1
     - 707f4d2 (TAPS 9)
     - global route
     - +17.6 (core)
     - 0
     - +12.0
     - 0
     - not run
     - 47,657 cells, 53 slew misses on bus wires
     - ``groute-g1-g2.rst``
   * - G2
     - 707f4d2 with the write drivers in the channels
     - global route
     - +14.5 (core)
     - 0
     - +12.0
     - 0
     - not run
     - 47,572 cells, 13 slew misses on bus parity wires
     - ``groute-g1-g2.rst``
   * - F3
     - 6f0db9d, clean clone, ``make signoff``
     - sign-off (SIGNOFF FAIL, 24 passed)
     - +41.2 (sign-off, SS)
     - 0
     - -11.3 (sign-off, SS, 1 endpoint); -2.9 at FF (16)
     - 0
     - 0
     - 47,560 placed cells, 51.7% utilization, IR 2.30%
     - ``routed-f3.rst``, ``paths-f3.txt``
   * - F4
     - 8314824, clean clone, ``make signoff``
     - hold repair after the tree, stopped (RSZ-0060)
     - +55.3 (placement)
     - 0
     - -11.8 when repair stopped, 11,743 hold buffers
     - not run
     - not run
     - not reached
     - ``cts-f4.rst``
   * - E1
     - 4c80803's ECO stage on F3's routed database
     - routed ECO, two rounds
     - +42.7 (extracted, SS)
     - 0
     - +5.3 (extracted)
     - 0
     - 0
     - 14 slew misses on bus wires
     - ``eco-e1-f5.rst``
   * - F5
     - 4c80803, clean clone, ``make signoff``
     - routed ECO, second round stopped (RSZ-0074)
     - +49.7 (extracted, SS, after round 1)
     - 0
     - +3.9 (extracted, after round 1)
     - 0
     - 0
     - 47,991 cells at global route
     - ``eco-e1-f5.rst``
   * - F6
     - 7fd9622, clean clone, ``make signoff``
     - sign-off (SIGNOFF FAIL, 24 passed)
     - +25.2 (sign-off, SS)
     - 0
     - +6.1 (sign-off, FF)
     - 0
     - 0 router violations; 15,812 M2 min-area and 18,156 V1 enclosure at sign-off
     - 47,980 placed cells
     - ``routed-f6-f7.rst``, ``paths-f6.txt``
   * - F7
     - 89aa291, ``make signoff`` in F6's build
     - sign-off (SIGNOFF FAIL, 27 passed, electrical only)
     - +26.7 (sign-off, SS)
     - 0
     - +0.2 (sign-off, FF)
     - 0
     - 0
     - 47,961 placed cells, 52.0% utilization, IR 2.29%
     - ``routed-f6-f7.rst``, ``paths-f7.txt``
   * - F8
     - 949264f working tree, ``make signoff`` in a copy of F7's build
     - sign-off (SIGNOFF FAIL, 27 passed; hold at FF, stale pending row, views not rebuilt)
     - +10.7 (sign-off, SS)
     - 0
     - -2.6 (sign-off, FF), 12 endpoints
     - 0
     - 0
     - 52.2% utilization, IR 2.30%, bus slew 144.5 ps worst
     - ``routed-f8.rst``
   * - F9
     - ff4d277, ``make signoff`` in a copy of F8's build, ECO held back
     - sign-off (SIGNOFF FAIL, 26 passed; hold, stale pending row, views of another run)
     - +29.8 (sign-off, SS)
     - 0
     - -4.9 (sign-off, FF), 4 endpoints; -0.2 (SS), 8 endpoints
     - 0
     - 0
     - 52.2% utilization, IR 2.30%, clock slew 45.1 ps
     - ``routed-f9.rst``
   * - D1
     - routed ECO of 44a109b's working tree on F6's detailed route, ``THREADS=4``
     - routing, DRC and LVS checks of sign-off
     - +27.0 (sign-off, SS)
     - 0
     - +5.8 (sign-off, FF)
     - 0
     - 0 (F6's ECO: 15,812 M2 min-area, 18,156 V1 enclosure)
     - 330 nets rerouted
     - ``eco-d1.rst``
   * - D2
     - routed ECO of the same stage on F8's detailed route, ``THREADS=4``
     - routing, DRC and LVS checks of sign-off
     - +10.3 (sign-off, SS)
     - 0
     - +6.6 (sign-off, FF)
     - 0
     - 0
     - one DRT-1231 pin unrouted by hand
     - ``eco-d1.rst``
   * - F10
     - 1cf1299, ``make signoff`` in F9's build (routed ECO, finish, GDS, views, sign-off)
     - sign-off (28 passed; rebuilt failed on old views); then SIGNOFF PASS, 29 passed, on ``--record`` with the views released
     - +30.5 (sign-off, SS)
     - 0
     - +6.0 (sign-off, FF)
     - 0
     - 0
     - 151 hold cells added by the ECO, 52.3% utilization, IR 2.30%
     - ``routed-f10.rst``
   * - R1
     - 099cc75, clean clone, empty build, ``make signoff THREADS=8`` (release run, 61.6 min)
     - sign-off (29 passed; rebuilt failed on F10's views); SIGNOFF PASS, 29 passed, on ``--record`` with R1's views
     - +35.2 (sign-off, SS)
     - 0
     - +4.6 (sign-off, FF)
     - 0
     - 0
     - 48,598 placed cells, 52.3% utilization, IR 2.30%
     - ``release-r1.rst``, ``paths-r1.txt``
   * - P3
     - spare cells on 9a0064e, ``make place THREADS=4`` in the release build's folder
     - detailed placement, ``make check-placed``, ``make early``
     - +49.2 (core), +907.4 (ctrl), +723.1 (fmt), ideal clocks, as before the spares
     - 0
     - +14.0, ideal clocks, before the tree
     - not run
     - not run
     - 45,673 cells incl. taps (363 spare and tie), 49.4% utilization
     - ``placement-p3.rst``
   * - S1
     - 9a0064e, two checkouts at different paths, ``make views THREADS=8`` side by side, R1's netlist
     - views; products compared by checksum
     - +33.3 (ECO's own extraction, SS)
     - 0
     - +5.5 (ECO's own extraction, FF)
     - 0
     - 0
     - every product equal but the extraction rules' path in two databases and the SPEF dates
     - ``repeat-s1.rst``
   * - B1, B2
     - 41e7ab4, two clean clones side by side, ``make signoff THREADS=8`` (79 min each)
     - sign-off (29 passed; rebuilt failed on release 1.0's views); every project check passes
     - +36.5 (sign-off, SS)
     - 0
     - +2.1 (sign-off, FF)
     - 0
     - 0
     - 49,098 placed cells (363 spare and tie), 52.4% utilization; products equal but the SDC derate order
     - ``release-r2.rst``
   * - R2, R3
     - dfd4a1a, two clean clones side by side, ``make signoff THREADS=8`` (release runs of 1.0.1, 80 min each)
     - sign-off: SIGNOFF PASS, 30 passed, ``rebuilt`` passing; every project check passes; products equal
     - +36.5 (sign-off, SS)
     - 0
     - +2.1 (sign-off, FF)
     - 0
     - 0
     - 49,098 placed cells (363 spare and tie), 52.4% utilization, IR 2.30%
     - ``release-r2.rst``, ``paths-r2.txt``
   * - V1
     - 69490e7, fresh clone, ``make eco-function`` and ``make synth-netlist eco-synth``, ``THREADS=4`` (release 1.1)
     - function checks of sign-off on the patched RTL, and the saturation testbench
     - not run
     - not run
     - not run
     - not run
     - not run
     - 39,412 synthesized cells, +51 against 1.0.1
     - ``function-v1.rst``
   * - X1
     - fd7deb5 and earlier ECO scripts, on a copy of R2's build, ``make eco-layout THREADS=8`` (trial of the release 1.1 ECO)
     - 1.1 sign-off: SIGNOFF PASS, 30 passed, after four script changes; ``--record`` wrote the 1.1 rows
     - +35.1 (sign-off, SS)
     - 0
     - +2.1 (sign-off, FF)
     - 0
     - 0
     - 69 of 340 spares used, no cell added, moved or removed; 189 nets rerouted
     - ``eco-x1.rst``
   * - R4, R5
     - 2c5f68a, two clean clones side by side, ``make signoff THREADS=8`` (release runs of 1.1 on 1.0.1, 118 and 117 min)
     - sign-off of both releases: SIGNOFF PASS at ``makatite_mds`` (30 passed) and ``makatite_mds-1.1`` (31 passed), ``rebuilt`` passing in each; every project check passes; products equal, and R4's 1.0.1 products equal R2's
     - +36.5 (1.0.1), +35.1 (1.1) (sign-off, SS)
     - 0
     - +2.1 (both, sign-off, FF)
     - 0
     - 0
     - 1.1: 69 of 340 spares used, no cell added, moved or removed, 189 nets rerouted
     - ``release-r4.rst``, ``paths-r4.txt``
   * - T1
     - 1b904d5 (release 1.2 RTL; reset registers clocked with the gates, ``fmt_clk`` pin buffer, 30 ps setup target, new spare mixes), ``make signoff THREADS=8``
     - sign-off: FAIL on ``rebuilt`` alone (views of 1.0.1 committed); every project check passes
     - +52.4 (sign-off, SS)
     - 0
     - +6.2 (sign-off, FF)
     - 0
     - 0
     - 48,773
     - ``build-t1-t3.rst``
   * - Q1
     - the 1.1 ECO database of R4 against the 1.2 synthesis of T1 and the RTL of fe1238a
     - sign-off ``equiv`` and ``rtl``: both pass
     -
     -
     -
     -
     -
     -
     - ``equiv-q1.rst``
   * - T2
     - T1 with the synchronizer's first stage moved too, and the routed repair of 53ff1ad
     - sign-off: FAIL on ``clocks`` (port skew of the first stage, 73.8 ps against 62.5) and ``rebuilt``
     - +50.2 (sign-off, SS)
     - 0
     - +9.5 (sign-off, FF)
     - 0
     - 0
     - 48,797
     - ``build-t1-t3.rst``
   * - T3
     - cb93605, from T1's detailed route
     - sign-off: FAIL on ``rebuilt`` alone; with its views in place, ``--record`` gave SIGNOFF PASS; its pins had moved from 1.0.1's, so it was not released
     - +52.4 (sign-off, SS)
     - 0
     - +9.2 (sign-off, FF)
     - 0
     - 0
     - 48,814
     - ``build-t1-t3.rst``
   * - R6, R7
     - 894fbda, two clean clones side by side, ``make signoff THREADS=8``, continued at fe569e0 (routed repair at 60 ps) and signed off at f6217d2 (R6) and 092e460 (R7) (release runs of 1.2)
     - sign-off: every check passes but ``clocks`` (slew at TT 61.67 ps against 60, at two registers), which 092e460 lists as pending; goals met; products equal
     - +49.0 (sign-off, SS)
     - 0
     - +7.8 (sign-off, FF)
     - 0
     - 0
     - 48,742
     - ``release-r6.rst``, ``paths-r6.txt``
   * - R8
     - a copy of R6's build continued from the detailed route at a trial commit (not kept) whose routed repair buffers registers far from their leaf clock buffer
     - routed repair: the two classifier registers buffered; after the reroute hold -7.3 ps at ``u_classifier.pair_hit``, so the run was stopped and the change dropped
     - +66.5 (routed repair's extraction, SS)
     - 0
     - -7.3 (routed repair's extraction, FF)
     - 0
     - 0
     -
     - ``release-r6.rst``
   * - E2
     - a copy of R6's build, the routed repair alone at bef9e7f (tile-edge unrouting, constraints read after the extraction, 50 ps setup target), 4 threads
     - routed repair: the check flagged the two nets that had stopped R6 (``u_rle.cylinder[5]/SE``, ``u_merge.gen_stage_slot[0].slot_data[33]/SE``), and the first attempt routed with 0 violations
     - +71.3 (routed repair's extraction, SS)
     - 0
     - +7.8 (routed repair's extraction, FF)
     - 0
     - 0
     - 48 cells added, 99 nets changed
     - ``release-r9.rst``
   * - T4
     - a copy of R6's build continued from the clock tree at 26a829a (outlier clock buffers, constraints read after the parasitics), ``make signoff THREADS=8``; its routed repair's second attempt ran with f74c41c's tile-edge check
     - sign-off: FAIL on ``rebuilt`` (views of R6) and on the two clock slew rows left in ``signoff/pending``, which nothing failed under; every other check passed; routed repair stopped on ``u_rle.falls[45]/SE`` at its first attempt
     - +51.3 (sign-off, SS)
     - 0
     - +8.8 (sign-off, FF)
     - 0
     - 0
     - 48,833
     - ``release-r9.rst``
   * - T5
     - a copy of R6's build continued from the clock tree at f74c41c, ``make signoff THREADS=8``; ``signoff run --record`` at cca7584's views and pending list
     - sign-off with the views of T5 and an empty pending list: SIGNOFF PASS, 29 passed; products equal T4's from the clock tree stage on
     - +51.3 (sign-off, SS)
     - 0
     - +8.8 (sign-off, FF)
     - 0
     - 0
     - 48,833
     - ``release-r9.rst``
   * - R9, R10
     - cca7584, two clean clones side by side, ``make signoff THREADS=8``, each from start to end without a stop (67 min) (release runs of 1.2)
     - sign-off: SIGNOFF PASS, 30 passed, ``rebuilt`` 7 of 7; every project check passes; routed repair routed at its first attempt; products equal to each other and to T5's, 31 of 31
     - +51.3 (sign-off, SS)
     - 0
     - +8.8 (sign-off, FF)
     - 0
     - 0
     - 48,833
     - ``release-r9.rst``, ``paths-r9.txt``
   * - M1
     - R9's routed database (cca7584) with the SDC of 0460a19
     - timing at 900 MHz, SS, sign-off's extraction
     - -87.7 (core, 900 MHz), 70 failing endpoints; +51.3 at 800 MHz
     - -4,159
     - not timed
     - as R9
     - as R9
     - as R9
     - ``grade-m1.rst``
   * - U0
     - 0460a19's flow with the reset copy on the equalizer's gates alone
     - clock tree, stopped
     - -319.0 (core, 900 MHz), 196 failing endpoints, ideal clocks at detailed placement
     - -13,255
     - +14.0, ideal clocks
     - not run
     - not run
     - not counted
     - ``grade-u1.rst``
   * - U1
     - 0460a19
     - sign-off
     - +82.1 at 900 MHz, +221.1 at 800 MHz (sign-off's extraction)
     - 0
     - +9.0 (FF)
     - 0
     - 0
     - 48,774
     - ``grade-u1.rst`` (views 25.7 ps off flat timing; 900 MHz power run at 1.25 ns)
   * - U2
     - ba516e7 (U1 rebuilt from the routed repair)
     - sign-off of the 800 MHz grade
     - +219.9 at 800 MHz
     - 0
     - +9.0 (FF)
     - 0
     - 0
     - not counted
     - ``grade-u1.rst`` (equiv, rtl and structure failed on the moved output ports)
   * - U3
     - 24ab89a (U1 rebuilt from the routed repair)
     - sign-off, both grades
     - +219.9 at 800 MHz, +80.9 at 900 MHz (sign-off)
     - 0
     - +9.0 (FF, sign-off)
     - 0
     - 0
     - 48,844
     - ``grade-u1.rst``; views of 9603271
   * - R11, R12
     - 9603271, two clean clones side by side, ``make signoff THREADS=8``, each from start to end without a stop (92 min) (release runs of 1.3)
     - sign-off of both grades: SIGNOFF PASS, 30 passed each, ``rebuilt`` 9 of 9; every project check passes; routed repair routed at its second attempt (DRT-1231 on ``core_reset_extended/SE``); products equal to each other and to U3's, 33 of 33
     - +219.9 at 800 MHz, +80.9 at 900 MHz (sign-off, SS)
     - 0
     - +9.0 (sign-off, FF)
     - 0
     - 0
     - 48,844
     - ``release-r11.rst``, ``paths-r11.txt``, ``paths-r11-900.txt``
   * - P1 (power)
     - R11's build (9603271), read by ``scripts/power_breakdown.py``
     - power breakdown of sign-off's workload power, both grades
     - as R11
     -
     - as R11
     - as R11
     - as R11
     - 61.92 mW (800 MHz), 65.04 mW (900 MHz) at TT; SRAM clock pins 15.06 and 16.93 mW
     - ``power-p1.rst``
   * - K1 to K4
     - 38e7030, ``make gate-mutants THREADS=3`` (K1, 67 s), the same with one build for each mutant (K2, K4) and on the bad input (K3)
     - SRAM clock gate mutants against the testbench: 17 closing killed, 9 opening survivors; the bitmap's upper-half mutant missed (K4); K3 failed as it must
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``gate-mutants.rst``
   * - K5 to K9
     - parent aafeb16, ``make gate-mutants THREADS=3`` with the full-length bitmap testbench (K5, 114 s and 152 s), ``make bitmap-reach`` on ``rtl/`` (K6) and on the bitmap's upper-half mutant (K7), the bad input (K8), one build for each of the seven new bitmap mutants (K9)
     - SRAM clock gate mutants against both testbenches: 24 closing killed, 9 opening survivors; the bitmap's upper-half mutant of K4 is killed; K7 and K8 failed as they must
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``gate-mutants.rst``
   * - W1 to W5
     - RTL of 7c30ba8, ``make sram-scramble THREADS=3`` (W1, 43 s), the same on the two bad inputs with the scramble models (W2, W4) and with the kit's models (W3, W5)
     - testbench with SRAM models that spoil read data after its cycle, 12 tests at 1.25 and 1.111 ns, random and ``'x`` words: W1 48 of 48 pass; W2 10 and W4 2 of 48 pass, as they must; W3 and W5 24 of 24 pass
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``sram-scramble.rst``
   * - E3
     - a167112, the routed repair alone on a copy of R11's detailed route, 6 threads
     - routed repair: first attempt routed with 0 violations, where R11 stopped on ``core_reset_extended/SE`` with 8 threads; the check flagged no net
     - +81.5 (routed repair's extraction, SS, 900 MHz)
     - 0
     - +9.0 (routed repair's extraction, FF)
     - 0
     - 0
     - 101 cells added, 201 nets changed
     - ``eco-e3.rst``
   * - E4
     - bf8d175 (every gcell line a tile edge), as E3
     - routed repair: the check flagged 38 nets, ``net356`` among them; first attempt routed with 0 violations; database equal to E3's byte for byte
     - +81.5 (routed repair's extraction, SS, 900 MHz)
     - 0
     - +9.0 (routed repair's extraction, FF)
     - 0
     - 0
     - 101 cells added, 201 nets changed
     - ``eco-e3.rst``
   * - E5, E7
     - a167112, as E3 with 5 threads (E5) and 4 threads (E7)
     - routed repair: first attempt stopped in the third pass with DRT-1231 on ``core_reset_extended/SE``, as R11's did
     - not reached
     -
     - not reached
     - 0
     - stopped
     - 101 cells added, 201 nets changed
     - ``eco-e3.rst``
   * - E6
     - bf8d175, as E5 (5 threads)
     - routed repair: the check flagged 38 nets, ``net356`` among them; first attempt routed with 0 violations; database equal to E4's byte for byte
     - +81.5 (routed repair's extraction, SS, 900 MHz)
     - 0
     - +9.0 (routed repair's extraction, FF)
     - 0
     - 0
     - 101 cells added, 201 nets changed
     - ``eco-e3.rst``
   * - V1
     - 7c30ba8's ``flow/vt_swap.tcl`` on R11's routed database
     - SLVT to LVT swap alone, 900 MHz constraints, the stage's own timing
     - +85.7 before, +83.6 after (routed repair's extraction, SS)
     - 0
     - not timed
     - 0
     - not run
     - 7,121 of 7,261 SLVT cells swapped
     - ``power-b1-b3.rst``
   * - B1
     - 7c30ba8 (SRAM clock gates, 38e7030's RTL)
     - detailed routing, stopped; tree and repair read
     - -203.3 at placement (ideal clocks), +44.2 after the tree's repair
     - 0
     - +12.0 after the tree's repair
     - not run
     - not run
     - bitmap gates 20 to 30 um from their clock pins
     - ``power-b1-b3.rst``
   * - C1
     - B1's placement, gates clustered like registers (not kept)
     - clock tree synthesis
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - register tree chain 9 cells against 10; 27 gated branches over 30 ps late against 9
     - ``power-b1-b3.rst``
   * - B2
     - 47007ea with the routed repair of 112db48
     - sign-off of both grades: SIGNOFF FAIL on ``clocks`` (``u_core_reset.stage2_n`` at a chain end, 75.8 ps from the mean), ``rebuilt`` and ``record``; power 47.07 and 48.36 mW
     - +200.0 at 800 MHz, +61.0 at 900 MHz (sign-off, SS)
     - 0
     - +8.2 (sign-off, FF)
     - 0
     - 0
     - 49,278
     - ``power-b1-b3.rst``
   * - B3
     - 060c3ab
     - sign-off of both grades: SIGNOFF PASS, 29 passed each, after ``make release-views`` and ``--record``; every project check passes; routed repair routed at its first attempt
     - +196.0 at 800 MHz, +57.0 at 900 MHz (sign-off, SS)
     - 0
     - +8.7 (sign-off, FF)
     - 0
     - 0
     - 49,393; power 47.07 mW at 800 MHz and 48.36 mW at 900 MHz
     - ``power-b1-b3.rst``
   * - R13, R14
     - 43900e4, two clean clones side by side, ``make signoff THREADS=8``, each from start to end without a stop (89 min) (release runs of 1.4)
     - sign-off of both grades: SIGNOFF PASS, 30 passed each, ``rebuilt`` 9 of 9, power goals met (47.07 and 48.36 mW); every project check passes; routed repair routed at its first attempt; products equal to each other and to B3's, 33 of 33
     - +196.0 at 800 MHz, +57.0 at 900 MHz (sign-off, SS)
     - 0
     - +8.7 (sign-off, FF)
     - 0
     - 0
     - 49,393
     - ``release-r13.rst``, ``paths-r13.txt``, ``paths-r13-900.txt``
   * - A1
     - testbench of bc5eaa0 on the RTL of 3b2b279 (release 1.4), ``make axi-busy AXI_BUSY_RTL=build/checks/cases/rtl-1.4/rtl`` (30 s)
     - directed AXI withdrawal and BACKEND_BUSY testbench: ``FAIL axi_busy 9 of 10 cases failed``, cases A to E and all 32 runs of F1 to F3, as it must; only the control case passes
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``axi-busy.rst``
   * - A2
     - bc5eaa0 (RTL of 2504a9a), ``make axi-busy`` (30 s)
     - directed AXI withdrawal and BACKEND_BUSY testbench: ``PASS axi_busy 10/10 cases, 652 checks``; also with seeds 2, 3, 7 and 11
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``axi-busy.rst``
   * - A3, A4
     - testbench of bc5eaa0 on ten copies of its RTL, each with one term taken out of BACKEND_BUSY (A3, 5 min), and on a copy whose merge starts no stream (A4)
     - A3: six copies fail; the four that pass change STATUS at no ``ctrl_clk`` edge; A4 ends on the record wait with ``FAIL axi_busy 0 of 47 checks failed before a hang``
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``axi-busy.rst``
   * - N1
     - b0e80a3 (main's RTL at 4a59461, last changed in 2504a9a), ``make edges`` (21 s)
     - directed edge testbench: FAIL, 1 of 88 checks; every stated edge holds except the bitmap clearing after a core reset, which drops a track closed at edge 247 and stores it from 248 (stated 246 and 247)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``edges.rst``
   * - N2
     - b0e80a3, ``make edges EDGES_RTL=`` a copy of ``rtl/`` with ``edges_command_late.patch`` (21 s)
     - directed edge testbench: FAIL, 6 of 88 checks, as it must; the command order, stop count, stream end and held flush edges one edge late
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``edges.rst``
   * - N3
     - N1's testbench with the clearing edges of the corrected specification (247 dropped, 248 stored), ``make edges`` (21 s)
     - directed edge testbench: ``PASS edges 87 checks, six statements``; in ``make ci`` from here on
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``edges.rst``
   * - B4
     - 4039d15 (RTL of release 1.5), clean clone, ``make signoff THREADS=8`` (79 min); views made again at ad2b70b and ``--record`` in each grade
     - sign-off of both grades: FAIL on ``rebuilt`` alone against release 1.4's views; with its views released, SIGNOFF PASS, 29 passed each; every project check passes; routed repair at its first attempt
     - +193.4 at 800 MHz, +54.4 at 900 MHz (sign-off, SS); flow at 900 MHz: -82.3 placed, +40.6 after the tree, +36.6 global route, +53.9 routed repair
     - 0
     - +10.1 (sign-off, FF)
     - 0
     - 0
     - 49,016; power 47.00 mW at 800 MHz and 48.28 mW at 900 MHz
     - ``release-r15.rst``
   * - R15
     - feed845, clean clone, ``make signoff THREADS=8``, from start to end without a stop (71 min) (release run of 1.5)
     - sign-off of both grades: SIGNOFF PASS, 30 passed each, ``rebuilt`` 9 of 9, goals met; every project check passes; routed repair at its first attempt; products equal to B4's, 33 of 33
     - +193.4 at 800 MHz, +54.4 at 900 MHz (sign-off, SS)
     - 0
     - +10.1 (sign-off, FF)
     - 0
     - 0
     - 49,016
     - ``release-r15.rst``, ``paths-r15.txt``, ``paths-r15-900.txt``
   * - N4
     - bdd26f9 (RTL of release 1.5), a copy of ``tb/mds_edges_tb.sv`` with four reading loops in place of its checks, not kept (11 s)
     - directed reads, no verdict: TRACK_COUNT and TRACK_DROPS include a track from the 11th edge after the pair that closes its first segment, and between edges 12 and 14 after a STOP write; LIST_LENGTH reads 0 from the 2nd edge after a list's last record
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``edges.rst``
   * - N5
     - 5b24bfd (RTL of release 1.5), ``make edges`` with the stop with a closing pair check (29 s)
     - directed edge testbench: ``PASS edges 93 checks, 8 statements``; a stop taken with the first pair of a new segment at edges 0, 1 and 2 lists both runs; in ``make ci`` from here on
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``edges.rst``
   * - N6
     - 5b24bfd, ``make edges EDGES_RTL=`` a copy of ``rtl/`` with ``edges_stop_spare_stale.patch`` (28 s)
     - directed edge testbench: FAIL, 1 of 93 checks, as it must; with the pair at edge 2 the list lacks the run of segment 5
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``edges.rst``
   * - N7
     - 5b24bfd, ``make edges EDGES_RTL=`` a copy of ``rtl/`` with ``edges_command_late.patch`` (28 s)
     - directed edge testbench: FAIL, 5 of 93 checks, as it must; the command order, stop count, stream end and held flush edges one edge late
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``edges.rst``
