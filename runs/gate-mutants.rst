SRAM clock gate mutants: runs K1 to K9
======================================

Commit 38e7030 placed a clock gate (``mds_clock_gate``, ICGx1) in front of
the clock of each SRAM macro in ``mds_sram_256x128``, ``mds_sram_256x64`` and
``mds_sram_128x64``. Its enable is the SRAM's ``ce_in`` and its test enable
is ``scan_en``. A mutant that only opens a gate more often gives the macro
extra edges without ``ce_in``, on which it does nothing, so it cannot change
function and stands as a survivor. A mutant that closes a gate too often must
fail a test of the testbench. Sign-off's own draw of mutants hit only one of
these gates, so ``make gate-mutants`` runs a fixed set of 26 patches from
``tests/cases/`` against the testbench (``tests/README.rst``, SRAM clock gate
mutants).

The runs were made on commit 38e7030 with ``THREADS=3``:

====  ====================================================================  ==========  =======================================
Run   Command                                                               Time        Ended with
====  ====================================================================  ==========  =======================================
K1    ``make gate-mutants``, one build for all 26 patches                   67 s        ``PASS gate_mutants 17 closing killed,
                                                                                        9 opening survivors``
K2    ``scripts/gate_mutants.py --each`` on the first 24 patches, one       9 min 20 s  ``PASS gate_mutants 15 closing killed,
      build for each                                                                    9 opening survivors``
K3    ``make gate-mutants`` on the bad input                                25 s        ``FAIL gate_mutants 1 closing mutants
                                                                                        missed: bad_close_256x128_test_enable_low``
K4    ``make gate-mutants GATE_MUTANTS_EACH=1`` on the three upper-half     94 s        ``FAIL gate_mutants 1 closing mutants
      patches                                                                           missed: miss_close_256x128_upper_half``
====  ====================================================================  ==========  =======================================

Results
-------

Every closing mutant of the set was killed and every opening mutant survived
in K1. The unpatched design passed 12 of 12 tests first. K2 and K4 built the
testbench once for each mutant and gave the same verdicts, the same catching
tests and the same first failing check. Only the values read from SRAM words
that were never written differ between the two, because those hold the
random start contents of the build.

=================================  ========  ========  ===================================================
Mutant                             Kind      Verdict   Catching tests, first failure
=================================  ========  ========  ===================================================
``close_256x128_enable_low``       closing   killed    all 12, workload list 1: the list on rec_* differs
                                                       from the model
``close_256x128_writes_only``      closing   killed    all 12, the same
``close_256x128_reads_only``       closing   killed    all 12, the same
``close_256x128_enable_late``      closing   killed    all 12, the same
``close_256x128_address_bit0``     closing   killed    all 12, the same
``close_256x64_enable_low``        closing   killed    all 12, workload list 1: malformed record
``close_256x64_writes_only``       closing   killed    all 12, the same
``close_256x64_reads_only``        closing   killed    all 12, the same
``close_256x64_enable_late``       closing   killed    all 12, the same
``close_256x64_address_bit0``      closing   killed    all 12, the same
``close_256x64_upper_half``        closing   killed    overflow only, list 2: the list on rec_* differs
                                                       from the model
``close_128x64_enable_low``        closing   killed    all 12, workload list 1: malformed record
``close_128x64_writes_only``       closing   killed    all 12, the same
``close_128x64_reads_only``        closing   killed    all 12, the same
``close_128x64_enable_late``       closing   killed    all 12, the same
``close_128x64_address_bit0``      closing   killed    all 12, the same
``close_128x64_upper_half``        closing   killed    overflow only, list 1: the list on rec_* differs
                                                       from the model
``open_256x128_enable_high``       opening   survivor  none
``open_256x128_late_copy_ored``    opening   survivor  none
``open_256x128_test_enable_high``  opening   survivor  none
``open_256x64_enable_high``        opening   survivor  none
``open_256x64_late_copy_ored``     opening   survivor  none
``open_256x64_test_enable_high``   opening   survivor  none
``open_128x64_enable_high``        opening   survivor  none
``open_128x64_late_copy_ored``     opening   survivor  none
``open_128x64_test_enable_high``   opening   survivor  none
``miss_close_256x128_upper_half``  closing   missed    none (K4, listed miss)
=================================  ========  ========  ===================================================

Some lines of K1:

.. code-block:: text

   gate_mutants: unpatched: 12 of 12 tests pass
   gate_mutants: close_256x64_upper_half: caught by 1 of 12 tests, first test=overflow: 16912500 ns: FAIL overflow list 2: the list on rec_* differs from the model
   gate_mutants: open_256x64_late_copy_ored: survivor, it only opens the gate, so it cannot change function
   gate_mutants: 67 s
   PASS gate_mutants 17 closing killed, 9 opening survivors

Most closing mutants fail in every test, because every test scans tracks and
streams a list. The gate on ``address[0]`` closes every access to word 0,
which every track and list uses. The upper-half mutants close the gate on the
top address bit, and only the test overflow kills them, so it is the only
test that reaches the upper half of the staging and list SRAMs.

Bad input
---------

``gate_mutant_bad_close_256x128_test_enable_low.patch`` ties the bitmap
gate's test enable to 0, which closes the gate only in scan shift. The
testbench holds ``scan_en`` low, so every test passed and K3 failed as it
must:

.. code-block:: text

   gate_mutants: bad_close_256x128_test_enable_low: MISSED, every test passes although it closes the gate
   FAIL gate_mutants 1 closing mutants missed: bad_close_256x128_test_enable_low
   make: *** [Makefile:62: gate-mutants] Error 1

Miss of K4
----------

The patch then named ``gate_mutant_miss_close_256x128_upper_half.patch``
closes the bitmap gate for words 128 to 255 (``address[7]``), which hold
segments 16,384 to 32,767 of a track. It survived every test in K4. The
longest track that the testbench writes has 1024 segments (words 0 to 7),
so no test reaches the upper half of a bitmap. By the same reasoning a
closing condition on any of address bits 3 to 7 would survive, although
only bit 7 was run. The patch was kept out of the default set, so that
``make gate-mutants`` passed, and it was listed as a miss.

The full-length bitmap testbench (runs K5 to K9 below) now kills it, so
it is in the default set as ``gate_mutant_close_256x128_upper_half.patch``.

Full-length bitmap testbench: runs K5 to K9
-------------------------------------------

``tb/mds_bitmap_reach_tb.sv`` scans tracks of 32,768 segments, so every word
of every bitmap is written, read by dilation and checked in the records
against the reference model (``tests/README.rst``, Full-length bitmap
testbench). ``scripts/gate_mutants.py`` now builds it beside the locked
testbench and runs it as a thirteenth run on every mutant. A closing mutant
is killed when any of the 13 runs fails. The upper-half mutant of the
bitmap wrapper moved into the default set, with four more mutants that
close the bitmap gate when one of address bits 3 to 6 is set and two that
close it in the upper half for writes only or for reads only, 33 patches in
all.

The runs were made with ``THREADS=3`` on the sources of the commit that
added the testbench, whose parent is aafeb16:

====  ====================================================================  ==========  =======================================
Run   Command                                                               Time        Ended with
====  ====================================================================  ==========  =======================================
K5    ``make gate-mutants``, one build of each testbench for all 33         114 s and   ``PASS gate_mutants 24 closing killed,
      patches, run twice                                                    152 s       9 opening survivors``
K6    ``make bitmap-reach`` on ``rtl/``                                     21 s        ``PASS bitmap_reach 1565/1565 checks,
                                                                                        1525 records``
K7    ``make bitmap-reach`` on a copy of ``rtl/`` with                      18 s        ``FAIL bitmap_reach 804/1576 checks,
      ``gate_mutant_close_256x128_upper_half.patch``                                    768 records differ``
K8    ``make gate-mutants`` on the bad input                                43 s        ``FAIL gate_mutants 1 closing mutants
                                                                                        missed: bad_close_256x128_test_enable_low``
K9    ``make gate-mutants GATE_MUTANTS_EACH=1`` on the seven new bitmap     5 min 23 s  ``PASS gate_mutants 7 closing killed,
      patches                                                                           0 opening survivors``
====  ====================================================================  ==========  =======================================

Every mutant of K1 kept its verdict in K5, and the unpatched design passed
12 of 12 tests and the bitmap testbench first. Both runs of K5 gave the same
verdicts and the same first failures. The second ran while other jobs kept
the machine's load average near 23 on 15 cores, and its two builds took
30 s (``mds_tb``) and 17 s (``mds_bitmap_reach_tb``). K9 built both
testbenches for each mutant and gave the same verdicts and first failures
as K5, as did the build of K7. The seven bitmap mutants below survive
every test of the locked testbench and are killed by the bitmap testbench
alone:

======================================  ========  ========  ===================================================
Mutant                                  Kind      Verdict   Catching run, first failure
======================================  ========  ========  ===================================================
``close_256x128_upper_half``            closing   killed    bitmap_reach: record 65 reads segment 16383
                                                            length 9, expected segment 16506 length 9
``close_256x128_upper_half_reads``      closing   killed    bitmap_reach: the same
``close_256x128_upper_half_writes``     closing   killed    bitmap_reach: record 64 carries ``rec_last``,
                                                            the list ends after 64 runs
``close_256x128_address_bit3_set``      closing   killed    bitmap_reach: record 5 reads segment 1023
                                                            length 3, expected segment 1145 length 18
``close_256x128_address_bit4_set``      closing   killed    bitmap_reach: record 9 reads segment 2047
                                                            length 7, expected segment 2164 length 18
``close_256x128_address_bit5_set``      closing   killed    bitmap_reach: record 17 reads segment 4095
                                                            length 14, expected segment 4213 length 15
``close_256x128_address_bit6_set``      closing   killed    bitmap_reach: record 33 reads segment 8191
                                                            length 11, expected segment 8308 length 21
======================================  ========  ========  ===================================================

The upper-half mutants of the list and staging wrappers are now caught by
two runs, the test overflow and the bitmap testbench, whose flushes of 256
records fill the list.

The failures show what a closed read does. Record 65 of K7 belongs to the
first track (cylinder 100, bitmap 0), and its run should start at segment
16506 in word 128. The gate passes no edge for words 128 and up, so the
macro holds the data of word 127 on its output, and dilation reads that
data again for every upper word. The flags of word 127, at offsets 0 to 6,
then appear at the start of word 128, and record 65 reads segments 16383
to 16391 after dilation. With only the writes closed, the upper words keep
their start contents, which Verilator sets to zero, and the list of the
first track ends after its 64 lower runs.

Some lines of K5 and K7:

.. code-block:: text

   gate_mutants: unpatched: 12 of 12 tests and bitmap_reach pass
   gate_mutants: close_256x128_upper_half: caught by 1 of 13 runs, first bitmap_reach: FAIL bitmap_reach 804/1576 checks, 768 records differ, first: record 65 reads 0x0001905fff800480 last 0 (segment 16383 length 9), expected 0x000190603d000480 last 0 (segment 16506 length 9)
   gate_mutants: 114 s
   PASS gate_mutants 24 closing killed, 9 opening survivors

   FAIL bitmap_reach 804/1576 checks, 768 records differ, first: record 65 reads 0x0001905fff800480 last 0 (segment 16383 length 9), expected 0x000190603d000480 last 0 (segment 16506 length 9)
   make: *** [Makefile:103: bitmap-reach] Error 1

=================================  ============================  ============================
Figure                             Before (K1, K4)               After (K5)
=================================  ============================  ============================
Patches in the default set         26                            33
Runs on each mutant                12 tests                      12 tests and bitmap_reach
Closing mutants killed             17, upper half of the         24
                                   bitmap missed
Time on three threads              67 s                          114 s and 152 s
=================================  ============================  ============================

The bitmap testbench adds a build of about 17 s and runs in about 0.25 s
on each mutant (40 us of simulated time, 0.237 s in K6).

Not checked
-----------

The runs judge function only. No run measured the power that the gates
save, and none ran scan shift through the gated macros. The shared build of
K1 and K5 feeds every variant of a wrapper the same inputs and picks one
variant's read data by a plusarg, which sign-off's bench build does not do.
K2 and K4 cover that difference for the patches of K1, and K7 and K9 for
the seven bitmap mutants. The bitmap testbench starts from memories that
Verilator sets to zero, so a mutant that leaves upper words unwritten is
seen through lost flags, and no run started the macros from random
contents. It holds ``rec_ready`` high and drops no track, since the model
has no timing.
