Release 1.4: release runs R13 and R14
=====================================

R13 and R14 were ``make signoff THREADS=8`` on two fresh clones of commit
43900e4, each with an empty build folder and an empty HOME, side by side
on the 15-core machine. Both ran from start to end without a stop, from
07:38 to 09:08 on 27 December 2026 (89 minutes), of which 24 minutes went
to detailed routing and 16 to the routed repair.

Each routed repair routed at its first attempt, after unrouting the kept
wires that end on their own pin at a gcell line:

.. code-block:: text

   Route: 0 violations after the ECO
   Stage 5_3_eco: 932.85 s, 12101020 KB

Both ended with both verdicts:

.. code-block:: text

   PASS  rebuilt      9 of 9 items passed, 1 s
   PASS  clocks       22 of 22 items passed
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS makatite_mds: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS makatite_mds-900: 30 passed; not applicable: frozen, antenna, levels, faults

The goals read ``power_mw`` 47.066 (at most 52.9) and ``setup_slack_ns``
0.19602 (at least 0.0365) at 800 MHz, and ``power_mw`` 48.357 (at most 55),
``setup_slack_ns`` 0.057024 (at least 0.02), ``period_ns`` 1.111 and
``period_ctrl_clk_ns`` 2.222 at 900 MHz, with ``hold_slack_ns`` 0.008656
(at least 0.006) in both. Every project check passed (scan shift 16 of 16,
reset 11 of 11, SLVT 0.5%, grid share 28.9%, utilization 52.5%, ring feed
points 140 of 140, M7 the highest GDS layer, views within 10.8 ps of flat
timing). ``scripts/build_checksums.sh`` gave equal lists for R13, R14 and
build B3, from which 43900e4 took its views, 33 of 33 files (every
database, DEF, GDS, picture and view). The worst paths are in
``paths-r13.txt`` (800 MHz) and ``paths-r13-900.txt`` (900 MHz).

Figures
-------

Sign-off figures, setup and hold in ps:

==============================  ==============  ==============  ==============  ==============
Figure                          R11, 800 MHz    R13, 800 MHz    R11, 900 MHz    R13, 900 MHz
==============================  ==============  ==============  ==============  ==============
Setup, func, SS                 +219.9          +196.0          +80.9           +57.0
Setup, func, TT                 +376.8          +370.5          +237.8          +231.5
Setup, func, FF                 +463.6          +462.5          +324.6          +323.5
Setup, shift, SS                +1,182.6        +1,185.4        +1,043.6        +1,046.4
Hold, SS                        +13.5           +10.9           +13.5           +10.9
Hold, TT                        +14.7           +13.3           +14.7           +13.3
Hold, FF (both modes)           +9.0            +8.7            +9.0            +8.7
Worst setup path, func, SS      ``rec_ready``   ``rec_ready``   ``rec_ready``   ``rec_ready``
                                to              to              to              to
                                ``rec_data``    ``rec_data``    ``rec_data``    ``rec_data``
                                ``_reg[22]``    ``_reg[9]``     ``_reg[22]``    ``_reg[9]``
Clock pin slew, TT              38.56           34.53           38.56           34.53
Clock skew                      122.9           138.8           122.9           138.8
Insertion delay                 372.6           398.4           372.6           398.4
``core_clk`` port registers     37.7 of 62.5    33.6 of 62.5    37.7 of 55.6    33.6 of 55.6
Placed cells                    48,844          49,393          48,844          49,393
Cells at synthesis              39,601          39,654          39,601          39,654
Wire length (um)                335,572         334,769         335,572         334,769
Power (mW, TT, estimate)        61.92           47.07           65.04           48.36
SRAM power (mW, estimate)       50.97           36.33           52.84           36.39
IR drop VDD / VSS (estimate)    2.29% / 1.87%   1.73% / 1.50%   2.38% / 1.93%   1.74% / 1.53%
SLVT share of the cells         14.9%           0.5%            14.9%           0.5%
Routed repair attempts          2               1               2               1
==============================  ==============  ==============  ==============  ==============

Not checked
-----------

Repeatability was shown at 8 threads only. The CI dry run is recorded in
the README.
