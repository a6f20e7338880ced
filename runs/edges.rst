Command and counter edges: runs N1 to N7
========================================

The interface specification states several timings of the block as a count
of ``core_clk`` rising edges from an event at the ports. ``make edges``
builds ``tb/mds_edges_tb.sv`` with Verilator and checks those of the
Results table at the ports, at the stated edge and at the edge before it. A
write or read counts at the ``ctrl_clk`` edge that accepts it, so two AXI
acceptances are always an even number of edges apart. An odd offset is reached by taking the pair,
or transferring the record, between two ``ctrl_clk`` edges. Every check
steps its event over a few edges around the stated one, and prints the edge
at which the outcome changes next to the expected edge.

Both runs used commit b0e80a3. Its RTL is main's RTL at 4a59461, which was
last changed in 2504a9a. Run N1 was ``make edges`` on ``rtl/``. Run N2 was
``make edges EDGES_RTL=<copy>`` on a copy of ``rtl/`` patched with
``tests/cases/edges_command_late.patch``, which delays the command pulse of
``mds_regs`` by one ``core_clk`` cycle. Each run took 21 s, of which the
Verilator build took 20 s and the simulation 0.1 s.

Results
-------

========================================  ==========================  ==========================  ==========================
Statement                                 Stated                      N1                          N2
========================================  ==========================  ==========================  ==========================
Command order: pair against a STOP write  before at 2, after at 3     before at 2, after at 3     before at 3, after at 4
Registers: SAMPLE_COUNT has the pair      from 9, not at 8            from 9, not at 8            from 9, not at 8
Registers: SEGMENT_COUNT has the segment  from 10, not at 9           from 10, not at 9           from 10, not at 9
Command order: segment closed by a stop   from 12, not at 10          12 (count and TRACK_OPEN)   14 (count and TRACK_OPEN)
Registers: end of a stream                clear from 5, STREAMING     clear from 5, STATUS 0xc    marker at an even offset,
                                          at 1                        at 1                        clear from 6
Throughput: bitmaps after a core reset    dropped to 246, stored      dropped to 247, stored      dropped to 247, stored
                                          from 247                    from 248                    from 248
Command order: flush held by a stream     taken at 3                  taken at 3                  taken at 4
========================================  ==========================  ==========================  ==========================

N1 failed on one check, the bitmap clearing after a core reset. Every other
stated edge holds. The testbench printed:

.. code-block:: text

   edges: command order: last pair before the stop at edge 2 (expected 2), first after it at 3 (expected 3)
   edges: SAMPLE_COUNT: first read with the pair at edge 9 (expected 9), last without it at edge 8 (expected 8)
   edges: SEGMENT_COUNT: first read with the pair at edge 10 (expected 10), last without it at edge 9 (expected 9)
   edges: stop count: counted from edge 12, TRACK_OPEN clear from edge 12 (expected 12 for both, not 10)
   edges: stream end: STREAMING and BACKEND_BUSY clear from edge 5 (expected 5 or earlier, after 1)
   edges: FAIL  bitmap clear: track closed at edge 247 dropped, expected stored
   edges: bitmap clear: last dropped at edge 247 (expected 246), first stored at edge 248 (expected 247)
   edges: held flush: last track end before it at edge 4, first after at 5, so taken at edge 3 (expected 3)
   FAIL edges 1 of 88 checks failed, first: bitmap clear: track closed at edge 247 dropped, expected stored

The specification says (Throughput) that a track is dropped when the pair
that closes its first segment is taken at or before the 246th edge after the
last edge of the internal core reset, and stored from the 247th. The RTL
drops it at the 247th and stores it from the 248th, one edge later. The
testbench derives the last reset edge from the pin. ``core_rst_n`` rises in
the low half before edge R, and the two-register synchronizer's output falls
after edge R + 1, so R + 1 is the last reset edge. The control reset is
not asserted in these trials, so no overlap extends the core reset. The
derivation was confirmed once in a copy of the testbench, not kept, that
printed the synchronizer's output at each edge. In that copy the registers
saw the reset at edge 650 and not at 651, and the pair at edge 897 (650 +
247) still left the track dropped.

The stated figure was wrong, not the RTL. It had been read off an earlier
probe simulation whose pair labels were one edge ahead of the edge that
took the pair, and the 256 cycles of clearing after the reset, with the
nine edges from a pair to the bitmaps, agree with the RTL's 247 and 248.
The specification now gives the 247th and 248th edges, and the check
expects them. Run N3 was ``make edges`` on the same RTL with that one
constant changed:

.. code-block:: text

   edges: measured: dropped to 247, stored from 248
   PASS edges 87 checks, six statements

N2 failed as it must. The command order, stop count, stream end and held
flush checks moved one edge, the bitmap clearing failed as in N1, and the
counter checks, which do not depend on a command, held:

.. code-block:: text

   edges: FAIL  command order: pair at edge 3 is before the stop, expected after
   edges: FAIL  stop count: SEGMENT_COUNT at edge 12 misses the segment
   edges: FAIL  stop count: TRACK_OPEN at edge 12 still set
   edges: FAIL  stream end: marker 18 edges after a ctrl_clk edge, so no read reaches edge 1
   edges: FAIL  bitmap clear: track closed at edge 247 dropped, expected stored
   edges: FAIL  held flush: track end at edge 5 before the flush, expected after
   FAIL edges 6 of 88 checks failed, first: command order: pair at edge 3 is before the stop, expected after

How the checks read the edges
-----------------------------

The end of a stream is checked after a flush of the empty list with
``rec_ready`` high. Its marker is transferred 17 edges after the FLUSH
write's acceptance, an odd offset, so STATUS reads reach offsets 1, 3, 5, 7
and 9 after the transfer and never an even one. Offset 1 (STATUS 0xc) bounds
the figure from below, and offsets 5 to 9 (0x0) bound it from above. Offset
3 read 0x4 (BACKEND_BUSY alone), which the specification does not state.

The take edge of a flush held behind a stream is made visible in the second
list. An empty list is held with ``rec_ready`` low while track 10 is scanned
with one dropout segment and track 11 with one pair, and the second FLUSH is
written. ``rec_ready`` is then raised, and the first pair of track 12, which
ends track 11 and so requests the dilation of track 10, is taken at offsets
1 to 7 from the marker's transfer. With the pair at offset 4 or earlier, the
second list holds track 10's run (0x8000280000000100), and from offset 5
it is the empty marker. A command enters the pipeline behind the pair taken
at the edge after its take edge (Command order), so the flush is taken at
edge 3. The same trials check that COMMAND reads FLUSH pending while the
first list is held and 0 after the second list.

Track counters and LIST_LENGTH: run N4
--------------------------------------

The interface specification also gives the edges at which TRACK_COUNT and
TRACK_DROPS include a track and at which LIST_LENGTH reads 0 after a
stream. ``make edges`` does not check them. Run N4 read them once, on the
RTL of commit bdd26f9 (last changed in 2504a9a), in Verilator, with a copy
of ``tb/mds_edges_tb.sv`` whose checks were replaced by four
reading loops. That copy is not kept in the repository, and it judged
nothing: the figures below are its printed reads. The build took 10 s and
the simulation under 1 s.

==========================================  ===================================  =================
Trial                                       Reads                                Stated
==========================================  ===================================  =================
TRACK_COUNT, a pair at edge p closes a new  old count at p + 8 to p + 10, new    from the eleventh
track's first segment                       count at p + 11 to p + 14            edge
TRACK_DROPS, the same 100 edges after a     0 at p + 8 to p + 10, 1 at p + 11    from the eleventh
core reset, so that the track is dropped    to p + 14                            edge
TRACK_COUNT, a STOP accepted at edge 0      old count at 8, 10 and 12, new at    from edge 13
closes a one-pair track                     14, 16 and 18 (even edges only)
LIST_LENGTH, lists of 1 and 4 records held  the length at 0 and 1 edges after    0 from the second
with ``rec_ready`` low, then released       the last record's transfer, 0 at 2,  edge
                                            3 and 4
==========================================  ===================================  =================

A read accepted at an odd edge after a STOP write's acceptance cannot be
made, so N4 bounds the stop figure between 12 and 14 and did not measure
edge 13 itself.

Stop taken with a pair that closes a segment: runs N5 to N7
-----------------------------------------------------------

The interface specification (Classifier) closes a segment at the next pair
with other tags or at the stop command, and (Command order) puts the pairs
taken up to edge 2 after a STOP write's acceptance before the stop. A pair
with new tags taken at edge 2 therefore closes the open segment, opens its
own, and the stop closes that one. The pair and the stop then reach the
classifier in one slot of the sample pipeline, which closes two segments;
the classifier hands the stop's event on one cycle later from its spare
event register.

The check "stop with a closing pair" opens segments 0 and 1 of a track with
one pair each, and takes the first pair of segment 5 at edge 0, 1 and 2
after the STOP write's acceptance, one trial each, on cylinders 80, 81 and
82, head 5. It runs after a core reset and takes no pair before the 263rd
edge after the reset's last edge, so that every bitmap is clean. It sets
DROPOUT.RUN 1, which flags every segment of zero samples from its first
pair, and sets DROPOUT back to its reset value after the trials. In each trial it waits until COMMAND and STATUS read
0, requires SEGMENT_COUNT to have grown by 3 with TRACK_OPEN clear, writes
FLUSH and requires the list to be two records: START with segment 0 and
length 3 (segments 0 and 1 dilated), then segment 4 and length 3 (segment 5
dilated).

All three runs used commit 5b24bfd, whose RTL is that of release 1.5. Run
N5 was ``make edges`` on ``rtl/``, run N6 ``make edges EDGES_RTL=<copy>``
on a copy of ``rtl/`` patched with ``tests/cases/edges_stop_spare_stale.patch``,
which inverts the load condition of the classifier's spare event register,
and run N7 the same with ``tests/cases/edges_command_late.patch``. Each took
28 to 29 s, nearly all of it the Verilator build.

===============  =======================================================  =========================================
Run              Printed                                                  Outcome
===============  =======================================================  =========================================
N5, ``rtl/``     ``PASS edges 93 checks, 8 statements``                   both runs listed for the pairs at 0, 1
                                                                          and 2
N6, spare kept   ``FAIL edges 1 of 93 checks failed, first: stop with a   at edge 2 the list is one record, the
                 closing pair: pair at edge 2: list of 1 records, first   run of segment 5 is missing; edges 0 and
                 0x8001494000000180, last 0x8001494000000180, expected    1 pass, and so does every other check
                 0x8001494000000180 then 0x0001494002000180``
N7, late pulse   ``FAIL edges 5 of 93 checks failed, first: command       N2's failures but the bitmap clearing
                 order: pair at edge 3 is before the stop, expected       (fixed in N3); the new check passes, since
                 after``                                                  its pairs at 0 to 2 still precede the stop
===============  =======================================================  =========================================

In N6 the stop's event leaves the spare register with the tags that the
register took at the event before, the closing of segment 0 by the first
pair of segment 1, so the bitmap sets the flag of segment 1 a second time
and never that of segment 5. SEGMENT_COUNT still grows by 3, since the
event itself is handed on. With the pair at edge 0 or 1, the pair and the
stop fall in different slots and the spare register is not used, which is
why those trials pass on that RTL. The testbench of ``make function``
writes every stop after its planned pairs have been taken, with the read
gate low, and the command order check opens no segment before its pair, so
neither takes a pair that closes a segment in the stop's own slot.

Not covered
-----------

- Only the RTL ran, in Verilator, at 1.25 ns with one seed of random start
  state. No netlist and no four-state simulator ran.
- The samples are all zero. No stop or flush was written during a core
  reset, and no write set STOP and FLUSH together. LOAD_WEIGHTS and a stop
  written while a stream is held were not tried.
- The end of a stream was measured on the empty list only.
- The bitmap clearing was measured after a core reset alone of 8 cycles,
  not at the 4-cycle minimum and not with an overlapping control reset.
- The held flush was measured with an empty first list. Its take edge is
  found through the pipeline entry rule, which the command order check
  confirms for a STOP written with the block idle.
- ``make edges`` runs in ``make ci`` from run N3 on.
- The TRACK_COUNT, TRACK_DROPS and LIST_LENGTH edges are not checked by
  ``make edges``; run N4 read them once with a testbench that is not kept.
- The stop with a closing pair is checked with one-pair segments of zero
  samples, flagged by DROPOUT.RUN alone, and through the list alone: the
  spare event's asperity flag, its cylinder and head when the stop's
  segment starts a new track, and DROPOUT_SEGMENTS are not compared.
