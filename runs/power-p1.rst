Release 1.4: record P1, where the workload power of release 1.3 goes
====================================================================

Release 1.4 must bring sign-off's ``power_mw`` (TT, the testbench's
workload run, extracted parasitics) from 61.9 mW to at most 52.9 mW at
800 MHz and from 65.0 mW to at most 55.0 mW at 900 MHz. Of each figure,
35.0 mW is the specification's macro power estimate (6 mW per 256x128,
4 mW per 256x64, 3 mW per 128x64), which sign-off adds as a constant, so
every saving has to come from the other 26.9 mW and 30.0 mW. Record P1
splits that power with the figures of release run R11 (commit 9603271,
SIGNOFF PASS in both grades) and gives the expected saving of each
candidate change. Nothing was rebuilt or run through sign-off again.

You can repeat it on any build folder::

    python3 scripts/power_breakdown.py BUILD makatite_mds makatite_mds-900

The script reads each run's ``report.json``, ``power/instances.tsv``,
``power/clocks.log``, ``power/macro*.lib`` and ``activity/activity.tcl``,
the build's ``pnr/unit_map.txt`` and the TT Liberty files of sign-off's
power session. ``scripts/clock_gate_fanout.tcl`` (OpenROAD, two threads)
traces every clock tree of ``pnr/6_final.odb`` to its registers and times
the clock pins at TT with the routed repair's extraction
(``pnr/5_3_eco.spef``). The script fails on a missing file or figure, on a
line that it cannot parse, and when a sum disagrees with sign-off's figure.
On R11 it ended with::

   PASS power_breakdown makatite_mds 61.92 mW (SRAM gates -14.63), makatite_mds-900 65.04 mW (SRAM gates -16.44)

The script as it now stands writes the same saving as ``SRAM gates would
save 14.63`` and counts the idle edges of gated macros too (0.00 on R13).

Sign-off groups
---------------

The instance table sums to sign-off's figure less the constant in both
grades (26.92 mW and 30.04 mW), and the cells of sign-off's clock group
sum to ``clock_power_mw``.

========================  ==========  ==========
Figure (R11, mW)          800 MHz     900 MHz
========================  ==========  ==========
power_mw                  61.92       65.04
macro_power_mw            50.97       52.84
of which constant         35.00       35.00
of which SRAM Liberty     15.97       17.84
clock_power_mw            3.14        3.49
sequential_power_mw       3.23        3.60
combinational_power_mw    4.58        5.11
internal_power_mw         21.62       24.25
switching_power_mw        4.29        4.78
leakage_power_mw          1.011       1.010
========================  ==========  ==========

The SRAMs' Liberty power is 59% of what the design can change at 800 MHz.
Of it, 0.90 mW is macro leakage (128.9 uW each) and the rest is the clock
pin. The run-time Liberty charges 1.345 pJ on every edge of ``clk``,
whatever ``ce_in`` does:

.. code-block:: text

   pin(clk)   {
       internal_power(){
           rise_power(fakeram_256x128_energy_template_clkslew) {
               values ("1.345, 1.345")

Power by unit
-------------

Groups of flow-added cells are taken apart from the units. The SRAMs are
a group of their own.

===========================  ======  ============  ============
Group (R11, mW)              Cells   800 MHz       900 MHz
===========================  ======  ============  ============
SRAM macros (Liberty)        7       15.967        17.836
``u_equalizer``              14,847  5.750         6.466
clock tree buffers           915     2.434         2.705
``u_tracker``                2,662   0.604         0.681
``u_bus``                    1,162   0.371         0.375
other clock delay buffers    49      0.304         0.334
``u_merge``                  3,796   0.302         0.338
bus repeaters and delays     864     0.162         0.164
SRAM clock feed buffers      14      0.153         0.173
``clkload`` dummies          395     0.121         0.134
``u_rle``                    4,586   0.116         0.128
``u_classifier``             1,434   0.111         0.125
``u_bitmap``                 4,278   0.109         0.122
hold buffers                 5,579   0.104         0.116
clock gates                  115     0.074         0.082
``u_dilate``                 3,082   0.074         0.082
``u_regs``                   3,648   0.062         0.069
root delay chain             8       0.052         0.058
port buffers                 505     0.042         0.043
repair buffers               460     0.007         0.007
===========================  ======  ============  ============

SRAM clock pins
---------------

Every SRAM clock pin toggles with ``core_clk`` (1.6e9 toggles a second at
800 MHz, 1.8e9 at 900 MHz), so each SRAM draws the same 2.152 mW (2.419 mW)
at its clock pin, which is its whole internal power in the instance table.
``ce_in`` is a registered signal, so its share of time high is the share of
workload cycles with an access.

===========================  ===============  ===========  ==========  ===========  ==========
SRAM (R11)                   Macro            clk, 800     ce_in, 800  clk, 900     ce_in, 900
===========================  ===============  ===========  ==========  ===========  ==========
``u_bitmap.u_bitmap0``       fakeram_256x128  2.152 mW     5.28%       2.419 mW     5.31%
``u_bitmap.u_bitmap1``       fakeram_256x128  2.152 mW     5.28%       2.419 mW     5.30%
``u_bitmap.u_bitmap2``       fakeram_256x128  2.152 mW     4.41%       2.419 mW     4.42%
``u_bitmap.u_bitmap3``       fakeram_256x128  2.152 mW     4.40%       2.419 mW     4.42%
``u_merge.u_list0``          fakeram_256x64   2.152 mW     0.12%       2.419 mW     0.27%
``u_merge.u_list1``          fakeram_256x64   2.152 mW     0.17%       2.419 mW     0.23%
``u_rle.u_stage``            fakeram7_128x64  2.152 mW     0.10%       2.419 mW     0.14%
all seven                                     15.06 mW                 16.93 mW
===========================  ===============  ===========  ==========  ===========  ==========

Clock gates and registers
-------------------------

The layout holds 115 clock gates (ICGx1): 75 on ``core_clk``, 24 on
``ctrl_clk`` and 16 on ``fmt_clk``. 6,124 of the 6,834 registers (89.6%)
sit behind one of them, 5,105 of 5,726 on ``core_clk`` (89.2%). The gates
of the equalizer stages and the classifier are open in 93.5% of cycles
(the read gate), the update weight gates in 91.0%, the bitmap clear gate in
13.2%, the sector bus gates in 25.0% of ``fmt_clk`` cycles, and every other
back-end and control gate in under 0.5%. The script prints every gate with
its registers, open share and power. A gate draws 0.27 uW when closed and
about 1.7 uW when open most of the time, so the gates themselves cost
0.074 mW.

The free ``core_clk`` tree clocks 621 registers and the seven SRAM feeds.
Of those registers, 430 in 39 groups change their outputs in fewer than 1%
of workload cycles. The largest are ``rec_data_reg`` (64), ``run_drops``,
``record_drops`` and ``records_sent`` (32 each), ``u_rle.cylinder`` and
``track_cylinder`` (20 each) and the merge and dilation pointers of 8 or 9
bits. Each free register draws about 1.0 uW of internal power and 0.70 uW
of the register tree's buffers below the root chain.

Clock tree
----------

Sign-off's clock group holds 1,496 cells and 3.14 mW at 800 MHz
(3.49 mW at 900 MHz).

==================================  ======  ========  ========
Kind (R11)                          Cells   800, mW   900, mW
==================================  ======  ========  ========
tree buffers (``clkbuf_*``)         915     2.434     2.705
other delay buffers (``delaybuf``)  49      0.304     0.334
SRAM clock feed and pin buffers     14      0.153     0.173
``clkload`` dummies                 395     0.121     0.134
clock gates                         115     0.074     0.082
root delay chain                    8       0.052     0.058
all                                 1,496   3.138     3.485
==================================  ======  ========  ========

The free register tree of ``core_clk`` hangs behind eight BUFx12f in
series, ``delaybuf_30_core_clk`` to ``delaybuf_36_core_clk`` and
``clkbuf_regs_0_core_clk``, which the tree builder put there to balance
that tree against the gated branches. Timed at TT on the R11 database, the
chain takes 128.1 ps (32.9 ps to 161.1 ps). The 75 ``core_clk`` gates see
their clock at 197.8 ps on average, and a gated branch adds 62.3 ps from
gate to register, so the 5,105 gated registers are clocked at 260.0 ps and
the 621 free ones at 269.8 ps. Without the chain the free registers would
be clocked about 118 ps ahead of the gated ones. The clock tree stage of
R11 saw the same at SS:

.. code-block:: text

   CTS: 75 core_clk clock gates, mean clock arrival 278.5 ps
   Clock core_clk slow:  5726 registers, mean 361.3 ps, min 279.0 ps, max 404.4 ps, spread 125.4 ps

Threshold voltages
------------------

================  ======  ====================
Cells (R11, TT)   Count   Leakage
================  ======  ====================
SLVT (``_SL``)    7,261   77.5 uW
LVT (``_L``)      10,828  27.6 uW
RVT (``_R``)      30,755  3.3 uW
================  ======  ====================

Expected savings
----------------

Each figure is the saving in sign-off's ``power_mw`` at TT on the same
workload, worked out from the R11 figures above.

===============================================  ==========  ==========  =================================================
Change                                           800 MHz     900 MHz     Basis
===============================================  ==========  ==========  =================================================
a. a clock gate in front of each SRAM clock,     14.63 mW    16.44 mW    clock-pin power times the share of cycles
   open only in access cycles                                            without ``ce_in``, less seven gates
b. gates for the 430 seldom-changing registers   0.70 mW     0.79 mW     their internal power and register-tree share
   on the free ``core_clk`` tree                                         in the cycles without a change, less a gate
                                                                         for each group
c. operands of the equalizer held outside the    0.24 mW     0.25 mW     at most, the equalizer's logic (3.61 mW,
   read gate                                                             4.07 mW) times the time with the read gate
                                                                         low (6.6%, 6.2%)
d. a shorter root delay chain                    0.05 mW     0.06 mW     at most, the power of all eight chain cells
e. SLVT to LVT swaps                             0.07 mW     0.07 mW     leakage of the SLVT cells against their LVT
                                                                         twins in the TT Liberty
===============================================  ==========  ==========  =================================================

Change (a) alone is worth doing, and it is enough. It would bring the
block to about 47.3 mW at 800 MHz and 48.6 mW at 900 MHz, 5.6 mW and
6.4 mW under the goals. Its figure rests on the fakeram Liberty, a
typical-only abstract model whose clock pin energy stands in for the
macro, so it is an estimate. It also assumes that the gate opens only in
the cycles in which ``ce_in`` is high. Each further percent of cycles in
which a gate is open costs 0.022 mW an SRAM at 800 MHz.

Change (b) saves 0.7 mW at most, and ``rec_data_reg`` is about a sixth of it.
That register set carries the worst setup path of both grades
(``rec_ready`` to ``rec_data_reg[22]``, +80.9 ps at 900 MHz), and a gate
would put ``rec_ready`` onto its enable with less time than the data path
has, so it is left out. Changes (c), (d) and (e) each save under 0.3 mW.
For (d), the chain would only get shorter if the gated branches were
clocked earlier, because it is the difference between the two that it
fills. None of them is worth its timing risk or rework for release 1.4.

What was not measured
---------------------

- The share of cycles in which a free register loads was taken from how
  often its output changes. A load that keeps the old value is not seen, so
  the figures of (b) are an upper bound.
- The activity does not tell whether the samples toggle while the read gate
  is low, so (c) is an upper bound that assumes the whole of the
  equalizer's logic stays active.
- The clock arrivals were timed with the routed repair's extraction at TT,
  because the sign-off parasitics of R11 are no longer in the build folder.
- A gate's own power in (a) and (b) is the mean of the 115 gates of R11.
  The feed buffers of each SRAM stay as they are.

Bad input
---------

``tests/cases/power_instances_truncated.py`` copies a sign-off run with its
``instances.tsv`` cut in the middle of a line. On the R11 build the script
stopped there::

   FAIL power_breakdown build/checks/cases/power_truncated/signoff/makatite_mds/power/instances.tsv:45593: 2 fields instead of 6

A build folder without ``pnr/unit_map.txt`` gave
``FAIL power_breakdown missing file build/checks/cases/missing/pnr/unit_map.txt``.
