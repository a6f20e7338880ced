Routed repair: runs E3 and E4 on R11's detailed route
=====================================================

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

E3 and E4 ran the stage alone, side by side, each on its own copy of R11's
``5_2_detail_route.odb`` and technology folder, with the stage's own
environment (grade 900, func mode) and 6 threads. E3 ran the check as
released (a167112), E4 the check of bf8d175.

================================  =============  =============  ==========  ==========
Figure                            R11, first     R11, retry     E3          E4
                                  attempt
================================  =============  =============  ==========  ==========
Threads                           8              8              6           6
Nets flagged by the check         0              0              0           38
Violations after pass 0           730            777            972         972
Violations after pass 1           467            471            484         484
Violations after pass 2           stopped        466            471         471
Violations at the end             stopped        0              0           0
Extracted setup / hold (ps)       not reached    81.5 / 9.0     81.5 / 9.0  81.5 / 9.0
Stage time (s)                    656.6          806.0          1,219.7     1,216.4
================================  =============  =============  ==========  ==========

E3 did not stop. With 6 threads the router takes its tiles in another
order than with 8, and its first pass already ended with 972 violations
where R11's had 730, so the stop on ``core_reset_extended/SE`` could not be
replayed under the 6-thread limit. E3 and E4 wrote databases and SPEF
files that are equal byte for byte, so on this order the 38 kept wires
make no difference.

In both runs the wire of ``net356`` again ends with a break at
x = 96.900 um on the SE pin's bar, as it does in R11's database after the
retry. The router thus makes such a break by itself, and unrouting the
kept wire does not rule out a stop in a later pass.

The retry rule was run by ``make eco`` in a scratch build folder, with
the detailed route stamp taken as old and a stand-in ``openroad`` on the
path. The stand-in stopped with DRT-1231 on ``u_rle.falls\[27\]/SI`` until
``ECO_UNROUTE_PINS`` named that pin, and make ran it twice and ended
clean. A stand-in that stopped with another error made ``make eco`` fail
on its first attempt.

Not checked
-----------

- The first attempt with 8 threads, the number of the release runs, was
  not run, so it is not shown that the fix ends the stop in those builds.
- The tile shift of each pass was taken from the router's behaviour, not
  from its code. The check does not depend on it.
- Sign-off was not run on E4's database.
