Release 1.2: builds T1 to T3
============================

Release 1.2 moves the saturating drop counters into the RTL and asks for
+6 ps of hold at every corner and mode, setup no worse than +36.5 ps at SS,
the ``fmt_clk`` pin transition brought down, and the routed repair's
DRT-1231 retry removed. T1 to T3 were ``make signoff THREADS=8`` on the
release 1.2 sources as they grew. Each ended SIGNOFF FAIL on ``rebuilt``,
as expected while ``views/`` still held the views of 1.0.1, and T2 on
``clocks`` too.

======  =========================================================  ===========================
Build   Sources                                                    Started from
======  =========================================================  ===========================
T1      commit 1b904d5: RTL of 1.1, reset registers clocked with   synthesis
        the gates, ``fmt_clk`` pin buffer, 30 ps setup target,
        new spare mixes, routed repair of 1.0.1
T2      T1, the synchronizer's first stage moved too, and the      T1's placed database
        routed repair of commit 53ff1ad
T3      commit cb93605: T1 with the routed repair of 53ff1ad       T1's detailed route
======  =========================================================  ===========================

Setup
-----

In R2 and R4 the worst setup path at SS ran from ``core_reset_extended``,
clocked at 0.383 ns on the balanced register tree, through nine buffer
levels to the enable of ``u_equalizer.g_stage_gate[2].u_gate.u_cell``,
clocked at 0.162 ns, with +36.5 ps to spare. The clock tree stage of T1
found the 75 ``core_clk`` gates at a mean of 297.5 ps in its own estimate,
and moved both reset registers from about 401 ps to 307 ps:

.. code-block:: text

   CTS: 75 core_clk clock gates, mean clock arrival 297.5 ps
   CTS: reset register u_core_reset.stage2_n on delaynet_19_core_clk, clock 306.9 ps, was 401.8 ps
   CTS: reset register core_reset_extended on delaynet_19_core_clk, clock 307.8 ps, was 400.8 ps

The reset paths then left the worst list. On T3's SS SPEF, OpenSTA with the
project's SDC read +82.2 ps from the second synchronizer stage and
+106.0 ps from the extension register to the same gate enable. Sign-off's
worst path at SS became the ``rec_ready`` input into ``rec_data_reg``
(+52.4 ps in T1 and T3). The repair after the tree added 5,643 hold
buffers in T1, against 5,993 in R4.

T2 moved the synchronizer's first stage as well, so that its second stage
keeps a whole cycle to resolve. That register is the first of the
``core_rst_n`` port, and sign-off's ``clocks`` check failed on it:

.. code-block:: text

   fail port_skew/func/SS/core_clk: 0.073832 ns (at most 0.0625), u_core_reset.stage1_n/CLK at 0.2798, mean 0.3537; 1 of 154 port registers over

T3 keeps the first stage on the balanced tree, as T1 did.

Hold
----

The routed repair of R4 reached +6.1 ps in its own view and +2.1 ps after
its reroute and extraction, which sign-off read too. On R4's database the
repair had put placement estimates on the nets that it tried and took
back, which hid +2.6 ps at ``u_bitmap.buffer_word[0]/SI`` as +9.3 ps, and
its legalization moved 187 placed cells. Commit 53ff1ad reads the
extraction again after each hold round and repairs what was hidden, keeps
the placed cells locked during legalization, and repairs to 10 ps. On R4's
database it gave +8.4 ps after the reroute, and sign-off's ``slack`` check
read +8.35 ps at FF. T3's stage:

.. code-block:: text

   ECO: extracted before repair, setup 72.5 ps, hold -1.2 ps, 0 slew and 0 capacitance misses
   ECO: repair round 1, setup 72.5 ps, hold 10.1 ps on the extraction read again
   ECO: repair added 59 cells, changed 113 nets and removed 0
   ECO: extracted after repair, setup 71.3 ps, hold 9.2 ps, 0 slew and 0 capacitance misses

Sign-off read +9.2 ps at FF in both modes. The stage's own setup figure
(+71.3 ps) reads 19 ps better than sign-off's (+52.4 ps at SS), and the
difference was not traced.

fmt_clk pin
-----------

The BUFx12f beside the pin took the port's wire to the tree's root off the
driving cell. ``scripts/clock_pin_report.tcl`` on the sign-off SPEF of T3
read 26.3 ps at SS, 17.3 ps at TT and 13.1 ps at FF, against 177.4, 113.3
and 78.4 ps in R2. The mean ``fmt_clk`` arrival at SS fell from 373.2 to
326.2 ps, because the sharper edge at the pin more than pays for the
buffer.

DRT-1231
--------

The routed repair's first detailed route stopped with DRT-1231 in every
build: at ``asperity_level[1]/D`` in R2 and R4, and at
``u_merge.gen_stage_slot[0].slot_data[13]/SE`` in T1, T2 and T3. On R4's
database no cell was added or moved within 16 um of the pin, locking the
placed cells changed nothing, and pin access reported no pin without an
access point. The router stops in a repair pass while it rips up the kept
wire of that untouched net, whose wire reaches the pin on M2 without a via.
The cause inside the router was not found, so make still runs the stage a
second time with the named net unrouted, which costs one more repair and
route of about ten minutes.

Results
-------

==============================  ==========  ========  ========  ===============  ========
Figure                          R2 (1.0.1)  R4 (1.1)  T1        T2               T3
==============================  ==========  ========  ========  ===============  ========
setup, SS, func                 +36.5 ps    +35.1 ps  +52.4 ps  +50.2 ps         +52.4 ps
hold, FF, func and shift        +2.1 ps     +2.1 ps   +6.2 ps   +9.5 ps          +9.2 ps
hold, TT                        +15.7 ps    +15.7 ps  +15.7 ps  +14.9 ps         +15.7 ps
hold, SS                        +19.6 ps    +19.6 ps  +15.2 ps  +13.1 ps         +15.2 ps
routed repair cells, nets       148, 583    148, 583  18, 163   54, 103          59, 113
routed repair attempts          2           2         2         2                2
``fmt_clk`` pin transition, SS  177.4 ps    177.4 ps  26.3 ps   26.1 ps          26.3 ps
placed cells                    49,098      49,098    48,773    48,797           48,814
failed sign-off checks          none        none      rebuilt   clocks, rebuilt  rebuilt
==============================  ==========  ========  ========  ===============  ========

T1's hold comes from the routed repair of 1.0.1, with its 6 ps margin.
With the views of T3 in place, ``signoff run --record`` on T3's build
ended SIGNOFF PASS (29 passed, the record written).

Pins
----

T3's views showed that 207 of the 268 pins that the pin placer places had
moved from where release 1.0.1 has them, by up to 8 um along their edges
(for example ``core_clk`` from x = 66.912 to 65.376 um). The placer puts
each pin beside the cells that it serves, after a first global placement,
so the new netlist moved them. A chip built around the block needs its
pins where they were, so commit 894fbda places them from a list taken from
the routed 1.0.1 database (``flow/pins.txt``, written by
``scripts/pin_list.tcl``), and global placement no longer moves them. A
placement of that commit had all 268 pins equal to the list and passed
``scripts/check_placed.tcl``, and the release runs R6 and R7 build it. T1
to T3 are therefore not the released layout.
