AXI withdrawal and BACKEND_BUSY: runs A1 to A4
==============================================

Release 1.4 has two faults at its control port, and commit 2504a9a mends
both.

The first is a transfer that the master withdraws in a control reset. In
the AMBA AXI protocol specification (Handshake process, Reset) a transfer
takes place only at a rising edge at which VALID and READY are both high,
and a master in reset drives AWVALID, WVALID and ARVALID low. The slave
registers its inputs, so it raises ``s_axi_awready`` and ``s_axi_wready``
two ``ctrl_clk`` edges after the valids, and a master whose reset falls in
that cycle drops the valids before the ready edge. Release 1.4 carried out
such a write from the valids registered a cycle earlier: the register file
and the core copy took the value, COMMAND took the command, and
``s_axi_bvalid`` rose while ``ctrl_rst_n`` was low. The control reset then
returned the register file to its reset value and left the core copy as it
was. A withdrawn read was answered in the same way.

The second is BACKEND_BUSY (STATUS bit 2), which the interface
specification (Registers) holds high while a dilation, merge or stream is
running or requested. Release 1.4 showed only the bitmap task queue,
dilation and stream, so STATUS read 0 (or TRACK_OPEN alone) from a STOP or
FLUSH write's response until the command had passed the sample pipeline,
about 12 ``core_clk`` cycles, and between two lists when a second FLUSH
waited behind the first.

``make axi-busy`` builds ``tb/mds_axi_busy_tb.sv`` with Verilator and runs
it, and ``make ci`` runs it. The testbench prints a line for each case and
for each run of a loop, and ends with ``PASS axi_busy`` or with ``FAIL
axi_busy``, the failed cases and the first failing check. A wait that
passes its limit, or the watchdog at 2,000,000 ``core_clk`` cycles, ends
it with a ``FAIL axi_busy`` line.

Withdrawn transfers
-------------------

Edges are counted on ``ctrl_clk``. The master raises the valids for edge e
and holds them for edge e+1, so the slave's ready is high between e+1 and
e+2. At the falling ``core_clk`` edge before e+2 the testbench drops the
valids and ``ctrl_rst_n`` together, and holds ``ctrl_rst_n`` low over 7
``ctrl_clk`` edges. The core stays out of reset. Every case begins with a
core reset alone, so the core copies start from the register file's reset
values. A monitor counts every handshake and fails on any ``s_axi_bvalid``
or ``s_axi_rvalid`` that has no handshake to answer.

=======  ====================================  ============================================================
Case     Withdrawn transfer                    Checked after the control reset
=======  ====================================  ============================================================
control  none: a write of 0x00012345 to        handshake 2 edges after the valids and response 1 edge
         WEIGHT_INIT[0] and a read of ID,      later; WEIGHT_INIT[0], and WEIGHT[0] after LOAD_WEIGHTS,
         with no reset                         read the new value; the read is accepted 2 edges after
                                               ``s_axi_arvalid`` and answered 2 edges later
A        WEIGHT_INIT[0] = 0x00012345           no response; after LOAD_WEIGHTS with the read gate low and
                                               16 idle cycles, WEIGHT[0] and WEIGHT_INIT[0] read 0x00040000
B        COMMAND = FLUSH, with a list of 6     no record on ``rec_valid``; 400 ``core_clk`` cycles later
         records from a scan and a stop        LIST_LENGTH is 6, RECORDS_SENT 0, COMMAND 0 and STATUS 0
C        COMMAND = STOP, with segment 2 of a   400 cycles later STATUS is 0x2 (TRACK_OPEN alone),
         track open                            SEGMENT_COUNT 2, TRACK_COUNT 1 and COMMAND 0
D        ASPERITY = 0x00010001 (level 1,       ASPERITY reads 0x00100028, and a segment whose baseline
         count 1)                              settles at 20 is no asperity; written normally, the same
                                               value flags the next such segment
E        a read of ID                          no read data; the next read, of TRACKER_CONTROL, returns
                                               0x68, and ID reads 0x4D445331
=======  ====================================  ============================================================

BACKEND_BUSY after STOP and FLUSH
---------------------------------

The testbench keeps ``s_axi_arvalid`` high on STATUS with ``s_axi_rready``
high, so the slave accepts a read on every fourth ``ctrl_clk`` edge, which
is its own rate. The STOP or FLUSH write goes out with no wait states while
these reads run. Every read accepted after the edge that transfers the
write's response is judged, and it returns STATUS as it stood just before
the edge that accepted it.

====  ===========================================  =================================================
Case  Work                                         Judged reads
====  ===========================================  =================================================
F1    FLUSH with the back end idle and COMMAND 0,  0x4 or 0xC in every read up to the edge that
      of a list of 6 records (two neighbour        transfers the last record, with the records and
      tracks of three runs each) and of the        ``rec_last`` as expected, and LIST_LENGTH 0 after
      empty list (one marker record)
F2    STOP with segment 9 of the second of two     0x6 or 0x4 in every read until STATUS reads 0,
      stored tracks open                           then LIST_LENGTH 6, TRACK_COUNT 2 and
                                                   SEGMENT_COUNT 22
F3    a second FLUSH while the first list waits    0x4 or 0xC in every read up to the edge that
      on the stream with ``rec_ready`` low, which  transfers the marker record of the second list
      rises 8 edges after the second response
====  ===========================================  =================================================

After the work STATUS must read 0 within 64 ``ctrl_clk`` cycles of the last
record (F1, F3), or within 1024 cycles of the STOP's response (F2), and
then stay 0, so a design that holds BACKEND_BUSY high does not pass. In F2
the two dilations of 256 words, their merges and the clear of the freed
bitmaps took 416 to 419 cycles.

Each case runs eight times, each from a core reset. The write starts 0 to 3
``ctrl_clk`` cycles after a read handshake, which puts the first judged read
4 to 1 cycles after the response, so over the four offsets a read falls on
every ``ctrl_clk`` edge of the chain. The second loop moves the core side by
one ``core_clk`` cycle against ``ctrl_clk``. F1 holds ``rec_ready`` low for
one cycle at the first record. F2 ends the scan one cycle earlier, so its
last pair is taken 3 or 4 cycles before the STOP's handshake. F3 raises
``rec_ready`` one cycle later, which also moves the take of the waiting
FLUSH, and its whole chain, to the other ``core_clk`` phase.

Runs
----

All runs used Verilator 5.046 with the target's options (``--x-initial
unique``, seed 1) and the testbench of commit bc5eaa0. The build takes
about 29 s of each run and the simulation 0.5 s.

====  ==============================================================  =====  =====================================
Run   RTL and command                                                 Time   Ended with
====  ==============================================================  =====  =====================================
A1    release 1.4, taken out of commit 3b2b279 with ``mkdir -p        30 s   ``FAIL axi_busy 9 of 10 cases
      build/checks/cases/rtl-1.4 && git archive 3b2b279 rtl |                failed``
      tar -x -C build/checks/cases/rtl-1.4``, then ``make
      axi-busy AXI_BUSY_RTL=build/checks/cases/rtl-1.4/rtl
      AXI_BUSY_DIR=build/axi_busy_14``
A2    ``rtl/`` of bc5eaa0, the same as that of 2504a9a, ``make        30 s   ``PASS axi_busy 10/10 cases, 652
      axi-busy``                                                             checks``
A3    ten copies of ``rtl/``, each with one term taken out of         5 min  ``FAIL`` for six, ``PASS`` for four
      BACKEND_BUSY (table below), ``AXI_BUSY_RTL`` set to the copy
A4    a copy of ``rtl/`` whose merge never starts a stream            29 s   ``FAIL axi_busy 0 of 47 checks
                                                                             failed before a hang``
====  ==============================================================  =====  =====================================

A1 is the bad input on which the testbench was seen to fail. Every fault
case failed, A to E and all eight runs of each of F1, F1 empty, F2 and F3,
and only the control case passed. It printed, in part, with the lines of
the loops cut after their first failure:

.. code-block:: text

      880.3 ns: axi_busy: FAIL  A: s_axi_bvalid high at 880.6 ns with no write handshake to answer, ctrl_rst_n 0
      952.5 ns: axi_busy: FAIL  A: WEIGHT[0] after the withdrawn WEIGHT_INIT[0] write and LOAD_WEIGHTS reads 0x00012345, expected 0x00040000
     2922.8 ns: axi_busy: FAIL  B: rec_valid high at 2923.1 ns without a flush, rec_data 0x80000c4000000180
     3455.0 ns: axi_busy: FAIL  B: LIST_LENGTH after the withdrawn FLUSH reads 0x00000000, expected 0x00000006
     4540.0 ns: axi_busy: FAIL  C: STATUS after the withdrawn STOP reads 0x00000004, expected 0x00000002
     4540.0 ns: axi_busy: FAIL  C: SEGMENT_COUNT after the withdrawn STOP reads 0x00000003, expected 0x00000002
     5767.5 ns: axi_busy: FAIL  D: ASPERITY_SEGMENTS after a segment at baseline 20 reads 0x00000001, expected 0x00000000
     6952.8 ns: axi_busy: FAIL  E: s_axi_rvalid high at 6953.1 ns with no read handshake to answer, ctrl_rst_n 0
     9065.0 ns: axi_busy: F1 list offset 0 shift 0: FAIL, first of 1: STATUS read accepted 4 ctrl cycles after the response reads 0x0, expected BACKEND_BUSY, ...
    29462.5 ns: axi_busy: F2 offset 0 shift 0: FAIL, first of 1: STATUS read accepted 3 ctrl cycles after the response reads 0x2, expected BACKEND_BUSY, ...
    45372.5 ns: axi_busy: F3 offset 0 shift 0: FAIL, first of 1: STATUS read accepted 16 ctrl cycles after the response reads 0x0, expected BACKEND_BUSY, ...
   FAIL axi_busy 9 of 10 cases failed (A, B, C, D, E, F1 list, F1 empty, F2, F3), 46 of 652 checks, first: A: s_axi_bvalid high at 880.6 ns with no write handshake to answer, ctrl_rst_n 0

Case B of A1 sent all six records and emptied the list, and case C closed
the open segment and dilated the track. In case D the register read back
its reset value while the core copy kept level 1 and count 1. In F1 and F2
the read that fell in the first 4 ``ctrl_clk`` cycles after the response
read 0x0 or 0x2, and in F3 the read 14 to 18 cycles after the second
response, between the two lists, read 0x0.

A2 passed every case. It printed, in part:

.. code-block:: text

      520.0 ns: axi_busy: control: awready +2 and bvalid +3 ctrl edges after the valids, rdata +4 after arvalid: ok
      982.5 ns: axi_busy: A: withdrawn WEIGHT_INIT[0] write, WEIGHT[0] 0x00040000: ok
     3485.0 ns: axi_busy: B: withdrawn FLUSH, LIST_LENGTH 6, RECORDS_SENT 0: ok
     4570.0 ns: axi_busy: C: withdrawn STOP, STATUS 0x2, SEGMENT_COUNT 2: ok
     6590.0 ns: axi_busy: D: withdrawn ASPERITY write, ASPERITY 0x00100028, ASPERITY_SEGMENTS 0: ok
     7005.0 ns: axi_busy: E: withdrawn read of ID, then TRACKER_CONTROL 0x68: ok
     9065.0 ns: axi_busy: F1 list offset 0 shift 0: ok, last record 11 ctrl cycles after the response, 2 busy reads, 0 read 4 ctrl cycles after the end, reads +4:4 +8:c +12:c +16:0 +20:0 +24:0 +28:0
    29462.5 ns: axi_busy: F2 offset 0 shift 0: ok, 104 busy reads, 0 read 419 ctrl cycles after the end, reads +3:6 +7:4 +11:4 +15:4 ...
    45372.5 ns: axi_busy: F3 offset 0 shift 0: ok, marker 12 ctrl cycles after the first list's first record, 5 busy reads, 0 read 3 ctrl cycles after the end, reads +4:c +8:c +12:c +16:4 +20:4 +24:0 +28:0 +32:0 +36:0
   PASS axi_busy 10/10 cases, 652 checks

The binary of A2 also passed with seeds 2, 3, 7 and 11 of the random start
state.

Single terms of BACKEND_BUSY
----------------------------

In A3 each copy of the mended RTL lost one term of BACKEND_BUSY, which can
leave a gap of one ``core_clk`` cycle in the chain:

================================================  ======  ==================================================
Term taken out                                    Result  Runs that failed
================================================  ======  ==================================================
``command_pending`` (``mds_regs``)                PASS
``command_pulse`` (``mds_regs``)                  PASS
stage 0 of the equalizer's markers                PASS
stage 4 of the equalizer's markers                FAIL    F3 offset 0 shift 0
``stop1`` and ``flush1`` (``mds_tracker``)        FAIL    F1 and F1 empty offset 1, F2 offset 0, F3
                                                          offset 3 shift 1
``out_stop`` and ``out_flush`` (``mds_tracker``)  FAIL    F3 offset 3 shift 0
``flush_marker`` (``mds_classifier``)             FAIL    F1 and F1 empty offset 0, F3 offset 2 shift 1
``stop_closes`` (``mds_classifier``)              FAIL    F2 offset 3
``mark_flush`` (``mds_classifier``)               FAIL    F3 offset 2 shift 0
band end on ``seg_valid`` (``mds_classifier``)    PASS
================================================  ======  ==================================================

Each failing copy was caught only by the offset that puts a read on its
gap, and three of them only in F3, where the second loop moves the flush's
chain to the other phase. In the four copies that passed, the term is high
only in cycles that another term also covers, or in a cycle that begins at
a ``ctrl_clk`` edge and ends at the next ``core_clk`` edge. A read returns
STATUS as it stood just before its ``ctrl_clk`` edge, so no read can see
those copies differ from ``rtl/``. A stop written outside a core reset is
always taken at the ``core_clk`` edge after its handshake, so its chain
always runs at the same phase.

Not checked
-----------

Each withdrawal was made at one offset, with both valids dropped in the
ready cycle and ``ctrl_rst_n`` falling at the same edge. No run dropped one
valid alone, dropped the valids a cycle earlier or later, or overlapped the
control reset with a core reset. Of the settings only WEIGHT_INIT[0] and
ASPERITY were withdrawn, and no LOAD_WEIGHTS was. The BACKEND_BUSY cases ran
with ``s_axi_bready`` and ``s_axi_rready`` high, ``rec_ready`` patterns other
than one hold and a one-cycle stall were not tried, and no STOP or FLUSH
was written during a dilation or merge or while the core was in reset.
TRACK_SEGMENTS stayed at 32,768. The runs were at 1.25 ns only, on the RTL,
in Verilator's two states.
