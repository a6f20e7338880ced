Routed ECO: runs D1 and D2
==========================

In run F6 the routed ECO stage (``flow/eco.tcl``) met timing on its own
extraction and its router reported 0 violations, yet sign-off found 15,812
M2 minimum-area markers, 18,156 V1 enclosure markers and five M2 shapes of
the database missing from the GDS. Run D1 is the fixed stage on F6's
detailed route (``5_2_detail_route.odb``, unchanged in F7), followed by
the finish stage, the GDS stream and sign-off's routing, drc, lvs, slack
and electrical checks, in a build of its own with ``THREADS=4``. Run D2 is
the same on F8's detailed route, where an earlier state of the fix had
stopped in the router.

What was read
-------------

F6's ECO log and database were compared with the detailed route that the
stage started from, each written out as DEF, and the technology of each
database was listed layer by layer. The ECO session and the detailed-route
stage read the same technology. Layer widths, minimum areas, vias and cut
resistances (17.2 ohm on V1 to V3) are equal in both databases, both
routers list the same default vias and generate the same 13,844 access
points, and the stage's own loop over the cut resistances only wrote the
values that ``set_layer_rc`` had already put in the database. Routing
layers, guides and the iteration limit were the same as well. The ECO
databases of F6 and D1 both carry 16,379 access points against the
detailed route's 14,610, but both ECO logs show the router's full
pin-access analysis, so the points left from the first route do not steer
it.

The markers do not follow the ECO's changes. Only 446 of the 15,812 M2
minimum-area markers lie within 2 um of one of the 185 cells that the ECO
added (19) or moved (166). They follow the router's patches. The DEF of
the detailed route has 68,639 patch rectangles on its nets and that of
F6's ECO database none, and 15,397 of the 17,743 minimum-area markers on M2
to M6 and 16,095 of the 18,156 V1 enclosure markers lie where the detailed
route has a patch. At the first V1 enclosure marker, on net ``_21040_`` at
(66.033, 17.163) um, the detailed route has the patch and the ECO database
bare via pads:

.. code-block:: text

   5_2_detail_route.odb   NEW M2 ( 66033 17163 ) RECT ( 0 -9 23 9 )
   5_3_eco.odb (F6)       ( * 17235 ) VIA23 ( 66033 * ) VIA23 ( * 17163 ) VIA23 VIA12

Cause
-----

The stage extracted the routing once more after its reroute, to report the
result, and wrote the database after that extraction.
``extract_parasitics`` rewrites every wire that it reads into ordered paths
and drops the patch rectangles. Read and extracted in a session of its
own, the detailed route lost all 68,639 of them, and its DEF shrank from
50 to 26 MB. Sign-off's routing check had said so in F6:

.. code-block:: text

   fail rules/Min_Area/M2: 15812 in .../routing/violations.txt
   note: no wire has a patch: extract_parasitics drops them, so write the
   database and the DEF before it

The five wires missing from the GDS are 3 nm M2 stubs with a zero
extension, on nets ``net1599``, ``_03742_``, ``_06057_``, ``_06117_`` and
``_08488_``. The router wrote each at the start of a path,
``M2 ( 80937 12537 0 ) ( 80940 * )``, and the extraction turned it round
onto the end of a path, ``VIA23 ( 80940 * ) ( 80937 * 0 )``. Sign-off found
the database's stub centred at 80.934 um, while klayout's DEF reader joins
the stub into its path and ends the path at 80.937 um, so the GDS lacks a
piece of M2 that the database holds.

The first extraction, ahead of the repair, rewrites the old wires in the
same way. Trial E1 routed the changed nets beside such wires and started
at 1.3 million violations, which may have the same cause. That was not
tested.

Fix
---

``flow/eco.tcl`` now makes one pass. Before the first extraction it keeps
a copy of every routed wire, as a wire of the block attached to no net,
and the pins of every net (instance, pin, master, location and
orientation). It then extracts, reports, repairs slew, setup and hold, and
legalizes as before. Every net whose pins are unchanged gets its kept wire
back, every other net is left unrouted, and ``detailed_route`` routes them
beside the kept wires. The database is written before the extraction
that reports the result. When the repair changes no net, the detailed route is
copied to ``5_3_eco.odb`` unchanged and nothing is rerouted. The finish
stage reads ``5_3_eco.odb``, and its stamp hashes the ECO's, so ``make
signoff`` runs the ECO again. The loop that set the cut resistances is
gone.

Read, extracted and given its kept wires back, the detailed route writes
a DEF whose nets section is identical byte for byte to the original's.

On F8's detailed route the stage stopped in the router:

.. code-block:: text

   ECO: repair added 47 cells, changed 409 nets and removed 0
   [ERROR DRT-1231] Pin u_classifier.pair_cylinder\[16\]/SE does not have access point

That register, its row neighbours and its five nets were untouched by the
repair, and every one of its nets had kept its wire. Dropping the
database's access points before the route gave the same error at the same
pin. A second ``detailed_route`` in the same session, with the pin's net
``net224`` unrouted, did not read the database again and ended with 239
violations (spacing and shorts against the rails). The ECO rule in
``flow/route.mk`` therefore runs the stage again when the router stops
with DRT-1231, three times at most, and passes the pins named so far in
``ECO_UNROUTE_PINS``. The stage unroutes their nets with the changed ones.

Run D1
------

.. code-block:: text

   ECO: kept 48673 routed wires
   ECO: extracted before repair, setup 53.2 ps, hold 0.2 ps, 2 slew and 0 capacitance misses
   [INFO RSZ-0032] Inserted 19 hold buffers.
   ECO: repair added 19 cells, changed 330 nets and removed 0
   [INFO DRT-0199]   Number of violations = 714.
   [INFO DRT-0199]   Number of violations = 0.
   Route: 0 violations after the ECO
   ECO: extracted after repair, setup 53.6 ps, hold 5.8 ps, 2 slew and 0 capacitance misses

   PASS  lvs          7 of 7 items passed, 80 s
   PASS  routing      7 of 7 items passed, 176 s
   PASS  drc          3 of 3 items passed, 243 s
   OPEN  electrical   7 of 13 items passed, 75 s
   PASS  slack        36 of 36 items passed, 75 s
   figures: period_ns=1.25 setup_slack_ns=0.027014 hold_slack_ns=0.005763

Of the 48,703 nets in D1's ECO database, 47,889 are routed exactly as in
the detailed route. The other 814 are the 330 changed nets (19 of them new)
and 484 that the router moved while it cleared the violations around them.
The database has 68,642 patch rectangles.

=====================================  ============================  ============================
Figure                                 F6                            D1
=====================================  ============================  ============================
nets routed again                      all 48,684                    330 changed
router violations, first pass          14,732                        714
router violations, last pass           0                             0
detailed route (elapsed)               15.6 min at 8 threads         12.5 min at 4 threads
ECO stage (elapsed)                    18.9 min at 8 threads         18.6 min at 4 threads
patch rectangles in the database       0                             68,642
sign-off routing markers               17,845                        0
M2 minimum-area markers                15,812                        0
V1.M2.EN.2 (drc)                       18,156                        0
other drc rules beyond a stock block   M2.S.6 12, M3.S.6 16,         none
                                       V1.S.3 3
wires missing from the GDS             5                             0
setup (ECO's extraction, SS)           +52.3 ps                      +53.6 ps
hold (ECO's extraction, FF)            +6.1 ps                       +5.8 ps
slew misses (ECO's extraction, SS)     2                             2
setup (sign-off, SS)                   +25.2 ps                      +27.0 ps
hold (sign-off, FF)                    +6.1 ps                       +5.8 ps
=====================================  ============================  ============================

Sign-off's slack check passed 36 of 36 items on D1, and its electrical
check failed only on the two unrepeated sector-bus wires of F6's
floorplan (0.399 ns at SS against 0.32), which F8's repeaters removed. Run F7, which has no ECO, had hold at FF of
+0.2 ps.

Run D2
------

D2 is the stage on F8's detailed route with
``ECO_UNROUTE_PINS='u_classifier.pair_cylinder\[16\]/SE'``, as the ECO rule
sets it after the first attempt.

.. code-block:: text

   ECO: extracted before repair, setup 30.1 ps, hold -7.4 ps, 0 slew and 0 capacitance misses
   [INFO RSZ-0032] Inserted 47 hold buffers.
   ECO: repair added 47 cells, changed 409 nets and removed 0
   ECO: unrouting net224 for its pin u_classifier.pair_cylinder\[16\]/SE
   [INFO DRT-0199]   Number of violations = 901.
   [INFO DRT-0199]   Number of violations = 0.
   Route: 0 violations after the ECO
   ECO: extracted after repair, setup 25.4 ps, hold 6.6 ps, 0 slew and 0 capacitance misses

Sign-off's checks on D2's GDS and database:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 76 s
   PASS  routing      7 of 7 items passed, 174 s
   PASS  drc          3 of 3 items passed, 234 s
   PASS  electrical   13 of 13 items passed, 65 s
   PASS  slack        36 of 36 items passed, 65 s
   figures: period_ns=1.25 setup_slack_ns=0.010349 hold_slack_ns=0.006564

==============================  ======================  ======================
Figure                          F8 (no ECO)             D2
==============================  ======================  ======================
setup (sign-off, SS)            +10.7 ps                +10.3 ps
hold (sign-off, FF)             -2.6 ps, 12 endpoints   +6.6 ps
router violations, last pass    0                       0
sign-off routing, drc, lvs      pass                    pass
ECO stage (elapsed)                                     19.4 min at 4 threads
==============================  ======================  ======================

Not checked
-----------

Only the routing, drc, lvs, slack and electrical checks of sign-off ran on
D1 and D2. The clocks, IR drop, power, equivalence and gate-level checks
and the hand-off views were not run. On D1 the drc deck ran on two draws of
66 of the die's 330 windows (the default and ``--seed 7``), which may
overlap, and both passed. The branch that keeps the detailed route
unchanged ran once, on F6's detailed route with the repair commands
replaced by empty ones in a probe script, and wrote a database identical
to its input. Both runs were started by hand with the commands of
``flow/route.mk``, so ``make eco`` itself has not run. Its retry loop ran
only with a stand-in for ``openroad`` that printed the DRT-1231 line once.
D1 ran before the ``ECO_UNROUTE_PINS`` step was added, which it does not
reach. Hold on D1's extraction is 5.8 ps, under the stage's 6 ps margin,
so a second pass on that database would repair again.
