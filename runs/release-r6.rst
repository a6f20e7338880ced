Release 1.2: runs R6 and R7
===========================

Release 1.2 is a base release built from the RTL. Its proof is a clean
build of the release sources that passes sign-off with its goals, and a
second clean build that gives the same products. R6 and R7 met the goals
and gave equal products, but sign-off's ``clocks`` check failed on clock
slew at TT, so release 1.2 is not signed off.

Runs
----

R6 and R7 were ``make signoff THREADS=8`` on two fresh clones of commit
894fbda, at paths of different length (12 and 20 characters), each with an
empty build folder and an empty HOME, side by side on the 15-core machine.
They built equal products up to the detailed route. In the routed repair,
the stage read the ``rec_ready`` input paths at +48.8 ps of setup:

.. code-block:: text

   ECO: extracted before repair, setup 48.8 ps, hold -5.7 ps, 0 slew and 0 capacitance misses

Sign-off had read those paths 19 ps worse than the stage in build T3, so
+48.8 ps would have left it near +30 ps, below the +36.5 ps goal. Both runs
were stopped in the stage's third route attempt, and commit fe569e0 made
the stage aim at 60 ps of setup and allowed it six route attempts
(``flow/eco.tcl`` and ``flow/route.mk`` only, neither read before the
stage). make in each clone, checked out at fe569e0, found every stage up to
the detailed route current and ran the routed repair and all that follows:

.. code-block:: text

   ECO: repair round 1, setup 66.6 ps, hold 9.8 ps on the extraction read again
   ECO: repair added 51 cells, changed 101 nets and removed 0
   ECO: unrouting net270 for its pin u_rle.cylinder\[5\]/SE
   ECO: unrouting net315 for its pin u_merge.gen_stage_slot\[0\].slot_data\[33\]/SE
   Route: 0 violations after the ECO
   ECO: extracted after repair, setup 66.1 ps, hold 7.8 ps, 0 slew and 0 capacitance misses

Both were stopped again as their sign-off began, because ``views/`` still
held the views of build T3. Commit f6217d2 took R6's views, and ``make
signoff`` at f6217d2 then ran only the sign-off command and the project's
checks in each clone. R6 ended:

.. code-block:: text

   FAIL  clocks       20 of 22 items passed, 961 s
           fail slew/func/TT: 61.67 ps (at most 60), u_classifier.pair_low/CLK; 2 of 6833 pins over
           fail slew/shift/TT: 61.67 ps (at most 60), u_classifier.pair_low/CLK; 2 of 6833 pins over
   SIGNOFF FAIL makatite_mds (not signed off): 29 passed; failed: clocks; not applicable: frozen, antenna, levels, faults

with ``rebuilt`` 7 of 7, ``goals`` and ``record`` among the passed checks.
R7's sign-off at f6217d2 was killed by the machine when three sign-off
runs shared its memory. Commit 092e460 then listed the two clock slew items
in ``signoff/pending`` and took ``runs/signoff.csv`` from ``signoff run
--record`` on R6's build, and R7 ran ``make signoff`` again at 092e460:

.. code-block:: text

   SIGNOFF OPEN makatite_mds (not signed off): 29 passed; open: clocks; not applicable: frozen, antenna, levels, faults

The project's checks passed on both builds: scan shift 16/16, reset 11/11,
SLVT 14.4%, grid share 28.9%, utilization 52.3%, ring feed points
140/140, M7 the highest GDS layer, and the views within 25.4 ps of flat
timing (``s_axi_wready`` clock-to-output at SS).

Products
--------

R6 and R7 gave the same bytes in all 31 products that
``scripts/build_checksums.sh`` lists: every stage database, the final DEF
and GDS, the pictures, the netlist and the views with their SPEF files.

Goals and figures
-----------------

=============================  ===========  ===============  =============  =============
Figure                         Goal         R6               R4 (1.1)       R2 (1.0.1)
=============================  ===========  ===============  =============  =============
hold, FF, func and shift       >= +6 ps     +7.8 ps          +2.1 ps        +2.1 ps
hold, TT                                    +17.4 ps         +15.7 ps       +15.7 ps
hold, SS                                    +24.2 ps         +19.6 ps       +19.6 ps
setup, SS, func                >= +36.5 ps  +49.0 ps         +35.1 ps       +36.5 ps
setup, SS, shift                            +1,190.1 ps                     +1,177.6 ps
worst setup path, SS                        rec_ready input  reset to gate  reset to gate
reset register to gate enable               +85.8 ps         +35.1 ps       +36.5 ps
clock slew at registers, TT    <= 60 ps     61.67 ps                        45.4 ps
fmt_clk pin transition, SS                  26.8 ps          177.4 ps       177.4 ps
placed cells                                48,742           49,098         49,098
wire length                                 333,311 um       334,603 um     333,443 um
power                                       62.0 mW          62.1 mW        62.1 mW
routed repair attempts                      2                2              2
=============================  ===========  ===============  =============  =============

The reset-to-gate figure of R6 is OpenSTA with the project's SDC on R6's
SS SPEF (+156.0 ps from the second synchronizer stage, +85.8 ps from the
extension register). The ``fmt_clk`` transition is from
``scripts/clock_pin_report.tcl`` on the same SPEF. The worst paths of each
mode and corner are in ``paths-r6.txt`` (``scripts/worst_paths.py``).

Clock slew
----------

The leaf net ``clknet_2_3_0_u_classifier.stage1_clk`` drives 15 registers
behind the classifier's first clock gate. Thirteen stand within about 25 um of
its BUFx12f at (44, 68) um, while ``u_classifier.pair_hit`` and
``u_classifier.pair_low`` stand at (83, 34) and (87, 31) um, so their pins
see the far end of an 80 um wire. Builds T1 to T3, whose pin placer put
the pins beside their cells, read 55.8 ps at the same pin. A buffer beside
the two far registers would end the wire there.

Run R8 tried it in the routed repair: a trial commit, not kept on main,
gave every register more than 60 um from its leaf buffer a BUFx4 at their
centroid, and make continued a copy of R6's build from the detailed route.
It found only this net:

.. code-block:: text

   ECO: 2 registers of clknet_2_3_0_u_classifier.stage1_clk buffered at (85.1, 32.4) um
   ECO: repair round 1, setup 66.6 ps, hold 10.2 ps on the extraction read again
   ECO: extracted after repair, setup 66.5 ps, hold -7.3 ps, 0 slew and 0 capacitance misses

The repair had timed the new clock wires by estimate, and after the
reroute the later clock left ``u_classifier.pair_hit`` 7.3 ps short of
hold from ``asperity_level[10]`` at FF. R8 was stopped there. The buffer
belongs in the clock tree stage, ahead of the repairs that see its delay,
which takes a build from the tree onwards.

What failed or went unchecked
-----------------------------

- Clock slew at TT, 61.67 ps against 60 ps, is open and listed in
  ``signoff/pending``. One fix was tried (R8) and failed hold.
- The runs were stopped twice and continued in their clones, so neither
  is one uninterrupted ``make signoff`` of one commit. Every stage that
  ran before a stop had inputs equal in content to those of the later
  commits, which the content stamps confirm.
- The routed repair's route still stops on DRT-1231 at its first attempt.
- No gate-level simulation with delays was run.
