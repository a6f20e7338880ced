Release 1.3: release runs R11 and R12
=====================================

R11 and R12 were ``make signoff THREADS=8`` on two fresh clones of commit
9603271, at paths of different length, each with an empty build folder and
an empty HOME, side by side on the 15-core machine. Both ran from start to
end without a stop, from 02:25 to 03:57 and 03:58 on 27 December 2026
(92 minutes): 32 to the detailed route, 25 in the routed repair, 4 to the
views and pictures, and 31 of the two sign-offs and the project's checks.
``make signoff`` now runs the sign-off command for each grade in turn.

Each routed repair stopped at its first attempt on the pin that had
stopped builds U1 and U3, and routed at the second, which make runs with
that net unrouted:

.. code-block:: text

   [ERROR DRT-1231] Pin core_reset_extended/SE does not have access point
   ECO: unrouting net356 for its pin core_reset_extended/SE
   ECO: extracted after repair, setup 81.5 ps, hold 9.0 ps, 0 slew and 0 capacitance misses

Both ended with both verdicts:

.. code-block:: text

   PASS  rebuilt      9 of 9 items passed, 1 s
   PASS  clocks       22 of 22 items passed
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS makatite_mds: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS makatite_mds-900: 30 passed; not applicable: frozen, antenna, levels, faults

and every project check passed (scan shift 16 of 16, reset 11 of 11, SLVT
14.9%, grid share 28.9%, utilization 52.3%, ring feed points 140 of 140,
M7 the highest GDS layer, views within 11.2 ps of flat timing). The 900 MHz
goals read ``period_ns`` 1.111 (at most 1.111), ``period_ctrl_clk_ns``
2.222 (at most 2.222) and ``hold_slack_ns`` 0.008953 (at least 0.006).
``scripts/build_checksums.sh`` gave equal lists for R11, R12 and U3, 33 of
33 files (every database, DEF, GDS, picture and view). The only figure of
the two reports that differed was the RTL simulation's run time.
``signoff run --record`` of each grade on R11's build wrote a
``runs/signoff.csv`` equal to the one that 9603271 took from U3. The worst
paths are in ``paths-r11.txt`` (800 MHz) and ``paths-r11-900.txt``
(900 MHz).

Figures
-------

Sign-off figures, setup and hold in ps:

==============================  ==============  ==============  ==============
Figure                          R9 (1.2),       R11, 800 MHz    R11, 900 MHz
                                800 MHz
==============================  ==============  ==============  ==============
Setup, func, SS                 +51.3           +219.9          +80.9
Setup, func, TT                 +264.1          +376.8          +237.8
Setup, func, FF                 +387.4          +463.6          +324.6
Setup, shift, SS                +1,189.6        +1,182.6        +1,043.6
Hold, SS                        +23.1           +13.5           +13.5
Hold, TT                        +16.5           +14.7           +14.7
Hold, FF (both modes)           +8.8            +9.0            +9.0
Worst setup path, func, SS      ``rec_ready``   ``rec_ready``   ``rec_ready``
                                to              to              to
                                ``rec_data``    ``rec_data``    ``rec_data``
                                ``_reg[42]``    ``_reg[22]``    ``_reg[22]``
Clock pin slew, TT              32.15           38.56           38.56
Clock skew                      118.8           122.9           122.9
Insertion delay                 395.4           372.6           372.6
Port register offset, worst     53.8 (fmt)      67.7 (fmt)      67.7 (fmt)
``core_clk`` port registers     25.9 of 62.5    37.7 of 62.5    37.7 of 55.6
Placed cells                    48,833          48,844          48,844
Cells at synthesis              39,405          39,601          39,601
Wire length (um)                333,222         335,572         335,572
Power (mW, TT, estimate)        61.99           61.92           65.04
SRAM power (mW, estimate)       50.97           50.97           52.84
IR drop VDD / VSS (estimate)    2.29% / 1.95%   2.29% / 1.87%   2.38% / 1.93%
Routed repair attempts          1               2               2
==============================  ==============  ==============  ==============

Hold at SS fell from +23.1 to +13.5 ps and stays over the +6 ps goal. The
worst hold path at every corner is in the paths files. The shift-mode setup
of the 900 MHz grade is lower because the reset pins' bound follows the
functional period in both modes.

Not checked
-----------

The routed repair's tile-edge check did not flag the wire that stopped
the first attempt on ``core_reset_extended/SE``, and why it missed it was
not traced. The retry routed it, at about ten minutes a build.
