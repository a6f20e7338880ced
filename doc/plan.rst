Makatite-MDS implementation plan
================================

Makatite-MDS is the media surface defect scanner of the drive SoC. It is
closed flat as one level, ``makatite_mds``, on a seven-metal ASAP7 stack
(M8 and M9 removed) at 800 MHz at the SS corner. What the block does at its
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
mds_dilate          back-end sequencer, dilation of one track word by word     core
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
reset, active high, synchronous) and ``scan_en`` (test enable of its clock
gates). Settings reach the units as the core copies kept in ``mds_regs``.
Every clock gate's enable is ORed with ``rst``, so that gated registers see
the reset.

Sample pipeline
~~~~~~~~~~~~~~~

``mds_equalizer`` holds the input register, which runs on the free clock and
takes ``rc_*`` every cycle. A valid bit (the registered read gate) travels
with each pair, with its tags (cylinder, head, segment) and two command
markers, ``stop`` and ``flush``. The markers are set for one cycle when
``mds_regs`` takes a command (``cmd_stop``, ``cmd_flush``) and travel beside
the pair taken in the same cycle, meaning "after this pair". A stage loads
when its incoming valid bit or a marker is set, and the valid and marker bits
themselves move every cycle, so the pipeline drains when the read gate falls.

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

Control
~~~~~~~

``mds_regs`` runs the AXI4-Lite slave and register file on ``ctrl_clk``.
For each setting register it raises a one-cycle write strobe, and the core
copy of that register loads while the strobe is high; while the core is in
reset, every copy loads from the register file. A command is a level in the
control domain: ``mds_regs`` holds it pending until the core side takes it,
then the core side acknowledges, and the control side clears it. The core
side takes a stop or load at once and a flush only when no earlier flush is
still outstanding (``flush_done`` from ``mds_merge`` ends one), and never
while the core is in reset. Status read-back goes through a core-side
multiplexer whose register the control side reads. Because ``ctrl_clk``
rises on every second ``core_clk`` edge, these paths are timed as
synchronous single-cycle paths of 1.25 ns and need no synchronizer.
