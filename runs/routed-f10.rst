Run F10: the routed ECO in the chain
====================================

F10 is ``make signoff THREADS=8`` on commit 1cf1299 in F9's build: every
stage up to the detailed route had the same inputs and was reused, and the
routed ECO stage, the finish stage, the GDS, the views and the sign-off ran
again. The run's copy of the tree had no locked limits beside it and held
the views of an older build in ``views/``, so ``lock`` was not applicable
and ``rebuilt`` failed. The views were then written again in the
repository's own checkout, committed by ``make release-views``, and
``signoff run --record`` on the same build wrote ``runs/signoff.csv``.

The ECO stage
-------------

The stage read F9's detailed route, extracted it and found the misses that
sign-off had found, then repaired them:

.. code-block:: text

   ECO: kept 49189 routed wires
   ECO: extracted before repair, setup 29.8 ps, hold -4.9 ps, 0 slew and 0 capacitance misses
   ECO: repair added 151 cells, changed 543 nets and removed 0
   [ERROR DRT-1231] Pin u_merge.gen_stage_slot\[3\].slot_data\[4\]/SE does not have access point
   ECO: unrouting net277 for its pin u_merge.gen_stage_slot\[3\].slot_data\[4\]/SE
   Route: 0 violations after the ECO
   ECO: extracted after repair, setup 30.5 ps, hold 6.0 ps, 0 slew and 0 capacitance misses

The first attempt stopped in the router on a pin of a net that the repair
had not touched (9.1 minutes). make ran the stage again with that pin's
net unrouted too, and it routed clean (13.0 minutes). The stage's own
extraction after the repair gave the same setup and hold as sign-off.

Figures
-------

=======================================  ===================  ===================
Figure                                   F9 (no ECO)          F10
=======================================  ===================  ===================
sign-off checks                          26 passed            28 passed; rebuilt
                                                              failed (old views)
setup slack, func, SS                    +29.8 ps             +30.5 ps
hold slack, FF                           -4.9 ps, 4 ends      +6.0 ps
hold slack, SS                           -0.2 ps, 8 ends      +13.8 ps
routing, DRC, LVS                        pass                 pass
clock slew (TT)                          45.1 ps              45.1 ps
static IR drop, VDD / VSS                2.30% / 1.95%        2.30% / 1.95%
power (workload, TT)                     62.1 mW              62.1 mW
cell area                                6,679.2 um2          6,690.2 um2
utilization                              52.2%                52.3%
views check                              pass, 25.1 ps        pass, 25.1 ps
=======================================  ===================  ===================

.. code-block:: text

   SIGNOFF FAIL makatite_mds (not signed off): 28 passed; failed: rebuilt;
   not applicable: lock, frozen, antenna, levels, faults

Every project check passed: 16 of 16 chains shift, 11 of 11 outputs known
after reset, 15.0% SLVT, 28.9% of M6 and M7 tracks under the grid, 52.3%
utilization, 140 of 140 feed points on the ring, M7 the highest GDS layer,
and the views within 3 ps or 5% of flat timing.

What was left alone
-------------------

- The views check's largest difference is the clock-to-output of
  ``s_axi_wready`` at SS, 25.1 ps (4.8%) earlier in the model than in flat
  timing without derates, close to the 5% tolerance.
- With sign-off's BUFx2 port driver, the ``fmt_clk`` port net has a
  transition of about 173 ps at SS at the pin, since the tree's root
  buffers stand away from it. No limit applies there, and the register
  pins see 45.1 ps at most.

Recording run
-------------

After ``make release-views`` had committed the views written in the
repository's checkout, ``signoff run signoff/makatite_mds.toml --record`` on
the same build wrote ``runs/signoff.csv`` and ended:

.. code-block:: text

   SIGNOFF PASS makatite_mds: 29 passed; not applicable: frozen, antenna,
   levels, faults, record
