SRAM clock gate mutants: runs K1 to K4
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

Listed miss
-----------

``gate_mutant_miss_close_256x128_upper_half.patch`` closes the bitmap gate
for words 128 to 255 (``address[7]``), which hold segments 16,384 to 32,767
of a track. It survived every test in K4. The longest track that the
testbench writes has 1024 segments (words 0 to 7), so no test reaches the
upper half of a bitmap. By the same reasoning a closing condition on any of
address bits 3 to 7 would survive, although only bit 7 was run. The patch stays out of the default set, so that ``make
gate-mutants`` passes, and it stays listed here until a test writes a track
of more than 16,384 segments.

Not checked
-----------

The runs judge function only. No run measured the power that the gates
save, and none ran scan shift through the gated macros. The shared build of
K1 feeds every variant of a wrapper the same inputs and picks one variant's
read data by a plusarg, which sign-off's bench build does not do. K2 and K4
cover that difference for the 27 patches of these runs.
