Routed repair: runs E3 to E7 on R11's detailed route
====================================================

In every build of release 1.3 (U1, U3, R11, R12) the routed repair's first
attempt stopped in the router's third pass, and make's retry, with the
named net unrouted, routed clean:

.. code-block:: text

   ECO: repair added 101 cells, changed 201 nets and removed 0
   [INFO DRT-0195] Start 2nd optimization iteration.
   [ERROR DRT-1231] Pin core_reset_extended/SE does not have access point
   Error: eco.tcl, 353 DRT-1231
   Stage 5_3_eco: 656.55 s, 11656000 KB

The stage's kept-wire check had flagged no net in any of these builds.

Cause
-----

On R11's detailed route, the kept wire of ``net356`` is broken into two M2
paths at x = 96.900 um, y = 35.145 um, which lies on the SE pin's own M2
bar (x from 95.899 to 96.917 um) of ``core_reset_extended``
(SDFHx2_ASAP7_75t_SL at 95.688, 35.100). The pin's preferred access point
is at x = 95.913 um, in gcell 168. The break lies on gcell line 170
(570 nm gcells), two lines past an edge of the router's first-pass tiles
(lines 168 and 175). The check took only every seventh gcell line, those
of the first pass, as a tile edge. The router shifts its tiles from one
pass to the next, and the stop came in the third pass.

A scan of every kept wire of R11's detailed route for a vertex on a pin
shape of its own net, at any gcell line, found 38 nets. The cell pins lie
on vertical lines and the SRAM pins on horizontal ones, and none lies on a
first-pass line:

=====================  ======================  ======================
Gcell line index       Cell pins on M2         SRAM pins on M4
=====================  ======================  ======================
7k (first pass)        0                       0
7k + 1                 0                       2
7k + 2                 19 (``net356`` too)     0
7k + 3                 0                       1
7k + 4                 0                       5
7k + 5                 2                       4
7k + 6                 0                       5
=====================  ======================  ======================

Fix
---

The check in ``flow/eco.tcl`` now takes every gcell line as a tile edge
(commit bf8d175). On R11's repair it flags the 38 nets, among them:

.. code-block:: text

   ECO: unrouting net356, whose wire ends on its pin core_reset_extended/SE at a tile edge

The retry in ``flow/route.mk`` is unchanged and stays for any other stop.

Runs
----

E3 to E7 ran the stage alone, each on its own copy of R11's
``5_2_detail_route.odb`` and technology folder, with the stage's own
environment (grade 900, func mode). E3, E5 and E7 ran the check as
released (a167112), E4 and E6 the check of bf8d175. Runs were held to 6
threads or fewer, and E3 and E4 ran side by side, as did E5, E6 and E7.
Every run's repair added 101 cells and changed 201 nets, as R11's did.

==========  ========  =======  =======  ===================  ==================  ========
Run         Check     Threads  Flagged  Violations after     End                 Time (s)
                                        passes 0, 1 and 2
==========  ========  =======  =======  ===================  ==================  ========
R11, first  released  8        0        730, 467, stopped    DRT-1231            656.6
R11, retry  released  8        0        777, 471, 466        0 violations        806.0
E3          released  6        0        972, 484, 471        0 violations        1,219.7
E4          bf8d175   6        38       972, 484, 471        0 violations        1,216.4
E5          released  5        0        730, 467, stopped    DRT-1231            1,472.2
E6          bf8d175   5        38       972, 484, 471        0 violations        1,331.0
E7          released  4        0        730, 467, stopped    DRT-1231            1,655.8
==========  ========  =======  =======  ===================  ==================  ========

E5 and E7 stopped exactly as R11 did, in the third pass on
``core_reset_extended/SE``, and their first pass gave the same violations,
layer by layer, as R11's. E3 did not stop: with 6 threads the router's
first pass ended with 972 violations on the same input, and the stop did
not occur. E3 and E4 wrote databases and SPEF files that are equal byte
for byte, and both read setup +81.5 ps and hold +9.0 ps on the
extraction after the repair, as R11's retry did.

E6 is the test of the fix. With the same thread count as E5, it flagged
the 38 nets and routed at its first attempt:

.. code-block:: text

   ECO: unrouting net356, whose wire ends on its pin core_reset_extended/SE at a tile edge
   [INFO DRT-0199]   Number of violations = 0.
   Route: 0 violations after the ECO
   ECO: extracted after repair, setup 81.5 ps, hold 9.0 ps, 0 slew and 0 capacitance misses
   Stage 5_3_eco: 1331.02 s, 11274904 KB

Its database and SPEF are equal byte for byte to E4's. The stage took
22 minutes in one attempt, where E5's stop alone took 25 minutes beside
other runs, and R11's two attempts 24 minutes.

In E3 the wire of ``net356`` again ends with a break at x = 96.900 um on
the SE pin's bar, as it does in R11's database after the retry. The router
thus makes such a break by itself, and the check cannot rule out every
stop.

The retry rule was run by ``make eco`` in a scratch build folder, with
the detailed route stamp taken as old and a stand-in ``openroad`` on the
path. The stand-in stopped with DRT-1231 on ``u_rle.falls\[27\]/SI`` until
``ECO_UNROUTE_PINS`` named that pin, and make ran it twice and ended
clean. A stand-in that stopped with another error made ``make eco`` fail
on its first attempt.

Not checked
-----------

- The stage was not run with 8 threads, the number of the release runs.
  E5 and E7 gave R11's violation counts in every pass before the stop,
  and the 8-thread build was not repeated with the fix.
- The tile shift of each pass was taken from the router's behaviour, not
  from its code. The check does not depend on it.
- Sign-off was not run on E4's database.
