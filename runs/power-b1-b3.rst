Release 1.4: trials V1 and C1, builds B1 to B3
==============================================

Record P1 (``power-p1.rst``) traced 15.06 mW of release 1.3's 61.9 mW at
800 MHz, and 16.93 mW of the 65.0 mW at 900 MHz, to the seven SRAM clock
pins, which the kit's Liberty charges 1.345 pJ on every clock transition
while the workload enables each macro in at most 5.3% of its cycles. Every
other candidate came to under 1.2 mW. This record gives the builds that put
a clock gate in front of each SRAM's clock and the two flow trials beside
them. Every build ran with 8 threads and ``GRADE = 900`` in the flow.

SRAM clock gates
----------------

Each SRAM wrapper gates the macro's clock with an ICGx1 whose enable is the
macro's ``ce_in`` (commit 38e7030). Build B1 took the gates off the tree
before clock tree synthesis and fed each from a BUFx12f on the free tree,
with the gate moved beside its macro's clock pin and a BUFx4 between them.
The feed rounds put every macro's clock 55 to 85 ps ahead of the register
mean at SS, against the 80 ps aimed at. After the tree's repair B1 read
+44.2 ps of setup at SS, as U1 of release 1.3 had (+46.4 ps). Legalization
had pushed the four bitmap gates out of their channel fences, 20 to 30 um
from their clock pins:

.. code-block:: text

   u_bitmap.u_bitmap0.u_sram pin (100.4,137.8) buffer (103.6,137.7) gate (80.5,137.4)
   u_bitmap.u_bitmap2.u_sram pin (144.7,137.8) buffer (147.9,137.7) gate (174.5,137.7)

B1 was stopped in detailed routing. From B2 each bitmap gate joins its
channel's fence (commit 47007ea), and in B3 every gate stands within 3.5 um
of its macro's clock pin. The feed rounds of B3 put the macros' clocks 69
to 93 ps ahead of the register mean.

Threshold voltage (trial V1)
----------------------------

``flow/vt_swap.tcl`` swaps each SLVT cell whose worst setup slack at SS in
the 900 MHz grade is 120 ps or more for its LVT twin, then returns in
rounds every swapped cell whose slack falls under 60 ps. On R11's routed
database (V1) it swapped 7,121 of 7,261 SLVT cells, and the worst slack
went from 85.7 to 83.6 ps. The first version read pin slacks straight
after the swaps, saw no cell to return and reported -434 ps; OpenSTA's pin
slack after ``replace_cell`` was stale until a full update, so every round
now starts with one. A fresh session on the written database read the same
83.6 ps. In B3 the stage swapped 7,429 of 7,658, and the worst slack went
from 71.5 to 68.2 ps in the stage's own timing. P1 puts the saving at
0.07 mW of leakage at TT.

Root delay chain (trial C1)
---------------------------

The register tree waits for the gated branches behind a chain of BUFx12f at
its root. In B2 the gates' clock pins saw the edge at 208.4 ps at TT, a
gated branch took another 68.4 ps to its registers, and without the chain
the free registers would have been clocked 134.9 ps ahead of the gated ones
(``scripts/power_breakdown.py``). The tree builder clustered the 75 gates
four at a time over up to 168 um. Trial C1 ran the tree step of B1's
placement with the gates clustered like the registers (at most 30 um
across):

=====================================  ===========  ===========
Tree step at SS                        B1           C1
=====================================  ===========  ===========
core_clk delay buffers                 14           6
cells in the register tree's chain     10           9
mean register arrival                  381.9 ps     377.6 ps
gated branches over 30 ps late         9            27
gated branches over 30 ps early        3            8
=====================================  ===========  ===========

One cell came off the chain and the gated branches spread further, so C1
was not kept. The chain is 10 cells in B3, against 8 in R11.

Builds B2 and B3
----------------

B2 was the first full build. Its routed repair, with the kept-wire check
that takes every gcell line as a tile edge, flagged 40 wires and routed at
its first attempt. Sign-off failed ``clocks`` in both grades, and ``rebuilt``
and ``record`` as expected before new views and figures:

.. code-block:: text

   port_skew/func/SS/core_clk 0.075787 ns (at most 0.0625), u_core_reset.stage2_n/CLK at 0.2813,
   mean 0.3571; 1 of 154 port registers over

Scan had ended chain 13 on ``u_core_reset.stage2_n``, which is clocked with
the clock gates, so it became a port register of ``scan_out[13]``. Scan
now keeps the synchronizer first stages and the early-clocked reset
registers off both ends of every chain (commit 060c3ab), and B3 ran from
the floorplan with that change. Its chain 13 ends on
``u_equalizer.g_tap_update[6].u_update.weight_init[19]``, and its widest
``core_clk`` port register offset at SS is 33.6 ps. B3's routed repair
flagged 33 wires and routed at its first attempt.

=============================================  ===========  ===========  ===========
Figure                                         R11 (1.3)    B2           B3
=============================================  ===========  ===========  ===========
after the tree's repair, setup at SS, 900 MHz  +46.4 ps     +36.0 ps     +36.0 ps
global route, setup at SS, 900 MHz             +53.7 ps     +31.3 ps     +31.2 ps
routed repair, setup / hold (own extraction)   +82.7 /      +62.7 /      +59.2 /
                                               +9.0 ps      +8.6 ps      +9.8 ps
sign-off setup at SS, 800 MHz                  +219.9 ps    +200.0 ps    +196.0 ps
sign-off setup at SS, 900 MHz                  +80.9 ps     +61.0 ps     +57.0 ps
sign-off hold at FF                            +9.0 ps      +8.2 ps      +8.7 ps
workload power at TT, 800 MHz                  61.9 mW      47.07 mW     47.07 mW
workload power at TT, 900 MHz                  65.0 mW      48.36 mW     48.36 mW
static IR drop on VDD, 800 MHz                 2.29%        1.73%        1.73%
SLVT share of the standard cells               14.9%        0.5%         0.5%
placed cells                                   48,844       49,278       49,393
=============================================  ===========  ===========  ===========

The setup lost against R11 at 900 MHz is the worst path, still
``rec_ready`` into ``rec_data_reg``, and the Vt swap, which gave up 3.3 ps
of the stage's worst slack in B3 and stays above its 60 ps floor.

SRAM gate enables
-----------------

``scripts/sram_gate_paths.tcl`` on B3's routed database and sign-off's SS
extraction:

.. code-block:: text

   Slack in ps at slow, GRADE 800
   SRAM                           gate setup    gate hold  ce_in setup   ce_in hold
   u_bitmap.u_bitmap0.u_sram           511.0        431.2        621.0        235.0
   u_bitmap.u_bitmap1.u_sram           461.3        473.1        585.2        275.0
   u_bitmap.u_bitmap2.u_sram           296.6        502.5        427.5        300.6
   u_bitmap.u_bitmap3.u_sram           429.2        488.8        547.6        283.5
   u_merge.u_list0.u_sram              719.3        333.0        841.4        146.3
   u_merge.u_list1.u_sram              766.0        292.4        879.1        106.9
   u_rle.u_stage.u_sram                665.7        324.4        782.4        133.8
   Slack in ps at slow, GRADE 900
   SRAM                           gate setup    gate hold  ce_in setup   ce_in hold
   u_bitmap.u_bitmap0.u_sram           372.0        431.2        482.0        235.0
   u_bitmap.u_bitmap1.u_sram           322.3        473.1        446.2        275.0
   u_bitmap.u_bitmap2.u_sram           157.6        502.5        288.5        300.6
   u_bitmap.u_bitmap3.u_sram           290.2        488.8        408.6        283.5
   u_merge.u_list0.u_sram              580.3        333.0        702.4        146.3
   u_merge.u_list1.u_sram              627.0        292.4        740.1        106.9
   u_rle.u_stage.u_sram                526.7        324.4        643.4        133.8

The gate enables have between 110 and 131 ps less setup than the ``ce_in``
pins of the same macros, which is the gate and pin buffer ahead of the
macro's clock with the gate's own setup, and the least of them is 157.6 ps
at 900 MHz. In R11 the same ``ce_in`` pins had between 368.0 and 761.2 ps
of setup at SS at 900 MHz and at least 92.5 ps of hold.

Not checked
-----------

No gate-level simulation toggled ``scan_en`` in each clock phase, and no
test-generation run compared fault coverage with release 1.3.
