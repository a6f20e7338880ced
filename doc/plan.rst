Makatite-MDS implementation plan
================================

Makatite-MDS is the media surface defect scanner of the drive SoC. It is
closed flat as one level, ``makatite_mds``, on a seven-metal ASAP7 stack
(M8 and M9 removed) at 900 MHz at the SS corner, and signed off on the same
layout in two speed grades, 800 MHz and 900 MHz (Speed grades). What the block does at its
ports and registers is in the interface specification; this document gives
how it is built.

Units
-----

Samples flow west to east through these units, one module per file under
``rtl/``. SRAMs, clock gates and reset synchronizers sit behind wrappers.

==================  ==========================================================  ======
Module              Function                                                    Clock
==================  ==========================================================  ======
makatite_mds        top level, reset synchronizers, wiring                      all
mds_equalizer       input register, FIR on both lanes, sign-error LMS           core
mds_tracker         baseline and envelope estimators, adaptation hold           core
mds_classifier      segment and track detection, asperity and dropout tests     core
mds_bitmap          word assembly, ring of four bitmap SRAMs, clearing,         core
                    channels, task queue
mds_dilate          back-end sequencer, dilation of one track word by word      core
mds_rle             run-length encoder and the staging SRAM                     core
mds_merge           merge into the list SRAMs, flush stream                     core
mds_regs            AXI4-Lite slave, register file, commands, core copies,      ctrl, core
                    status read-back
mds_bus             the two sector bus stages                                   fmt
mds_sram_256x128    wrapper of ``fakeram_256x128``                              core
mds_sram_256x64     wrapper of ``fakeram_256x64``                               core
mds_sram_128x64     wrapper of ``fakeram7_128x64``                              core
mds_clock_gate      wrapper of the kit's integrated clock gate                  any
mds_reset_sync      two-register reset synchronizer                             any
==================  ==========================================================  ======

Internal interfaces
-------------------

Every core unit has ``clk`` (``core_clk``), ``rst`` (the synchronized core
reset, active high, synchronous), ``gate_rst`` (the clock gates' copy of
it) and ``scan_en`` (test enable of its clock gates). Settings reach the
units as the core copies kept in ``mds_regs``. Every register clock gate's
enable is ORed with ``gate_rst``, so that gated registers see the reset. The
SRAM clock gates are the exception, since a macro holds no reset state
(SRAM clock gates).

Sample pipeline
~~~~~~~~~~~~~~~

``mds_equalizer`` holds the input register, which runs on the free clock and
takes ``rc_*`` every cycle. A valid bit (the registered read gate) travels
with each pair, with its tags (cylinder, head, segment) and two command
markers, ``stop`` and ``flush``. The markers are set for one cycle when
``mds_regs`` takes a command (``cmd_stop``, ``cmd_flush``) and travel beside
the pair taken in the same cycle, meaning "after this pair". The valid and
marker bits move every cycle on the free clock, and the data and tag
registers of a stage load only when its incoming valid bit is set, so the
pipeline drains when the read gate falls. A slot that carries only a marker
has no meaningful tags.

Equalizer stages, counted from the input register at edge 0:

======  ==============================================================
Edge    Stage
======  ==============================================================
1, 2    multiply, Booth partial products, then carry-save reduction
3, 4    carry-save adder tree over the taps, then the final adder (y)
5       slicer and error sign, in four copies to split the fanout
6       update terms for each weight, next to its update cell
7       weight accumulate, a one-cycle loop
======  ==============================================================

``mds_tracker`` takes z of both lanes and the side band from the equalizer
and gives the classifier the baseline level ``bz`` and envelope level ``ez``
after each pair, with the side band. It also gives the equalizer
``adapt_hold``, aligned so that the accumulate at edge t + 7 of the pair
taken at edge t sees whether that pair's envelope was below ADAPT_FLOOR.

``mds_classifier`` gives ``mds_bitmap`` one event per closed segment, a
registered one-cycle pulse ``seg_valid`` with ``seg_cylinder``,
``seg_head``, ``seg_index``, ``seg_flag``, ``seg_track_end`` and
``seg_band_end``. A stop marker closes the open segment with both ends set,
and does nothing when no segment is open. A flush marker leaves as a pulse
``mark_flush``; when both leave in one cycle, the segment event comes first.

Back end
~~~~~~~~

``mds_bitmap`` turns events into tasks, kept in order in a small queue, and
hands them one at a time to ``mds_dilate``. A task is a dilation (centre,
previous and next bitmap index with a valid bit for each neighbour, cylinder
and head of the centre track) or a flush. ``mds_dilate`` pulses
``task_done`` when the task's merge or stream has finished, and only then
does ``mds_bitmap`` free the bitmaps that the task was the last to read and
start the next task. This serializes dilation, encoding, merge and stream,
so the staging SRAM and the list SRAMs are never shared between two tasks.

For a dilation, ``mds_dilate`` reads words 0 to W-1, where
W = ceil(min(N, 32768) / 128), through the bitmap read port (address, enable
and a four-bit select). The bitmaps are grouped in two channels, bitmaps 0
and 1 in channel 0 and bitmaps 2 and 3 in channel 1, and each channel
registers the OR of its selected read words, so that two 128-bit words reach
the dilation register. Channel words for a request sampled at edge e are in
the channel registers after edge e + 2. ``mds_dilate`` ORs the channels,
spreads each bit to its neighbours across words, masks segments at or
beyond N, and passes each dilated word to ``mds_rle``, which may hold it
(``word_ready``) while it emits the word's runs, one a cycle, into the
staging SRAM as records in the list format. At the end of the track
``mds_rle`` starts ``mds_merge`` with the number of runs staged, and
``mds_merge`` merges them with the current list into the other list SRAM,
one record a cycle, and swaps the two. For a flush, ``mds_merge`` streams
the current list.

The list SRAM is read ahead into four slot registers, and a read is issued
only while a slot is free, so ``rec_ready`` never reaches an SRAM pin. The
stream's output register set (``rec_data``, ``rec_last``, ``rec_valid``,
the transfer toggle and the slot read pointer) loads the record of the
slot under the read pointer whenever ``rec_valid`` is low or ``rec_ready``
is high, and the pointer then moves to the next slot, whose record is
already held there. A stall therefore keeps the record on the port and the
next ones in their slots, and no record is sent twice or skipped.

Control
~~~~~~~

``mds_regs`` runs the AXI4-Lite slave and register file on ``ctrl_clk``.
The ready signals come from the registered valids, and a write or read is
carried out only when the live valids are still high at the ready edge
(``write_handshake``, ``read_handshake``). A master drops its valids
without a handshake only in its reset, and the synchronized control reset
comes up to four cycles after the pin, so the ready register alone would
carry out a write that the master had withdrawn. The live valids reach only
``ctrl_clk`` registers and clock gates (the setting gates, COMMAND, the
write response and the read tracking), 44 endpoints from each write valid
and 9 from ``s_axi_arvalid``. With 1.25 ns of the period outside the block,
their worst setup slack at SS is +266.9 ps at 900 MHz and +544.9 ps at
800 MHz, into a WEIGHT_INIT gate enable, and their worst hold slack at FF
is +19.5 ps (build B4, ``scripts/axi_valid_paths.tcl``).
For each setting register it raises a one-cycle write strobe, and the core
copy of that register loads while the strobe is high; while the core is in
reset, every copy loads from the register file. A command is a level in the
control domain: ``mds_regs`` holds it pending until the core side takes it,
then the core side acknowledges, and the control side clears it. The
acknowledgement is a level too, which stays high until the pending bit has
cleared, so the control side sees it at its next edge whichever
``core_clk`` edge set it, and a command is taken once. The core
side takes a stop or load at once and a flush only when no earlier flush is
still outstanding (``flush_done`` from ``mds_merge`` ends one), and never
while the core is in reset. Status read-back goes through a core-side
multiplexer whose register the control side reads. BACKEND_BUSY is the OR of
the back end's busy states (``mds_bitmap``, ``mds_dilate`` and the stream of
``mds_merge``), the stop and flush markers in the equalizer, tracker and
classifier (each unit's ``marker_busy``, up to the bitmap's band-end and
flush inputs), and a stop or flush pending in COMMAND or in its command
pulse, so that a written command shows as busy from the edge that accepts
it until its work has ended. Because ``ctrl_clk``
rises on every second ``core_clk`` edge, these paths are timed as
synchronous single-cycle paths of one ``core_clk`` period and need no
synchronizer.

Clocks
------

==========  ===========  ===========  ===================  ==========================================
Clock       800 MHz      900 MHz      Setup / hold unc.    Drives
==========  ===========  ===========  ===================  ==========================================
core_clk    1.25 ns      1.111 ns     38 / 8 ps            sample pipeline, bitmaps, back end, stream
ctrl_clk    2.5 ns       2.222 ns     38 / 8 ps            AXI4-Lite slave and register file
fmt_clk     1.6667 ns    1.6667 ns    50 / 8 ps            the two sector bus stages
==========  ===========  ===========  ===================  ==========================================

``ctrl_clk`` is divided by two from the source of ``core_clk`` in the chip's
clock controller, and its rising edges fall on every second ``core_clk``
rising edge. The SDC declares it with ``create_clock`` and an aligned
waveform, so paths between the two clocks are timed as synchronous. The two
clocks reach the block on separate pins after separate chip-level branches,
so the SDC adds a pin-skew allowance of 30 ps to the setup and hold
uncertainty between them in both directions, and chip integration must keep
the skew between the two pins within 30 ps. ``fmt_clk`` is asynchronous to
both, and no signal crosses between it and them, so no clock group is
written. Scan shift runs all three clocks at 10 ns from their own pins.

The ``core_clk`` tree covers the block. The ``ctrl_clk`` tree is balanced to
the mean insertion delay of the ``core_clk`` tree by delay at its root after
clock tree synthesis. The ``fmt_clk`` tree is balanced between the west and
east bus register columns. Its root buffer stands near the block's centre,
so from release 1.2 a BUFx12f beside the ``fmt_clk`` pin drives the wire to
it, which the port's driving cell drove before (177.4 ps of transition at
the pin at SS in run R2). Each SRAM is clocked through a clock gate of its
own (SRAM clock gates). The builder would give the macros a tree of their
own and clock them far ahead of the registers that feed them, so the flow
takes the SRAM gates off the tree before clock tree synthesis. Afterwards
each gate is fed by a BUFx12f from a net of the free part of the
``core_clk`` tree (the part ahead of every clock gate), chosen so that the
macro's clock pin sees the edge 80 ps ahead of the mean register arrival
at SS. Every fakeram input needs about 50 ps of hold, which the advance
gives, while the read data still reaches its registers in the cycle.

The tree builder clusters registers at most 30 um across, but a register
that the placer puts away from the rest of its gated branch can still
share a leaf net with them. In run R6, ``u_classifier.pair_low`` and
``pair_hit`` stood 80.8 um from their leaf buffer, and their clock slew at
TT was 61.67 ps against the 60 ps limit. After the tree is built and the
leaf buffers are pulled back, every register more than 60 um (two cluster
diameters) from its clock driver is moved, with the outliers within a
cluster diameter of it, to a BUFx4 of its own midway between the driver
and their centre. This comes before the repairs, which then time the new
clock wires. In build T5 and the release runs R9 and R10, one such buffer
took the two classifier registers, whose clock slew at TT fell to 28.8 ps
and whose clock now arrives 19.5 ps later at TT. The farthest register then stood 47.2 um from
its clock driver, and the worst clock pin slew at TT was 32.1 ps, 27.9 ps
under the limit. Insertion delay and skew stayed within 2.2 ps of run R6's.

The SRAMs have a typical-only Liberty view, which every corner reads, so the
SDC derates their cell delays by 10% (0.90 early, 1.10 late). Every timing
figure of a path into or out of an SRAM is an estimate that carries this
derate.

Resets
------

Each clock has its own active-low reset pin, ``core_rst_n``, ``ctrl_rst_n``
and ``fmt_rst_n``. Each is taken into its domain by a two-register
synchronizer (``mds_reset_sync``) and then used as a synchronous reset. Every
register clock gate's enable is ORed with its domain's synchronized reset,
so gated registers see the reset too. The seven SRAM clock gates take no
reset term. The minimum low time of each pin is 4 cycles of
its own clock: 2 cycles pass the synchronizer with margin for an
asynchronous edge, 1 cycle opens the clock gates' latches, and 1 cycle
clocks the reset into every register. The core copies of the settings load
from the register file in the same cycles, and the weights take the copies
one cycle later.

The reset pins are asynchronous to every clock. The SDC bounds each with
``set_max_delay`` into its synchronizer's first register and removes the hold
check there, because the synchronizer resolves the arrival time.

The core reset is the OR of two registers, the synchronizer's second stage
and the register that extends it through an overlapping control reset, and
it reaches every core register and the enable of every core register
clock gate. The
gates sit on the free part of the ``core_clk`` tree, up to 200 ps ahead of
the registers (about 95 ps for their mean at SS), whose balanced tree
carries the delay of the gated branches.
With the reset registers on that balanced tree, the gate enables were the
worst setup paths of releases 1.0.1 and 1.1 (+36.5 ps at SS, nine buffer
levels from the extension register to an equalizer gate). From release 1.2
the flow clocks the synchronizer's second stage and the extension register
from the free tree, at the net whose arrival is nearest the gates' mean
arrival and nearest the register, after the tree is built and before the
repair that follows it. Their loads on the balanced tree then see an early
launch, and that repair adds the hold delay they need. The first stage
stays on the balanced tree, because it is the first register of the
``core_rst_n`` port and sign-off holds port registers within 5% of the
period of the mean arrival (moved too, it stood 74 ps early in run T2). The
second stage, clocked at the gates' mean, therefore has about 1.15 ns of
the 1.25 ns cycle to resolve, and about 1.0 ns of the 1.111 ns cycle in the
900 MHz grade, less the first stage's clock-to-output and the second
stage's setup.

From release 1.3 the core clock gates take their reset term from a copy
of the extension register (``gate_reset_extended``), ORed with the
synchronizer's second stage into ``core_gate_rst``, and the registers keep
``core_rst``. The flow clocks the second stage and the copy from the free
tree, and the registers' extension register stays on the register tree.
On the 1.2 layout at 900 MHz (run M1) the enables of the equalizer's stage
and update gates, which drive the largest gated branches and are clocked
highest in the tree (about 158 ps at SS), were 72.1 ps short. The
extension register then fed the gates and the registers alike, and its
output carried four hold buffers (about 120 ps at SS) that its scan
neighbour and the counters on the register tree needed, so every enable
waited for them and for the reset's whole buffer tree. Split in two, the
gates' reset has 75 loads and no hold need, and the registers' reset is
launched from their own tree. Each extension register loads its own
output ORed with the synchronizer's second stage, ANDed with the control
reset. In every cycle of a core reset both load the control reset, so from
the first cycle of any core reset they are equal and stay equal, and every
gate opens and closes in the same cycles as before. The two registers keep
separate feedback so that synthesis cannot merge them. Like every
register, the copy is a scan flop and also drives its chain neighbour's
scan input, so the hold delay that a later-clocked neighbour needs is
placed on that branch alone by the repair, which buffers only the loads
that miss hold.

Registered copies of the core reset for each unit were weighed and left
out. A copy that samples the core reset delays every unit's reset by a
cycle, which the interface specification does not allow (the internal
reset follows the pin by two or three cycles). A copy that repeats the
synchronizer's second stage makes the first stage feed several registers,
and a separate synchronizer for each unit could let the units leave reset
in different cycles.

Speed grades
------------

From release 1.3 the block is signed off in two speed grades on one
layout, 800 MHz and 900 MHz on ``core_clk``. The flow closes the layout at
900 MHz (``GRADE = 900`` in ``flow/pnr.mk``), and the 800 MHz grade then
has 139 ps more on every ``core_clk`` path. The SDC takes the grade from
the variable ``GRADE``, which sign-off sets for each mode, and only these
figures move with it:

====================================================  ===========  ===========
Figure                                                800 MHz      900 MHz
====================================================  ===========  ===========
``core_clk`` period                                   1.25 ns      1.111 ns
``ctrl_clk`` period                                   2.5 ns       2.222 ns
``fmt_clk`` period                                    1.6667 ns    1.6667 ns
time inside the block for an ``rc_*`` input           0.69 ns      0.551 ns
(``core_clk`` period less 560 ps)
time inside the block for a ``rec_*`` path            0.75 ns      0.611 ns
(``core_clk`` period less 500 ps)
time inside the block for an ``s_axi_*`` path         1.25 ns      0.972 ns
(``ctrl_clk`` period less 1.25 ns)
time inside the block for an ``fmt_*`` path           0.997 ns     0.997 ns
(``fmt_clk`` period less 670 ps)
bound on ``core_rst_n`` and ``ctrl_rst_n`` into       1.25 and     1.111 and
their synchronizers (one period of their clock)       2.5 ns       2.222 ns
bound on ``fmt_rst_n`` (one ``fmt_clk`` period)       1.6667 ns    1.6667 ns
port register window of sign-off (5% of the period),  62.5 and     55.6 and
``core_clk`` and ``ctrl_clk``                         125 ps       111 ps
====================================================  ===========  ===========

The port budgets are the specification's absolute times in both grades, so
every ``core_clk`` port path loses the whole 139 ps, every ``s_axi_*`` path
the 278 ps of the longer ``ctrl_clk`` period, and the sector bus nothing. The scan ports keep the budgets of
the 800 MHz periods in func mode (500 ps on ``core_clk`` chains), since there
they only keep the chain ends constrained, and scan shift is 100 MHz in
both grades. Paths between ``core_clk`` and ``ctrl_clk`` stay single-cycle
paths of one ``core_clk`` period, with the 30 ps pin-skew allowance. Every
latency of the interface specification is a count of clock edges and is
the same in both grades, the seven-edge adaptation loop included.

Timed at 900 MHz, the routed 1.2 layout (run M1) failed 70 endpoints, in two
classes. Every other class (SRAM paths, the equalizer's data paths and
adaptation loop, dilation into the merge point, counters, control and AXI)
had positive slack at 900 MHz as it stood.

===========================================  =========  ==========  =====================================
Class                                        Endpoints  Worst       Fix in release 1.3
===========================================  =========  ==========  =====================================
``rec_ready`` into the stream output         64         -87.7 ps    ``out_hold`` kept as a net of its own
registers
core reset into the equalizer's clock gate   6          -72.1 ps    ``core_gate_rst`` (Resets)
enables
===========================================  =========  ==========  =====================================

Power and IR drop at 900 MHz are estimates, like those at 800 MHz. In
release run R11 sign-off ran the testbench's workload at 1.25 ns for the
800 MHz grade and at 1.111 ns for the 900 MHz grade (``+period_ns``), on the
same netlist and parasitics:

==============================  ===========  ===========
Figure (R11, TT)                800 MHz      900 MHz
==============================  ===========  ===========
power in the workload           61.9 mW      65.0 mW
of which in the SRAMs           51.0 mW      52.8 mW
leakage                         1.01 mW      1.01 mW
static IR drop, VDD / VSS       2.29% /      2.38% /
                                1.87%        1.93%
==============================  ===========  ===========

Scaling every dynamic part of the 800 MHz power by 9/8 gives
1.01 + 60.9 x 1.125 = 69.5 mW, an upper bound. Sign-off's figure is lower
because the SRAMs' power is what the kit's fakeram Liberty gives for the
activity, and it grows by only 3.7%. The IR check adds the specification's
macro estimates (6 mW for each 256x128, 4 mW for each 256x64 and 3 mW for
the 128x64, 35 mW in all), which are not tied to a clock. If every current,
those estimates included, grew by 9/8, the drop would be at most
2.29% x 1.125 = 2.58% on VDD, still under the 3% limit. Both figures rest
on the fakeram Liberty and the specification's macro estimates, so analyse
the block again when the SRAMs' own power models are available.

``rec_ready`` drives the load enable of the stream's output register set
(``rec_data``, ``rec_last``, ``rec_valid``, the transfer toggle and the
stream read pointer) directly, because a registered ready would repeat or
lose a record. In 1.2 synthesis mapped that enable together with the next
record's selection and the reset, and ``rec_ready`` passed eight gate
levels to a ``rec_data`` input. From 1.3 the hold condition
(``rec_valid`` high and ``rec_ready`` low) is a net that synthesis keeps, so
``rec_ready`` passes one gate, the fanout buffers and the hold multiplexer.
The logic is the same, so the ports behave exactly as before.

Power
-----

Sign-off's power figure is the power at TT in the testbench's workload. It
includes the specification's macro estimates (6 mW for each 256x128, 4 mW
for each 256x64 and 3 mW for the 128x64, 35.0 mW in all) as a constant, on
top of what the fakeram Liberty gives for the SRAMs. In release 1.3 the
seven SRAM clock pins took 15.06 mW of the 61.9 mW at 800 MHz and 16.93 mW
of the 65.0 mW at 900 MHz, because the Liberty charges 1.345 pJ on every
clock transition, rising and falling, whether ``ce_in`` is high or not,
while the workload enables a
bitmap in at most 5.3% of its cycles, a list SRAM in 0.3% and the staging
SRAM in 0.14% (record P1, ``runs/power-p1.rst``). Everything else that the
design can change came to 11.9 mW at 800 MHz, of which the clock tree took
3.1 mW, registers 3.2 mW, logic 4.6 mW and leakage 1.0 mW.

SRAM clock gates
~~~~~~~~~~~~~~~~

Each SRAM wrapper puts an ICGx1 gate in front of the macro's clock pin.
The gate's enable is the macro's ``ce_in`` and its test enable is
``scan_en``, and it takes no reset term. The gate latches ``ce_in`` OR
``scan_en`` while ``core_clk`` is low, so the macro sees a rising edge in
exactly the cycles in which it samples ``ce_in`` high, and reads and writes
happen on the same edges as before. A read cycle loads ``rd_out``, which
the unit takes in the next cycle as before. A write cycle writes its word
and, in the kit's model, loads ``rd_out`` with the word it replaces. The
macro's own ``ce_in`` pin stays connected. In a cycle
with ``ce_in`` low the macro does nothing, with an edge or without one. The
only difference is ``rd_out`` after such a cycle: the kit's model sets it
to unknown on an edge without ``ce_in``, whereas the gated macro keeps the
last word read. No unit uses ``rd_out`` except in the cycle after its own
read, and the bitmap read channels mask every bitmap that the request did
not select.

The enables come from the units as in 1.3: the bitmaps' clear, store and
read selection, the list SRAMs' registered enables and the staging SRAM's
write and read. During a core reset the registered enables are low, and a
bitmap clear after the reset enables its bitmap for each word it writes.
In scan shift ``scan_en`` opens every gate, so the macros are clocked as
in 1.3. They hold no scan state, and in shift their outputs reach only the
D inputs of registers that take their scan input instead. In capture,
which is the functional mode with ``scan_en`` low, the macros hold what
shift wrote into them, so their contents after scan are undefined and a
core reset must follow scan before normal operation, as after power-up.
``scan_en`` changes only with the clocks stopped, so both modes hold it
constant. The equalizer holds no SRAM, and the adaptation loop keeps its
seven ``core_clk`` edges from a sample pair to the weight update that it
causes (Sample pipeline).

The enable must meet the gate's setup at the gate's clock pin, which sees
the edge a gate and a pin buffer ahead of the macro, so each enable path
loses that delay against 1.3. Sign-off times the gates' clock-gating setup
and hold in every mode and corner, and a gate whose setup is met passes no
glitch. The flow places each gate beside its macro's clock pin, inside the
channel fence for a bitmap, with a BUFx4 between the gate and the pin
(Clocks). The gates stay out of the mean arrival of the register clock
gates to which the reset registers are clocked (Resets), because they take
no reset term.

Modes
-----

==========  ===================  ==========================
Mode        Case analysis        Clocks
==========  ===================  ==========================
func        ``scan_en`` = 0      as above
shift       ``scan_en`` = 1      all three at 10 ns
==========  ===================  ==========================

Every clock gate's test enable is driven by ``scan_en``, so every register is
clocked in shift.

Scan
----

Every register is a scan flop (SDFH, which has QN only, so the chains invert).
Synthesis maps registers to DFFHQN, and the flow swaps each for the SDFH of
the same drive after the floorplan. After global placement the chains are
stitched by location. A chain stays within one clock domain, so no lockup
latches are needed, holds at most 800 registers, and never ends on a reset
synchronizer's first register. The 16 ``scan_in`` and ``scan_out`` ports are
shared out over the domains in proportion to their register counts.

Floorplan
---------

The outline follows from the synthesized area at 48% starting utilization
and a 3:2 rectangle, wide along the bus:

=======================================  ========================
Item                                     Value
=======================================  ========================
standard cells (flops counted as SDFH)   5,673 um2
macros (4 + 2 + 1)                       7,384 um2
core area at 48%                         27,202 um2
core, rounded to the row and site grid   203.040 x 133.920 um (27,191 um2)
die (4.32 um margin)                     211.680 x 142.560 um (30,177 um2)
=======================================  ========================

The core height is a multiple of 2.16 um (eight rows, 45 M4 tracks), so that
the bitmap SRAMs, placed flush with the north edge, keep their M4 pins on
track. The figures above come from the synthesis of the RTL at TAPS = 9
(39,354 cells with every register kept, runs F5 to F7). Since the RTL
freeze the die and core are fixed settings of the flow, so a later netlist
change cannot move them. The floorplan stage prints the starting
utilization of the netlist against the fixed core and stops outside 46% to
50%, and the placed-design check holds the die and core to the settings.

.. code-block:: text

   y=134 +----+--------------+--------------------------------------+--------+----+
         | F1 | equalizer    | B0 MY |c0| B1 R0 | B2 MY |c1| B3 R0   | L0 R0  | F2 |
         |    | update cells |   (84 um tall, flush with north)     | L1 R0  |    |
  fmt_in |    |              |                                      | S  R0  |    | fmt_out
         +----+ multipliers  +--------------------------------------+        |    |
  rc_*   |      adder tree     tracker, classifier, dilation, rle     merge         | rec_*
   y=0   +-----------------------------------------------------------------------+
                       south: AXI, clocks, resets, scan

The four bitmap SRAMs stand in a row against the north edge. Their pins are
on one vertical edge, so B0 and B2 are mirrored (MY) to face channels c0 and
c1 (6.5 um wide). Each channel holds only the read registers and the pair OR
of its two SRAMs, in the rows of the read data pins, and the gate that
drives each write data, address and control pin, in the row of that pin
against the macro's halo. Global placement is kept out by a hard blockage,
and the channel then becomes a fence for exactly those cells. Write drivers
left to the placer landed west of B0 and east of B3, and their nets crossed
the macros on M6 with slews up to 0.83 ns (run F1). The two list SRAMs and
the staging SRAM are stacked at the north-east with their pins facing west
to the merge sorter. Every macro has a 2.16 um halo for hold buffers on its
inputs. F1 and F2 are the bus register columns at the west and east edges,
each register in the row of its pin. Each first-stage register drives its
200 um wire over the bitmap row through an INVx13. Extracted, such a wire is
about 2.8 kohm and 54 fF, and unrepeated it left far-end slews of up to
0.40 ns at SS against the 320 ps limit, with 24 of the 288 wires over 80% of
it (run F7). Each wire is therefore split by one BUFx4f in channel c0, which
lies at the middle of the block, in the channel row nearest the wire's
track. A half-length segment has a quarter of the wire delay. The repeater
is a buffer, not a register stage: the bus keeps exactly two stages, and no
logic of the block touches it. Both halves of every wire are held, so that
repair neither buffers nor resizes them.
No signal may use M1 to M5 in the margin beyond the north edge, which has
no pins: the router had taken the top bus wires along it on M2, and their
far-end slews reached 0.49 ns. The obstructions are dropped before the
final database is written.

Pins follow the data flow: ``rc_*`` on the lower west edge, ``fmt_in_*`` on
the upper west edge, ``fmt_out_*`` on the upper east edge opposite their
inputs, ``rec_*`` on the lower east edge, and the AXI port, clocks, resets and
scan ports in the middle half of the south edge.

Up to release 1.1 the pin placer put each pin on its edge beside the cells
that it serves, after a first global placement. From release 1.2 the bus
pins are placed by rule as before, and every other pin takes its layer and
box from ``flow/pins.txt``, which ``scripts/pin_list.tcl`` wrote from the
routed 1.0.1 database, so that a chip built around the block keeps its
pins. Global placement no longer moves them.

Power grid
----------

VDD and VSS run on M1 and M2 rails, M5 vertical straps (which also cross the
macros' M4 supply pins), M6 horizontal straps and M7 vertical straps, joined
by a core ring on M6 and M7. No shape is drawn above M7.

=====  ======================  ==============  ===============
Layer  Straps (width, pitch)   Planned share   Limit
=====  ======================  ==============  ===============
M5     0.216 um, 3.84 um       20%             none
M6     0.544 um, 4.80 um       32%             35% of tracks
M7     0.544 um, 4.80 um       32%             35% of tracks
=====  ======================  ==============  ===============

The drop is judged with the rails fed only at the core ring, on all four
sides, because no layer above M7 can feed the interior. As a first estimate,
take the grid as two sheets in parallel: M6 at 32% gives 0.38 / 0.32 =
1.19 ohm/sq across the width W = 203 um, and M7 at 32% with M5 at 20% give
about 0.80 ohm/sq across the height H = 134 um. A sheet fed at both ends
drops J R L^2 / 8 at its middle, so the two paths in parallel give
V = J / (8 / (1.19 W^2) + 8 / (0.80 H^2)), about 1,400 J with J in A/um2.
At 100 mW and 0.7 V (143 mA a rail over 27,200 um2, J = 5.3 uA/um2) this is
7 mV, 1% of the supply, before the via stacks and rails down to M1. The
sign-off ``ir`` check with sources along the ring gives the real figure; the
grid is resized from it and from the placed power estimate. Both rest on the
SRAMs' power, which comes only from their typical-only Liberty and the
specification's macro estimates, so the block's power and IR-drop figures
are estimates.

Spare cells
-----------

The next change of the block is planned as a metal-only ECO, so the layout
carries spare gates near the logic that late changes touch most: the
register file and its status read-back, the status counters, the command
and stream control, and the merge control. The gates come in clusters of
one mix each, and every cluster has its own tie-low cell (``TIELOx1`` of
the flow's primary Vt, L). The tie cell's output holds every gate input of
its cluster low, and the gate outputs are left unconnected.

Two mixes cover the expected changes. A change in control logic is most
often a new term of up to four signals in an enable or a state transition,
or one more bit in a read-back multiplexer. A 4-input gate, a 2-input gate
and an inverter build one such term, and an AO22 or AOI22 with an
inverter builds a multiplexer bit (the kit's libraries in this flow have no
multiplexer cell). The control mix holds two terms and two multiplexer
bits on a shared select, with a buffer for a longer wire. A change in a counter is typically
to make it saturate instead of wrapping. For a 32-bit counter that takes
eight NAND4 on the bits, two NOR4 on their outputs, a NAND2 that is low
when all 32 bits are one, and a NAND2 with an inverter that gates the
increment, 13 gates in all. The flops have only an inverted output, so
the bits whose true value has no inverter in the netlist need one each,
and a counter that adds more than one needs OR terms on its low byte. The
counter mix holds the 13 gates, five inverters and two AO22 (an AO22 with
its inputs paired is an OR2).

=======  =====================================================================  ==========
Mix      Gates                                                                  Area (um2)
=======  =====================================================================  ==========
control  4 INVx1, 1 BUFx2, 2 NAND2x1, 2 NOR2x1, 1 NAND4xp25, 1 NOR4xp25,        1.356
         1 AOI22xp5, 1 OAI22xp5, 2 AO22x1, 1 OA22x2 (16 gates)
counter  5 INVx1, 1 BUFx2, 2 NAND2x1, 1 NOR2x1, 8 NAND4xp25, 2 NOR4xp25,        1.691
         2 AO22x1 (21 gates)
=======  =====================================================================  ==========

The xp gates are on the flow's don't-use list, which only keeps repair
from choosing them. The clusters of a unit are spread over its registers,
about one cluster for every 40 to 100 control registers. The counters get
one cluster for each of the nine 32-bit status counters (SAMPLE_COUNT to
RECORDS_SENT), so that every one of them can be made to saturate, and
LIST_LENGTH shares them.

==========  ===========================================  =========  ========  =======  ==========
Unit        Registers, by name                           Registers  Clusters  Mix      Area (um2)
==========  ===========================================  =========  ========  =======  ==========
regs        ``u_regs.*``, ``s_axi_*``                    610        6         control  8.40
counters    the status counters of the register map      296        9         counter  15.62
command     ``cmd_*``, the flush and merge handshakes,   142        3         control  4.20
            ``task_*``, ``u_bitmap.u_queue.*``
stream      ``streaming``, ``rec_*``, ``u_merge.out_*``  87         2         control  2.80
merge       the other control registers of ``u_merge``   123        3         control  4.20
total                                                               23                 35.21
==========  ===========================================  =========  ========  =======  ==========

Each area counts the tie cell, so the block gets 413 gates and 23 tie
cells. The register counts are those of run P3. The floorplan stage adds
the spares' area, taken from the settings and the masters, to the starting
utilization, which rises from 48.0% to 48.1% of the fixed core.

The mixes of release 1.2 follow what the 1.1 ECO needed (see Release 1.1
ECO): each counter cluster has three more inverters and two AO22, and
each control cluster one more inverter and a second AO22, so that two
multiplexer bits can share a select. Releases 1.0.1 and 1.1 had 340 gates
in the same 23 clusters. The mixes hold no register. A spare flop is of
use only on the clock tree and a scan chain, which a metal-only change
cannot give it without editing the tree, a held flop stops the tree
builder, and equivalence checking would count it as a register of the
design. A change that needs state is therefore a base release.

The spares are created after global placement. For each unit, the flow
takes the placed registers by name, sorts them by x, then y, then name,
cuts them into as many equal groups as the unit has clusters, and lays
cluster k out in rows of at most nine cells centred on the median register
of group k. Cells are named ``spare_UNIT_K_KIND_I`` (for example
``spare_counters_4_nand4_3``), the tie cell ``spare_UNIT_K_tie`` and its
net ``spare_UNIT_K_low``. The gates, tie cells and tie nets are held
(DoNotTouch), so that repair neither removes the unloaded gates nor buffers
the tie nets, and only legalization moves them. The supplies are joined
before the cells are held, because ``global_connect`` skips a held cell.
To use a spare in an ECO, you release the gate and its tie net, move the
inputs that you need to their new nets and connect the output.

The placed-design check ``spare_cells`` counts the spares of each unit by
master against the settings. It also requires every gate input on its own
cluster's tie cell, every gate output free, every cell held, and every
cell within 5 um (centre to centre, x plus y) of a register of its unit.
In run P3, legalization moved no spare more than 0.97 um, the farthest
spare lay 2.0 um from a register of its unit, and the placed timing did not
change.

Repeatable build
----------------

A build must give the same bytes from the same commit at the same thread
count, so that the views committed from one build match every later build
of that commit, and sign-off's ``rebuilt`` check holds on a clean checkout.
Each stage is stamped by the content of its inputs and of the stages before
it, not by file dates, and runs at the thread count that ``THREADS`` pins
(8 for release builds). The multi-threaded steps may divide their work by
the thread count, so builds are compared only at one count.

Five things did not repeat, and each was removed at its cause:

- OpenROAD's ``optimize_mirroring`` sorts nets by length alone and breaks
  ties by heap address, so two runs on one input mirrored 14,857 and
  14,859 cells, and a run from a checkout at another path 14,855, even
  with address randomization turned off. Detailed placement now mirrors in
  two passes of its own, which visit the cells in database order and keep
  a flip only if it shortens the cell's nets. They shorten the placed wire
  length by 1.1%, as the tool's pass did.
- KLayout stamps the GDS library and each cell with the time of writing.
  The GDS stage writes the stream again with zero dates.
- OpenROAD writes the time into the SPEF header. The routed ECO and the
  views write it empty.
- The routed databases kept the extraction rules' path, which named the
  checkout. Extraction now reads the rules by file name.
- ``write_sdc`` lists the SRAM masters' derates in heap-address order. The
  views stage sorts each run of derate lines, whose order has no meaning.

Run S1 compared every stage of two builds from checkouts at different
paths and found the third and fourth. The release builds B1 and B2 found
the fifth, and the release runs R2 and R3, two clean builds of the release
commit side by side, gave equal products. ``scripts/build_checksums.sh``
lists the checksums to compare.

Routed ECO
----------

The last slew, setup and hold misses are repaired on the extracted routing,
in the stage between detailed routing and fill (``flow/eco.tcl``). It
extracts the routed database with the sign-off extraction rules, repairs
with a 10 ps hold margin and a 10% slew margin, and routes only the nets
whose pins changed.

Up to release 1.1 this stage repaired to 6 ps and sign-off then read 2.1 ps
at FF. The repair leaves a placement estimate on every net that it tries,
even where it takes the move back, and on R4's database that raised the
load of ``u_bitmap.bitmap_state[3][1]`` from 5.05 to 7.53 fF and showed
+9.3 ps at ``u_bitmap.buffer_word[0]/SI``, which had +2.6 ps. So after each
hold round the stage reads the extraction again and repairs what the
estimates hid, for at most three rounds and until a round gains nothing.
The legalization after the repair also moved 187 placed cells on that
database. The cells placed before the repair are now locked while it
runs, so that only new and resized cells move. The 10 ps margin leaves
room for the up to 5 ps by which the reroute moves endpoints that the
repair left alone. With these changes the stage gave +8.4 ps at FF on R4's
database, and sign-off agreed.

Each port budget counts from the register whose clock arrival is nearest
the mean when the constraints are read. Up to run R6 the stages after the
tree read the constraints before any parasitics. On R6's routed database
the routed repair then chose ``seg_cylinder[0]``, 19.1 ps ahead of the
mean at SS, where sign-off, which reads its parasitics first, chose
``run_drops[21]`` at the mean. Every port path read 17.1 ps off, inputs
better and outputs worse, while the extraction equalled sign-off's
(``scripts/port_paths.tcl``, ``runs/release-r9.rst``). The tree repair,
global route and routed repair now read the constraints after their
parasitics. The routed repair then reads the worst port path 0.6 ps better
than sign-off, because it loads the fast corner too and picks the register
nearest the mean at both. From release 1.3 it repairs setup to 20 ps at
900 MHz, which covers that, the up to 5 ps by which the reroute moves
endpoints that it left alone, and some margin. In release 1.2 it aimed at
50 ps at 800 MHz, 13.5 ps over that release's setup goal. The 800 MHz
grade's goal of +36.5 ps now holds with the 139 ps of its longer period.

From release 1.3 the stage first gives every output whose net also runs to
loads inside the block a buffer of its own at the pin (69 buffers, most of
them on ``rec_data``, and one for ``s_axi_awready`` and ``s_axi_wready``,
which share a register and a net). The driver and the inner loads move to a
new net, and the port keeps the net of its own name, which the netlist
joins to the port. The Liberty view takes each output's net as a lumped
load at its driver, so where that net also fed internal loads, their wire
delay was missing from the model. On build U1, ``s_axi_wready``'s
clock-to-output read 25.7 ps under flat timing at SS, over the views
check's tolerance of 3 ps or 5%, and release 1.2 had stood at 24.7 ps on
the same output. The buffer leaves the port a short net of its own, as
every switching input already has.

The router's first pass works in tiles of seven gcells (3.99 um). Where a
kept wire has a vertex on its own pin's M2 bar exactly at a tile edge, and
the pin's access points all lie in the next tile, the router stops with
DRT-1231 (a pin without access point). On R6's database exactly two wires,
to the SE pins of ``u_rle.cylinder[5]`` and
``u_merge.gen_stage_slot[0].slot_data[33]``, did so, and they were the two
pins that had stopped the stage. The stage now unroutes every kept wire
of that kind with the changed nets, and on R6's detailed route it then
routed at its first attempt (run E2). make still runs the stage again,
with the named nets unrouted, if the router stops on a pin for another
reason. In release 1.3 every build stopped so once, on
``core_reset_extended/SE``, which the check had not flagged, and the second
attempt routed (runs U1, U3, R11 and R12). That wire's vertex lies on gcell
line 170, two lines past a first-pass edge, and the router stopped in its
third pass, whose tiles are shifted. The check therefore takes every gcell
line as a tile edge, and flags 38 wires on R11's detailed route. There,
with 5 threads, the stage stopped on that pin as R11 had with the old
check, and routed at its first attempt with the new one (runs E5 and E6).
In build B2 of release 1.4, with 8 threads, the check flagged 40 wires and
the stage routed at its first attempt.

Extraction rewrites every wire that it reads and drops the router's patch
shapes, so the stage keeps a copy of every wire, puts it back on each net
that the repair left alone, and writes its database before the extraction
that reports the result. With nothing to repair, it writes
the detailed route unchanged.

Tap count
---------

TAPS sets the size. Synthesis gave 37,728 cells at TAPS = 8, 39,343 at 9,
43,797 at 12 and 50,973 at 16, about 1,500 cells a tap. Run F1 placed 52,150
cells at TAPS = 12, 8,353 more than its netlist, of which 4,984 were hold
buffers and the rest clock tree and repair cells. With that overhead,
TAPS = 9 comes to about 47,700 placed cells and TAPS = 10 to about 49,200,
so TAPS is 9, the nearest to the specification's 48,000. Run F7 then
placed 47,961 cells.

RTL freeze
----------

The RTL is frozen at commit 707f4d2, with TAPS = 9, and the outline with it
(core 203.040 x 133.920 um, die 211.680 x 142.560 um). A later change to
``rtl/`` needs a reason from a report, a review finding or a failing test,
and is made as an ECO patch so that ``make`` still rebuilds the frozen
design.

Release 1.1 ECO
---------------

Release 1.1 (saturating drop counters) is built on the routed 1.0.1
database from the spares alone. No tool computes a functional patch, so
the ECO finds one by structure and simulation, in steps that make runs in
``build/eco/``:

1. The released and the patched synthesis are simulated from the same
   register states and inputs, and the registers whose next state differs
   are listed. They must be exactly the counters that the change's counter
   list names (``ECO_CHANGES``), with the rule of each: a count by one on a
   step register, or an add of an operand register.
2. For a count by one, the step register's output is followed through
   buffers to the cells where it enters the counter's cone. Each such cell
   must feed the counter alone. Its step pin takes the step ANDed with
   "counter not all ones", so that the step and its other loads (the clock
   gate, the dropping logic) are unchanged.
3. For the add of RECORD_DROPS, simulation finds the carry out of the low
   byte, the update enable and the reset among the cone's nets. The carry
   must cut the low byte from the upper bits. It reaches them ANDed with
   "upper 24 bits not all ones", and when a carry meets all-ones upper bits
   in an update outside reset, the low byte's next state is forced to ones.
4. Each new gate takes the nearest free spare that can serve its function
   within 40 um. A wider spare serves a narrower function by repeating an
   input, and a NOR4 by leaving inputs on its tie net. Before any edit, the
   patched cones are simulated against the saturating count.
5. The edits release each used spare and its tie net, and the touched nets
   lose their wires. The route runs from DEF in a session of its own with
   every other net made special, so that the router cannot move it, and
   puts the held wires back afterwards. The router's own check then runs
   on the result in another session, because the router does not hold its
   corner spacing rules against special wires. A held net in a violation
   with a new wire is released and rerouted on the next attempt.
6. The GDS, the views and the sign-off of release 1.1 then run on the ECO
   database, with a ``frozen`` table against 1.0.1 (base layers, ports,
   pins, pin order, outline and clock tree).

The counter mix above was sized for counters whose true outputs all have
an inverter already. TRACK_DROPS lacked 2 of them, RUN_DROPS 10 and the
upper bits of RECORD_DROPS 2, so each took inverters from nearby
clusters. RECORD_DROPS needed 31 gates, eight of them OR functions on its
low-byte next state, and no AO22 stood within 20 um. A next base release
would do better with three more inverters in each counter cluster and a
counter mix with two AO22 for an add.

From release 1.2 the saturation is in the RTL, and the patch of release 1.1
is no longer applied. Releases 1.0.1 and 1.1 are built from commit 2c5f68a.
The ECO steps stay for the next metal-only change on a routed database. make
reads them only when you give the change's patch, its counter list and its
release (``ECO_PATCH``, ``ECO_CHANGES`` and ``ECO_RELEASE``, the last naming
``signoff/release-ECO_RELEASE.toml`` with its ``frozen`` table), and the
spare mapping serves counters that count by one or add, as in 1.1.

Release 1.2
-----------

Release 1.2 is a base release built from the RTL by the full flow. Its RTL
is that of release 1.1, with the drop counters saturating, and its
outline, pins, port names, SRAMs and TAPS = 9 are unchanged. The flow
changes are the clocking of the core reset registers (Resets), the pins
placed from release 1.0.1's list (Floorplan), the ``fmt_clk`` pin buffer
(Clocks), the clock buffers for outlying registers (Clocks), the spare
mixes (Spare cells), the second look of the routed repair, its port timing
and its unrouting of wires that stop the router (Routed ECO), and a setup
target of 30 ps for the repairs ahead of routing, since routing gave 17 ps
over the global-route estimate in release 1.0.1.

Its sign-off configuration (``signoff/release-1.2.toml`` at commit cca7584) adds two goals to
the specification's limits:

==================  =========  ============================================
Figure              Goal       Derivation
==================  =========  ============================================
``hold_slack_ns``   >= 0.006   Flat timing of a chip reads hold inside a
                               block 4 to 6 ps worse than the block alone,
                               so the block keeps 6 ps at every corner and
                               in both modes. Release 1.0.1 kept 2.1 ps.
``setup_slack_ns``  >= 0.0365  Release 1.2 must be no slower than 1.0.1,
                               whose worst setup slack at SS was +36.5 ps
                               (run R2).
==================  =========  ============================================

Release run R6 met both goals, with +7.8 ps of hold at FF and +49.0 ps of
setup at SS, and failed only the clock slew limit at TT, at two registers
of one leaf net in the classifier (61.67 ps against 60). Run R8 buffered
them in the routed repair, which timed the new clock wires by estimate and
left one of the registers 7.3 ps short of hold after the reroute. The
buffer now comes in the clock tree stage (Clocks), and the stages after
the tree read the constraints as sign-off does (Routed ECO). With both
changes, build T5 passed sign-off with +51.3 ps of setup at SS and
+8.8 ps of hold at FF, and the release runs R9 and R10 repeated it
(``runs/release-r9.rst``).

Release 1.3
-----------

Release 1.3 adds the 900 MHz grade on the layout of the 800 MHz grade
(Speed grades). Its RTL differs from release 1.2 in two places, the clock
gates' copy of the core reset (Resets) and the stream output register set
(Speed grades), and neither changes what is seen at the ports. The flow
changes are the grade of the layout (``GRADE = 900``), the reset registers
clocked with the gates (the second stage and the gates' copy, no longer the
registers' extension register), the routed repair's setup target of 20 ps
at 900 MHz and its buffers at the outputs (Routed ECO), and the views of
each grade's constraints.

The 800 MHz grade keeps the configuration ``makatite_mds`` and the goals
of release 1.2, hold of at least +6 ps and setup of at least +36.5 ps. The
900 MHz grade is the configuration ``makatite_mds-900``, the same file run
with ``-D grade=900``. It includes the same locked limits, and its goals
hold ``core_clk`` to at most 1.111 ns, ``ctrl_clk`` to at most 2.222 ns and
hold to at least +6 ps. Its setup is held to 0 by the limits, since the
locked period is the longest that either grade may use.

Build U3 passed sign-off in both grades, with +219.9 ps of setup at SS at
800 MHz, +80.9 ps at 900 MHz and +9.0 ps of hold at FF in both, and the
release runs R11 and R12 repeated it (``runs/grade-u1.rst``,
``runs/release-r11.rst``).

Release 1.4
-----------

Release 1.4 lowers the workload power on the outline, pins, port budgets
and clocks of release 1.3, in both grades. Its one RTL change is the SRAM
clock gates (Power), which record P1 traced to 15.06 mW of the 26.9 mW
that the design adds at 800 MHz to the macro estimates. The record put the
other candidates at under 1.2 mW together (gates for seldom-loading free
registers, holding the equalizer's operands outside the read gate, a
shorter root delay chain, SLVT to LVT swaps), so only the flow takes some
of them up.

The flow changes are these. The SRAM gates leave the tree before clock
tree synthesis and are fed afterwards (Clocks). The finishing stage swaps
every SLVT cell whose paths all keep 60 ps of setup at SS in the 900 MHz
grade for its LVT twin (``flow/vt_swap.tcl``), which leaves the routed
repair's 20 ps margin alone, since the swap's rounds return any cell that
falls under 60 ps. The routed repair's kept-wire check takes every gcell
line as a tile edge (Routed ECO). Scan keeps the early-clocked reset
registers off the chain ends, because a chain end is a port register and
build B2 ended a chain on ``u_core_reset.stage2_n``, 75.8 ps ahead of the
register mean at SS against the limit of 62.5 ps.

The register tree's root delay chain waits for the gated branches: the
gate clock pins see the edge about 66 ps after the free tree's leaves
would, and a gated branch takes another 68 ps from the gate to its
registers (B2, TT). Clustering the gates as tightly as the registers
(trial C1) took one buffer off the chain and left 27 gated branches more
than 30 ps late against 9, so it was not kept, and the chain's power
(0.06 mW) did not justify a tree built by hand.

Each grade's configuration holds the workload power at TT to two thirds of
release 1.3's design part on top of the macro estimates, at most 52.9 mW
at 800 MHz and 55.0 mW at 900 MHz, beside its timing goals, and the
900 MHz grade also holds setup at SS to at least +20 ps.

Release 1.5
-----------

Release 1.5 mends two faults of release 1.4 at the AXI port and in STATUS,
on the outline, pins, SRAMs, scan, resets, clocks, port budgets and goals of
release 1.4, in both grades. A write is carried out only when its
handshake completes, and a read is answered only when its handshake
completes (Control), so a write whose valids fall in a control reset before
the ready edge leaves the register file, the core copies and COMMAND as
they were. BACKEND_BUSY now covers a stop or flush from its write until its
work has ended (Control). No cycle at the ports moves otherwise.

The change is small, but it touches the AXI input paths and the status
multiplexer, so the release is a new layout run of the full flow from the
RTL rather than an ECO on the 1.4 database. The flow and constraints are
those of release 1.4. Build B4 and the release run R15 keep setup at SS of
+193.4 ps at 800 MHz and +54.4 ps at 900 MHz, hold of +10.1 ps at FF, and
workload power of 47.00 and 48.28 mW, within the goals of release 1.4.
