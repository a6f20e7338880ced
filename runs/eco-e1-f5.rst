Routed ECO: trial E1 and run F5
===============================

The routed ECO stage (``flow/eco.tcl``) extracts the detailed-routed
database with the extraction rules that sign-off uses and the platform's
cut resistances, repairs slew, setup and hold on that extraction, and
routes every net again along its guides.

Trial E1: run F3's routed database
----------------------------------

The first extraction reproduced sign-off's F3 figures: setup +41.2 ps at SS,
the same 95 slew misses, and the ctrl_clk hold misses of -2.5 ps from the
u_regs snapshots. Two findings changed the stage before F5:

- Routing only the changed nets beside the old wires started at 1,318,945
  violations in the first pass, so every net is now unrouted and routed
  again along its guides (0 violations after 7 passes).
- Slew repair took HB1xp67 delay cells as buffers on the reset fanout (199
  ps a stage), which turned setup at SS to -85.1 ps on three endpoints. The
  delay cells are now freed only for hold repair, in every stage.

With both changes, two rounds on F3's database gave:

==========  ==========  ==========  =============================================
Round       Setup (SS)  Hold        Slew misses
==========  ==========  ==========  =============================================
before      +41.2 ps    -19.9 ps    95
after 1     +53.4 ps    +5.7 ps     14, all on sector-bus wires (held, INVx6)
after 2     +42.7 ps    +5.3 ps     14, the same
==========  ==========  ==========  =============================================

Run F5
------

``make signoff THREADS=8`` on a clean clone of 4c80803 (INVx13 bus drivers,
leaf clock buffers pulled back, registers kept, hold margin 12 ps, the ECO
stage with two rounds). Global route had 47,991 placed cells, setup +23.0 ps
and hold +12.0 ps on its estimate. The ECO's first round took the
extraction from hold +0.3 ps and 4 slew misses to hold +3.9 ps and setup
+49.7 ps, with 16 cells added. The 4 slew misses that are left are sector-bus
wires, which repair may not touch (up to 365 ps against 320). The second
round then stopped:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin
   '_45654_/Y' and net '_17193_' at grid (178695, 51015): found route to 1
   pins, expected 10

The stage now makes one round, and run F6 is the full run with it.
