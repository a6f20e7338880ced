Runs F6 and F7
==============

F6 is ``make signoff THREADS=8`` on a clean clone of 7fd9622, with the routed
ECO stage in one round. F7 is ``make signoff`` on 89aa291, which takes the
ECO out of the chain, run in F6's build folder: every stage up to the
detailed route has the same inputs in both commits, so make reused them and
rebuilt the finish stage, the GDS, the views and the sign-off. F6 took 62
minutes, F7 10.

Run F6
------

The flow's own figures looked clean. At global route 47,968 cells, setup
+23.0 ps and hold +12.0 ps on the estimate; the ECO's extraction of the
detailed route read setup +53.2 ps, hold +0.2 ps and 2 slew misses, and
after its round (19 cells added, every net routed again, 0 router
violations) setup +52.3 ps and hold +6.1 ps. Sign-off passed slack, clocks
and rtl for the first time, but:

.. code-block:: text

   SIGNOFF FAIL makatite_mds (not signed off): 24 passed; failed: routing,
   drc, lvs, electrical; open: record
   fail rules/Min_Area/M2: 15812 in .../routing/violations.txt
   fail rule/V1.M2.EN.2: 18156 of 'enclosure of V1 by M2 on one side : 5nm'
   fail gds/wires: 5 wires, vias or pins of the database are missing from the GDS

The router reported 0 violations, so the ECO's reroute in the same session
as repair and extraction leaves something out that a detailed route from a
fresh session does; the cause was not found. The extraction before the
ECO already met hold, so the stage was taken out of the chain and kept as
``make eco`` for study.

Run F7
------

.. code-block:: text

   SIGNOFF FAIL makatite_mds (not signed off): 27 passed; failed: electrical;
   open: record; not applicable: frozen, antenna, rebuilt, levels, faults
   fail slew/func/SS: 2 pins over; worst fmt_out_data_reg[225]/D 0.3995 ns
        (at most 0.32), fmt_out_data_reg[161]/D 0.3211 ns (at most 0.32)

==========================  =============================  =============================
Figure                      F3                             F7
==========================  =============================  =============================
checks passed               24 of 29                       27 of 29 (record open)
placed cells                47,560                         47,961
setup slack (SS)            +41.2 ps                       +26.7 ps
hold slack                  -11.3 ps (SS), 17 endpoints    +0.2 ps (FF), +16.6 ps (SS)
slew misses (SS)            95, worst 0.433 ns             2, worst 0.400 ns
clock slew (TT)             101.2 ps, 18 pins over 60      40.5 ps
static IR drop              2.30% VDD, 1.88% VSS           2.29% VDD, 1.98% VSS
power (workload, TT)        62.0 mW                        61.9 mW
wire length                 334,243 um                     330,758 um
rtl comparison              1,177 registers differ         6 of 6 items pass
==========================  =============================  =============================

The two slew misses are sector-bus wires, held and unrepeated from the
INVx13 at the west edge to the second-stage register at the east edge. The
other 286 bus wires pass. They stay open in ``signoff/pending``; the next
attempt is a repeater in the channels or a wider routing rule for these
wires. Hold at FF has 0.2 ps left, on the u_regs snapshot paths into
``s_axi_rdata``, which carry the 30 ps core-to-control pin-skew allowance.
The worst paths of each mode and corner are in ``paths-f7.txt``; the routed
picture ``routed.png`` is F7's.

A further ``signoff run --record`` on F7's build, with the two slew misses
in ``signoff/pending``, wrote ``runs/signoff.csv`` and ended ``SIGNOFF OPEN
makatite_mds (not signed off): 27 passed; open: electrical``.
