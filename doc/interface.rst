Makatite-MDS interface specification
====================================

Makatite-MDS takes two 8-bit read-channel samples every ``core_clk`` cycle,
equalizes them, tracks their baseline and envelope, flags asperities and
shallow dropouts for each segment, spreads every flag to its neighbours across
tracks and segments, and keeps a sorted list of defect runs that firmware
sends to the buffer manager with a flush command. It also carries the disk
formatter's sector bus from its west edge to its east edge through two
registers. This document gives what you see at the ports and registers, with
every number that you need to verify the block.

Clocks and resets
-----------------

============  ==========  ==========  =========================================================
Clock         800 MHz     900 MHz     Use
============  ==========  ==========  =========================================================
core_clk      1.25 ns     1.111 ns    sample pipeline, bitmaps, back end, record stream
ctrl_clk      2.5 ns      2.222 ns    AXI4-Lite slave and register file
fmt_clk       1.6667 ns   1.6667 ns   the two sector bus stages
============  ==========  ==========  =========================================================

The block comes in two speed grades from one layout, which differ only in
the periods of ``core_clk`` and ``ctrl_clk``. Every latency, reset length
and rate in this document is counted in cycles of a clock and holds in both
grades. The port budgets are the same absolute times in both grades:

=========================  ==============================  ===================
Ports                      Budget outside the block        Clock
=========================  ==============================  ===================
``rc_*``                   560 ps input                    ``core_clk``
``rec_*``                  500 ps input and output         ``core_clk``
``s_axi_*``                1.25 ns input and output        ``ctrl_clk``
``fmt_in_*``               670 ps input                    ``fmt_clk``
``fmt_out_*``              670 ps output                   ``fmt_clk``
=========================  ==============================  ===================

Scan shift runs every clock at 100 MHz in both grades. Shift also writes the
SRAMs, so apply all three resets after scan before normal operation, as
after power-up.

``ctrl_clk`` is ``core_clk`` divided by two outside the block. Its rising edges
fall on every second rising edge of ``core_clk``, and the two are timed as
synchronous clocks. ``fmt_clk`` is asynchronous to both, and no signal
crosses between it and them.

Each clock has its own active-low reset pin. A reset pin is asynchronous, is
synchronized into its domain by two registers, and then resets the domain
synchronously, so the clock must run during reset.

============  ===============================  ====================================================
Reset         Minimum low time                 What it clears
============  ===============================  ====================================================
core_rst_n    4 ``core_clk`` cycles            the sample pipeline, weights (reloaded from WEIGHT_INIT),
                                               tracker, classifier, bitmap ring, back end, list,
                                               status counters, ``rec_valid``
ctrl_rst_n    4 ``ctrl_clk`` cycles            the AXI slave, the register file (to reset values),
                                               pending commands
fmt_rst_n     4 ``fmt_clk`` cycles             the two bus valid bits only
============  ===============================  ====================================================

The internal reset of a domain follows the arrival of its pin's edge at the
synchronizer by two or three cycles of its clock. The wire from each pin to
its synchronizer is bounded to one period of its clock, so counted from the
pin the internal reset can follow by up to four cycles. When a control
reset overlaps a core reset, the core stays in reset until the control
reset has ended too, so that the core copies of the settings end up holding
the register file's reset values. Overlap is decided inside the block, where
the two synchronizers differ in delay. A ``ctrl_rst_n`` that falls at least
4 ``ctrl_clk`` cycles before ``core_rst_n`` rises always overlaps, and one
that falls 1 ``ctrl_clk`` cycle or more after that rise never does. In
between, either outcome can occur, and each is one of the two outcomes
described here, with every core copy reset or every copy kept.

While the core is in reset the weights load from the core copies of
WEIGHT_INIT, which load from the register file. The copies follow the
register file one cycle behind, and the weights follow the copies one cycle
later. A write to WEIGHT_INIT that lands in the last two ``core_clk`` cycles
of a core reset can therefore reach the copy but not the weights. Issue
LOAD_WEIGHTS after the reset to load such a value.

A port accepts nothing while the logic behind it is in reset. Pairs on the
read channel are not taken, and ``rec_valid`` and ``fmt_out_valid`` are low.
From the second ``ctrl_clk`` edge of the internal control reset,
``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid`` and
``s_axi_rvalid`` are low. At the first edge these outputs still show the
registers of the cycle before, and a write or read whose handshake
completes at that edge is discarded. It changes no register, core copy or
COMMAND and gets no response, so reset the AXI master from ``ctrl_rst_n``.

The core keeps its own copy of every setting. A register write updates the
register and its core copy. A control reset returns the register file to its
reset values but leaves the core copy alone, so after a control reset alone
the core keeps running with the settings it had, and a setting that is read
back shows its reset value until you write it again. While the core is in
reset, its copy is loaded from the register file, so it holds the register
file's values when the core reset ends.

A command (stop, flush, load weights) written while the core is in reset is
held pending in the control domain and carried out after the core reset
ends. A control reset discards pending commands that the core has not taken.

Ports
-----

All ports are on the clock named in the table. Every output comes straight
from a register. Every input goes straight into a register, except
``rec_ready``, ``s_axi_bready`` and ``s_axi_rready``, which drive the load
enable of their output registers, and ``s_axi_awvalid``, ``s_axi_wvalid``
and ``s_axi_arvalid``, which also qualify the handshake at the ready edge
(AXI4-Lite slave).

==================================  ====  ========  ====  =================================================
Port                                Dir   Width     Edge  Description
==================================  ====  ========  ====  =================================================
core_clk, ctrl_clk, fmt_clk         in    1         S     clocks
core_rst_n, ctrl_rst_n, fmt_rst_n   in    1         S     asynchronous active-low resets
rc_sample0                          in    8         W     earlier sample of the pair, two's complement
rc_sample1                          in    8         W     later sample of the pair
rc_read_gate                        in    1         W     the pair is valid
rc_cylinder                         in    20        W     cylinder tag of the pair
rc_head                             in    4         W     head tag
rc_segment                          in    15        W     segment index within the track
fmt_in_data                         in    256       W     sector bus data (``fmt_clk``)
fmt_in_parity                       in    32        W     sector bus parity
fmt_in_valid                        in    1         W     sector bus valid
fmt_out_data                        out   256       E     ``fmt_in_data`` two ``fmt_clk`` cycles later
fmt_out_parity                      out   32        E     ``fmt_in_parity`` two cycles later
fmt_out_valid                       out   1         E     ``fmt_in_valid`` two cycles later
rec_data                            out   64        E     defect record
rec_last                            out   1         E     last record of a list
rec_valid                           out   1         E     record valid
rec_ready                           in    1         E     buffer manager takes the record
s_axi_awaddr, s_axi_araddr          in    12        S     byte address (``ctrl_clk``)
s_axi_awvalid, s_axi_awready        in/o  1         S     write address handshake
s_axi_wdata                         in    32        S     write data
s_axi_wstrb                         in    4         S     byte strobes
s_axi_wvalid, s_axi_wready          in/o  1         S     write data handshake
s_axi_bresp                         out   2         S     always OKAY (0)
s_axi_bvalid, s_axi_bready          o/in  1         S     write response handshake
s_axi_arvalid, s_axi_arready        in/o  1         S     read address handshake
s_axi_rdata                         out   32        S     read data
s_axi_rresp                         out   2         S     always OKAY (0)
s_axi_rvalid, s_axi_rready          o/in  1         S     read data handshake
scan_en                             in    1         S     scan shift enable, also the clock gates' test enable
scan_in                             in    16        S     scan chain inputs
scan_out                            out   16        S     scan chain outputs, low in the RTL until the chains are stitched
==================================  ====  ========  ====  =================================================

Sample pipeline
---------------

A pair is taken at a rising edge of ``core_clk`` when ``rc_read_gate`` is
high. Pairs taken are numbered m = 0, 1, 2 and so on from the core reset,
and samples n = 2m (``rc_sample0``) and n = 2m + 1 (``rc_sample1``). Only
taken pairs enter the equations below. Sample history before the reset is
zero. The pipeline keeps no back-pressure: every pair taken reaches the
classifier, and the pipeline drains when the read gate falls.

Equalizer
~~~~~~~~~

The equalizer is a FIR filter of ``TAPS`` taps (9 in this block; 8 to 16
supported) whose weights are shared by both lanes. Weight k is a 20-bit
signed accumulator w(k), and the multiplier uses its upper 12 bits,
wm(k) = w(k) >> 8 (arithmetic shift). For sample n with samples x(n):

* y(n) = sum over k = 0 to TAPS-1 of wm(k) x(n-k), exact, 24-bit signed.
* z(n) = y(n) >> 10 (arithmetic), saturated to the 12-bit signed range
  -2048 to 2047. z is the equalized sample.

With WEIGHT_INIT reset values (tap 0 at 2^18, the rest 0), z(n) = x(n).

Slicer and error. T is SLICER_TARGET and H = T >> 1. The decision is
d = +1 when z > H, d = -1 when z < -H, and 0 otherwise. The error is
e = d T - z and s = sign(e), which is -1, 0 or +1.

Update. For pair m, with lanes a = 0 (sample 2m) and a = 1 (sample 2m+1):

* u(k) = s(2m) x(2m-k) + s(2m+1) x(2m+1-k)
* r(k) = u(k) divided by 2^STEP, rounded to nearest with halves rounded away
  from zero; r(k) = u(k) when STEP is 0.
* w(k) = w(k) + r(k), saturated to -2^19 to 2^19-1.

The update of pair m is made only when EQ_CONTROL.ADAPT is 1 and the
envelope after pair m (see below) is at or above ADAPT_FLOOR. Otherwise the
weights are held for that pair.

Adaptation latency. Count rising edges of ``core_clk``, and let pair m be
taken at edge t. The pair is filtered with the weights as they stand after
edge t, and its update is added at edge t + 7. So the weights that filter a
pair contain the updates of exactly the pairs taken at edge t - 7 or earlier.
This holds whatever the read gate does, because the pipeline stages are
clocked on the valid bit that travels with each pair, and the loop latency is
counted in clock edges, not in pairs.

The LOAD_WEIGHTS command sets every w(k) to WEIGHT_INIT[k]. Issue it with the
read gate low and the pipeline drained (8 idle cycles), since an update in
flight can land after the load.

Baseline and envelope tracker
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two leaky estimators are updated once per pair, from z0 = z(2m) and
z1 = z(2m+1). The baseline B is a 20-bit signed register and the envelope E a
19-bit unsigned register, both with 8 fraction bits and reset to 0.
KB is TRACKER_CONTROL.BASELINE_SHIFT and KE is TRACKER_CONTROL.ENVELOPE_SHIFT.

* Old baseline: b = B >> 8 (arithmetic), 12-bit signed.
* Envelope input: g = max(abs(z0 - b), abs(z1 - b)), limited to 2047.
* E = E + (((g << 8) - E) >> KE), with an arithmetic shift of the signed
  difference.
* B = B + ((((z0 + z1) << 7) - B) >> KB), with an arithmetic shift of the
  signed difference.

After the pair, the baseline level is bz = B >> 8 (12-bit signed, using the
new B) and the envelope level is ez = E >> 8 (11-bit unsigned, using the new
E). ez is the envelope that the adaptation hold compares with ADAPT_FLOOR.

Classifier
~~~~~~~~~~

Pairs are grouped in segments by their tags. Pair m belongs to the open
segment when its cylinder, head and segment index equal the open segment's.
Otherwise the open segment is closed first, and pair m opens a new one. The
new segment starts a new track when its cylinder or head differs from the
closed one's, or when its segment index is lower. A closed segment whose
successor starts a new track is the last segment of its track.

For each pair of a segment, after the tracker has taken it:

* asperity hit: abs(bz) >= ASPERITY.LEVEL;
* low: ez < DROPOUT.LEVEL.

The segment keeps a count of asperity hits and the length of the current run
of consecutive low pairs, both 9 bits and saturating at 511. The run length
is cleared by a pair that is not low and at the start of a segment. When a
segment closes:

* asperity = ASPERITY.COUNT is not 0 and the hit count is at least
  ASPERITY.COUNT;
* dropout = DROPOUT.RUN is not 0 and the run length reached DROPOUT.RUN at
  some pair of the segment;
* flag = asperity or dropout.

ASPERITY.COUNT applies as it stands when the segment closes, and DROPOUT.RUN,
with its test for 0, as it stands at each pair.

A segment that is open when the read gate falls stays open, and pairs that
carry its tags later continue it. It is closed by the next pair with other
tags, or by the stop command. After a stop, the next pair opens a new
segment and starts a new track, whatever its tags.

Bitmaps and tracks
~~~~~~~~~~~~~~~~~~

Each track's flags are kept in one of four 256x128 bitmap SRAMs, bit s of
the track holding the flag of segment s. Flags of segments at or beyond
TRACK_SEGMENTS (N) are discarded, and such segments are still counted in
SEGMENT_COUNT, ASPERITY_SEGMENTS and DROPOUT_SEGMENTS. The bitmaps are used
in ring order (0, 1, 2, 3, 0 and so on). A track takes the next bitmap in
the ring when its first segment closes. If that bitmap is not clean yet, the
whole track is dropped, its segments are still counted by the classifier,
and TRACK_DROPS is incremented. A bitmap is clean after the last dilation
that reads it has finished and it has been cleared, which takes 256 cycles.
All four are cleared after a core reset.

A band is the sequence of tracks from a core reset or a stop to the next
stop. Two tracks are neighbours when they are stored one after the other in
the same band, are on the same head, and their cylinders differ by exactly
1. A dropped track is not stored, so it is nobody's neighbour.

Dilation
~~~~~~~~

Each stored track is dilated once. Its dilated flag of segment s is the OR of
the flags of segments s-1, s and s+1 of the track itself and of its
neighbour tracks before and after, a missing neighbour counting as empty.
Segments below 0 and at or beyond N count as unflagged, and dilated flags
are produced only for segments 0 to N-1.

A track is dilated when the next stored track of its band closes, and the
last stored track of a band is dilated when the band ends. So the stop
command closes the open track and dilates the band's last two stored tracks
in order. Dilations, merges and flushes are carried out one at a time in the
order in which the tracks and commands reached the end of the sample
pipeline.

Runs and the defect list
~~~~~~~~~~~~~~~~~~~~~~~~

The dilated flags of a track are encoded as runs, each a maximal sequence of
flagged segments, in increasing start order. At most 128 runs of a track are
kept; later runs of the same track are discarded and counted in RUN_DROPS.
The kept runs are then merged into the defect list, which holds at most 256
records sorted in increasing order of (cylinder, head, start segment). When
two records have equal keys, the one already in the list comes first. When
the merged list would be longer than 256, the records past the 256th are
discarded and counted in RECORD_DROPS. A track with no run leaves the list
as it was.

Record format:

========  ==========  =================================================
Bits      Field       Meaning
========  ==========  =================================================
63        START       first record of a sent list
62        EMPTY       the list was empty; all other fields are 0
61:42     CYLINDER    track cylinder
41:38     HEAD        track head
37:23     SEGMENT     first segment of the run
22:7      LENGTH      segments in the run, 1 to 32,768
6:0       (zero)
========  ==========  =================================================

Flush and the record stream
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flush command sends the whole list on ``rec_*`` and then empties it. The
first record has START set, and the last one is sent with ``rec_last`` high.
An empty list is sent as one record with START and EMPTY set and
``rec_last`` high. A record is transferred in a cycle in which ``rec_valid``
and ``rec_ready`` are both high. ``rec_data`` and ``rec_last`` hold while
``rec_valid`` is high and ``rec_ready`` low, and ``rec_valid`` stays high
until the transfer, except when the core is reset. A core reset during a
stream drops ``rec_valid`` at once and empties the list, so the buffer
manager sees a list without ``rec_last``. The next list begins with START.

Command order
~~~~~~~~~~~~~

Count ``core_clk`` rising edges from the edge that accepts the COMMAND
write as edge 0. The core takes the command at edge 1, and a stop or flush
enters the sample pipeline behind the pair taken at the edge after the one
that takes it, here edge 2. Pairs taken up to edge 2 therefore come before
it and pairs taken from edge 3 on come after it, and it reaches the back end
in stream order. A command written during a core reset is taken at the
first edge after the reset ends. A flush is taken only when no earlier flush
is outstanding, so a flush written while a list is being sent stays pending
in COMMAND until that stream ends, and is taken at the third edge after the
edge that transfers the stream's last record. A stop written meanwhile is
carried out first. A write that sets STOP and FLUSH together is carried out
as the stop, then the flush. The segment that a stop closes is counted, and
TRACK_OPEN clears, in reads accepted from edge 12 on. As a result:

* a flush written after a stop sends a list that contains every track that the
  stop closed, including both final dilations, however soon after the stop it
  is written;
* a flush written while tracks are being scanned contains every track
  dilated before the flush reached the back end, and no later one;
* a flush waits for the dilation and merge in progress and for those that
  were requested before it, and a dilation or merge requested after a flush
  waits for the whole stream, with ``rec_ready`` low for as long as the buffer
  manager holds it.

While a stream is held up, dilations wait, bitmaps are not freed, and tracks
that then find no clean bitmap are dropped and counted. The core takes at
most one command of each kind at a time, and a command written while one of
its kind is pending is merged with it.

Throughput
~~~~~~~~~~

Every pair taken reaches the classifier, so SAMPLE_COUNT, read 9 or more
``core_clk`` cycles after the last pair was taken (Registers), is twice the
number of cycles in which ``rc_read_gate`` was high since the core reset.
With ``rec_ready`` held high, the block drops no track when every segment is
256 pairs (512 samples) long and every track has at least 4 segments, also
with one flush between tracks. The four bitmaps are cleared together in the
256 ``core_clk`` cycles after a core reset. A track is dropped when the pair
that closes its first segment is taken at or before the 247th edge after the
last edge of the internal core reset, and it is stored from the 248th.

Sector bus
----------

``fmt_out_valid`` equals ``fmt_in_valid`` two ``fmt_clk`` cycles earlier.
Each bus stage loads its data and parity only when its incoming valid bit is
1, so when ``fmt_out_valid`` is high, ``fmt_out_data`` and ``fmt_out_parity``
equal the inputs two cycles earlier, and otherwise they hold the last valid
word. A formatter reset clears the two valid bits and leaves the data.

AXI4-Lite slave
---------------

The slave handles one write and one read at a time. It raises
``s_axi_awready`` and ``s_axi_wready`` together for one cycle when
``s_axi_awvalid`` and ``s_axi_wvalid`` are both high and no write response
is waiting, and ``s_axi_arready`` for one cycle when ``s_axi_arvalid`` is
high and no read data is waiting. A write or read is accepted at the edge at
which its handshake completes, that is with ``s_axi_awvalid`` and
``s_axi_wvalid`` (or ``s_axi_arvalid``) still high while the ready is high,
and only an accepted transfer is carried out and answered. The response
valid stays high until the matching ready. The slave registers every AXI
input except the two ready signals and raises its ready signals from those
registers, so with the slave idle a write is accepted two ``ctrl_clk``
cycles after ``s_axi_awvalid`` and ``s_axi_wvalid`` are both high and
answered one cycle after that, and a read is accepted two cycles after
``s_axi_arvalid`` and answered two cycles after its acceptance. A read
returns the registers as they stood just before the edge that accepted it.
Both responses are always OKAY. Addresses are byte addresses of 32-bit
registers, and the low two bits are ignored.

A write changes its setting register at the edge that accepts it, so a read
accepted at any later edge returns the new value until the register is
written again or reset. A write and a read accepted in the same cycle are
independent, and when they meet on one register, the read returns the value
before the write. Byte strobes select the bytes written in a setting
register, and a COMMAND write acts only when ``s_axi_wstrb[0]`` is set.
Writes to a status register or to an unused address are ignored, and reads
of an unused address return 0.

The slave meets the reset rules of AXI4 from its internal reset, which
follows ``ctrl_rst_n`` by up to four cycles (Clocks and resets). In the
cycles between the fall of ``ctrl_rst_n`` and the internal reset it can
still raise or hold a response, and it carries out only writes whose
handshake has completed. A master reset from ``ctrl_rst_n`` ignores such a
response.

Registers
---------

Settings are read-write and belong to the control domain. Status registers
are read-only and belong to the core domain. While the core is in reset,
status registers read their reset values.

======  ==================  ====  ===========  ==================================================================
Offset  Name                Type  Reset        Fields
======  ==================  ====  ===========  ==================================================================
0x000   ID                  RO    0x4D445331   block identifier
0x004   COMMAND             W/R   0            write 1 to bit 0 STOP, bit 1 FLUSH, bit 2 LOAD_WEIGHTS,
                                               with ``s_axi_wstrb[0]`` set. Reads the same bits as
                                               pending (not yet taken by the core).
0x008   STATUS              RO    see text     bit 0 CORE_RESET, bit 1 TRACK_OPEN, bit 2 BACKEND_BUSY,
                                               bit 3 STREAMING
0x010   TRACK_SEGMENTS      RW    0x8000       [15:0] N, segments per track, 1 to 32,768
0x014   EQ_CONTROL          RW    0x1A         [3:0] STEP, [4] ADAPT
0x018   SLICER_TARGET       RW    64           [10:0] T
0x01C   ADAPT_FLOOR         RW    0            [10:0] envelope floor for adaptation
0x020   TRACKER_CONTROL     RW    0x68         [3:0] BASELINE_SHIFT, [7:4] ENVELOPE_SHIFT
0x024   ASPERITY            RW    0x00100028   [10:0] LEVEL, [24:16] COUNT
0x028   DROPOUT             RW    0x00200008   [10:0] LEVEL, [24:16] RUN
0x040   WEIGHT_INIT[k]      RW    see text     0x040 + 4k, k = 0 to 15, [19:0] signed; tap 0 resets to
                                               0x40000, the others to 0
0x080   WEIGHT[k]           RO    WEIGHT_INIT  0x080 + 4k, live weight, sign-extended to 32 bits;
                                               0 for k >= TAPS
0x100   SAMPLE_COUNT        RO    0            samples that reached the classifier
0x104   SEGMENT_COUNT       RO    0            segments closed
0x108   ASPERITY_SEGMENTS   RO    0            segments closed with the asperity flag
0x10C   DROPOUT_SEGMENTS    RO    0            segments closed with the dropout flag
0x110   TRACK_COUNT         RO    0            tracks that took a bitmap, counted when they take it
0x114   TRACK_DROPS         RO    0            tracks dropped for want of a clean bitmap, stops at 0xFFFFFFFF
0x118   RUN_DROPS           RO    0            runs discarded past 128 in a track, stops at 0xFFFFFFFF
0x11C   RECORD_DROPS        RO    0            records discarded past 256 in the list, stops at 0xFFFFFFFF
0x120   LIST_LENGTH         RO    0            records in the list, 0 to 256, kept while the list is sent
                                               and 0 in reads accepted from the second ``core_clk`` edge
                                               after the transfer of its last record
0x124   RECORDS_SENT        RO    0            records transferred on the stream, markers included
======  ==================  ====  ===========  ==================================================================

A setting reaches the core copy within two ``core_clk`` cycles of the write
response, and the stages of the sample pipeline use it from then on, so a
setting changed while pairs are in flight applies to some of them at one
stage and not at another. Write settings with the read gate low and the
pipeline drained (8 idle cycles) when results must be exact.

Unused bits read 0. Counters are 32 bits. SAMPLE_COUNT includes a pair in
every read accepted at the ninth ``core_clk`` edge after the edge that takes
the pair or later, and SEGMENT_COUNT, ASPERITY_SEGMENTS and
DROPOUT_SEGMENTS include the segment that the pair closes from the tenth.
TRACK_COUNT and TRACK_DROPS include a track from the eleventh edge after the
edge that takes the pair closing its first segment, and from edge 13 when a
stop closes it (edges counted as in Command order).

STATUS reads 0x1 while the core is in reset, also with a command pending in
COMMAND, and a core reset ends the work of every command that the core has
taken. Outside a core reset, TRACK_OPEN is set while the classifier holds an
open segment, and STREAMING while a flush is sending. BACKEND_BUSY is set
while a dilation, merge or stream is running or requested or a bitmap is
being cleared. A COMMAND write with STOP or FLUSH set (and
``s_axi_wstrb[0]``) is a request from the edge that accepts it. So every
STATUS read accepted after that edge shows BACKEND_BUSY while the command is
pending in COMMAND, while it travels the sample pipeline, and until the
dilations, merges and stream that it requests have ended. A command pending
when a core reset ends shows as BACKEND_BUSY from the first read after the
reset. A stream ends with the transfer of its record with ``rec_last`` high,
and with no other work running, a read accepted five or more ``core_clk``
edges after that transfer shows BACKEND_BUSY and STREAMING clear. A bitmap
that a dilation frees is cleared in the next 256 cycles, so BACKEND_BUSY
stays set for that time after a stop's last dilation. The WEIGHT registers
change while pairs are taken, and are exact only with the pipeline drained.

Values outside the stated ranges: TRACK_SEGMENTS of 0 discards every flag,
and values above 32,768 act as 32,768.

Counter limits
~~~~~~~~~~~~~~

Firmware reads the three drop counters as the health of a certification
scan, so from release 1.1 they stop at 0xFFFFFFFF instead of wrapping, and
hold that value until the next core reset. A merge that would take
RECORD_DROPS past 0xFFFFFFFF leaves it at exactly 0xFFFFFFFF, as does a merge
that lands on it. Every other counter wraps. The table gives what each
counter adds at one event (a pair, a closed segment, a track, a run, a merge
or a transfer).

==================  ===========  ======================================
Counter             Adds         At the top
==================  ===========  ======================================
SAMPLE_COUNT        2            wraps from 0xFFFFFFFE to 0
SEGMENT_COUNT       1            wraps from 0xFFFFFFFF to 0
ASPERITY_SEGMENTS   0 or 1       wraps from 0xFFFFFFFF to 0
DROPOUT_SEGMENTS    0 or 1       wraps from 0xFFFFFFFF to 0
TRACK_COUNT         1            wraps from 0xFFFFFFFF to 0
TRACK_DROPS         1            stays at 0xFFFFFFFF
RUN_DROPS           1            stays at 0xFFFFFFFF
RECORD_DROPS        0 to 128     stays at 0xFFFFFFFF
RECORDS_SENT        1            wraps from 0xFFFFFFFF to 0
==================  ===========  ======================================

Releases 1.0 and 1.0.1 wrapped every counter, the three drop counters
included, so a drop count read from those releases is exact only modulo
2^32.

A drop counter that reads 0xFFFFFFFF has overflowed, and you cannot tell
from it how many more drops followed. Read it as "at least 4,294,967,295
since the last core reset". A count taken as the difference of two reads
stops growing once the counter is at the top, so test for 0xFFFFFFFF before
you subtract. Only a core reset clears the drop counters (a control reset
leaves them as they are), so reset the core between certification passes.
Releases 1.2 to 1.5 count exactly as release 1.1 does. ID reads the same in
every release, so tell releases 1.1 and later from 1.0.1 by the chip's
revision.
