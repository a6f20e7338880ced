Release 1.5: build B4 and release run R15
=========================================

Build B4
--------

B4 was ``make signoff THREADS=8`` on a clean clone of commit 4039d15, the
RTL of release 1.5 with the flow and constraints of release 1.4, with an
empty build folder and an empty HOME. It ran from 16:29 to 17:48 on 27
December 2026 (79 minutes), 24 minutes of them in detailed routing and 13
in the routed repair, which routed at its first attempt after unrouting
35 kept wires that end on their own pin at a gcell line.

The flow's own timing at 900 MHz, core_clk:

==============================================  ==============  ==============
Stage                                           Setup, SS       Hold, FF
==============================================  ==============  ==============
detailed placement (ideal clocks)               -82.3 ps        +14.1 ps
after the clock tree and its repair             +40.6 ps        +11.9 ps
global route (no overflow)                      +36.6 ps        +12.0 ps
detailed route (0 violations)                   +53.7 ps        -5.2 ps
routed repair (0 violations)                    +53.9 ps        +10.1 ps
==============================================  ==============  ==============

Its sign-off failed only on ``rebuilt``, since the committed views were
still release 1.4's. Every other check of both grades and every project
check passed. The views were then made again from the same database at
commit ad2b70b (``make views`` after removing its stamp), whose sources
differ from 4039d15 only in the Makefile's new testbench targets, and
``make release-views`` copied them into ``views/``. ``signoff run
--record`` in each grade on that build wrote ``runs/signoff.csv`` and ended
``SIGNOFF PASS makatite_mds: 29 passed`` and ``SIGNOFF PASS
makatite_mds-900: 29 passed``, with ``record`` not applicable in a run that
writes it. Commit feed845 took those views, the record and the pictures.

The live AXI valids of the mend end the worst ``ctrl_clk`` paths, into the
WEIGHT_INIT clock gate enables (``scripts/axi_valid_paths.tcl`` on B4's
database with sign-off's SS and FF parasitics):

.. code-block:: text

   VALID: 900 slow s_axi_awvalid max to u_regs.g_weight_init[11].u_weight_init.u_gate.u_cell/ENA   266.9 ps
   VALID: 900 slow s_axi_awvalid reaches 44 endpoints
   VALID: 900 slow s_axi_arvalid max to u_regs.read_group[6]/D                               546.6 ps
   VALID: 800 slow s_axi_awvalid max to u_regs.g_weight_init[11].u_weight_init.u_gate.u_cell/ENA   544.9 ps
   VALID: 900 fast s_axi_arvalid min to u_regs.read_address_valid/D                           19.5 ps

Release run R15
---------------

R15 was ``make signoff THREADS=8`` on a fresh clone of commit feed845, with
an empty build folder and an empty HOME. It ran from start to end without a
stop, from 18:22 to 19:33 on 27 December 2026 (71 minutes), of which 19
minutes went to detailed routing and 13 to the routed repair, which routed
at its first attempt after unrouting the same 35 wires as B4. A CI dry run
of the same commit with 3 threads ran beside it for its first 15 minutes.

It ended with both verdicts:

.. code-block:: text

   PASS  rebuilt      9 of 9 items passed, 1 s
   PASS  clocks       22 of 22 items passed, 319 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS makatite_mds: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS makatite_mds-900: 30 passed; not applicable: frozen, antenna, levels, faults

The goals read ``power_mw`` 46.999 (at most 52.9) and ``setup_slack_ns``
0.19342 (at least 0.0365) at 800 MHz, and ``power_mw`` 48.28 (at most 55),
``setup_slack_ns`` 0.054418 (at least 0.02), ``period_ns`` 1.111 and
``period_ctrl_clk_ns`` 2.222 at 900 MHz, with ``hold_slack_ns`` 0.010054
(at least 0.006) in both. Every project check passed (scan shift 16 of 16,
reset 11 of 11, SLVT 0.4%, grid share 28.9%, utilization 52.4%, ring feed
points 140 of 140, M7 the highest GDS layer, views within 11.5 ps of flat
timing). ``scripts/build_checksums.sh`` gave equal lists for R15 and B4, 33
of 33 files (every database, DEF, GDS, picture and view). The worst paths
are in ``paths-r15.txt`` (800 MHz) and ``paths-r15-900.txt`` (900 MHz).

Figures
-------

Sign-off figures, setup and hold in ps:

==============================  ==============  ==============  ==============  ==============
Figure                          R13, 800 MHz    R15, 800 MHz    R13, 900 MHz    R15, 900 MHz
==============================  ==============  ==============  ==============  ==============
Setup, func, SS                 +196.0          +193.4          +57.0           +54.4
Setup, func, TT                 +370.5          +368.0          +231.5          +229.0
Setup, func, FF                 +462.5          +460.4          +323.5          +321.4
Setup, shift, SS                +1,185.4        +1,179.4        +1,046.4        +1,040.4
Hold, SS                        +10.9           +20.1           +10.9           +20.1
Hold, TT                        +13.3           +16.4           +13.3           +16.4
Hold, FF (both modes)           +8.7            +10.1           +8.7            +10.1
Clock pin slew, TT              34.53           43.72           34.53           43.72
Clock skew                      138.8           119.8           138.8           119.8
Insertion delay                 398.4           397.1           398.4           397.1
``core_clk`` port registers     33.6 of 62.5    49.7 of 62.5    33.6 of 55.6    49.7 of 55.6
Placed cells                    49,393          49,016          49,393          49,016
Cells at synthesis              39,654          39,597          39,654          39,597
Wire length (um)                334,769         336,085         334,769         336,085
Power (mW, TT, estimate)        47.07           47.00           48.36           48.28
SRAM power (mW, estimate)       36.33           36.33           36.39           36.39
IR drop VDD / VSS (estimate)    1.73% / 1.50%   1.72% / 1.47%   1.74% / 1.53%   1.74% / 1.50%
SLVT share of the cells         0.5%            0.4%            0.5%            0.4%
Routed repair attempts          1               1               1               1
==============================  ==============  ==============  ==============  ==============

The worst setup path at SS is now the core reset's extension register into
the tracker's baseline registers, where release 1.4's was ``rec_ready`` into
``rec_data_reg``. The extension register sits on the register tree and
reaches the baseline's reset term through twelve buffers and gates of the
reset tree (``paths-r15-900.txt``), and the path keeps +54.4 ps at 900 MHz.
The worst clock pin slew at TT, 43.72 ps, is at the core reset
synchronizer's second stage, which the flow moves beside the clock gates.
The widest ``core_clk`` port register, 49.7 ps from the mean at SS, is an
equalizer input register (``u_equalizer.g_lane_tree[1].rows[419]``), within
the 900 MHz grade's 55.6 ps. The worst slew at SS is 313.9 ps at the
bitmap clear gate's enable, against 320 ps. Every figure is within its
limit, and no step was taken on them.

Not checked
-----------

Repeatability was shown at 8 threads only, between B4 and R15. No second
release run was made beside R15, and B4's equality with it stands in for
one.
