SRAM read data scramble: runs W1 to W5
======================================

From release 1.4 each SRAM macro is clocked through a clock gate that opens
only in cycles with ``ce_in`` high (plan, SRAM clock gates). The kit's
simulation model sets ``rd_out`` to unknown on every edge without
``ce_in``, so before the gates a unit that took read data after its cycle
saw X. The gated macro has no such edge and keeps the last word read, so
the same fault would now pass every test. The plan states that no unit uses
``rd_out`` except in the cycle after its own read, and ``make
sram-scramble`` tests that statement (``tests/README.rst``, SRAM read data
scramble).

The scramble models in ``tests/models/`` behave like the kit's models,
and in addition replace ``rd_out`` with a new word 1.5 ``core_clk``
periods after the edge that loaded it, unless another edge has come in
between. The model sees only the gated clock, so it cannot count core
cycles, and it waits a time taken from the testbench's ``+period_ns``
instead. The word is thus spoiled half a period after the edge on which a
unit must take it and half a period before the next edge. The replacement
is random in one variant, and ``'x`` in the other.

Runs
----

The runs were made with ``THREADS=3`` on the RTL of commit 7c30ba8, which
this change does not touch. Each run builds the testbench once and runs the
twelve tests of ``design.json`` at 1.25 ns and 1.111 ns.

====  ===========================================================  ======  ==========================================
Run   Command                                                      Time    Ended with
====  ===========================================================  ======  ==========================================
W1    ``make sram-scramble``                                       43 s    ``PASS sram_scramble 48/48 runs with the
                                                                           scramble models``
W2    the same with ``SRAM_SCRAMBLE_PATCH`` set to                 38 s    ``FAIL sram_scramble 10/48 runs with the
      ``sram_scramble_list_slot_late.patch``                               scramble models``
W3    W2 with ``SRAM_SCRAMBLE_KIT=1``                              38 s    ``PASS sram_scramble 24/24 runs with the
                                                                           kit models``
W4    the same with ``SRAM_SCRAMBLE_PATCH`` set to                 30 s    ``FAIL sram_scramble 2/48 runs with the
      ``sram_scramble_stage_slot_late.patch``                              scramble models``
W5    W4 with ``SRAM_SCRAMBLE_KIT=1``                              31 s    ``PASS sram_scramble 24/24 runs with the
                                                                           kit models``
====  ===========================================================  ======  ==========================================

The build takes about 32 s of each run. W1 printed:

.. code-block:: text

   sram_scramble: built in 32 s
   sram_scramble: random words, 1.25 ns: 12 of 12 tests pass
   sram_scramble: random words, 1.111 ns: 12 of 12 tests pass
   sram_scramble: unknown words, 1.25 ns: 12 of 12 tests pass
   sram_scramble: unknown words, 1.111 ns: 12 of 12 tests pass
   sram_scramble: 43 s
   PASS sram_scramble 48/48 runs with the scramble models, 12 tests at 1.25 and 1.111 ns

No unit of the RTL took a spoiled word in any of the 48 runs, so the
statement of the plan holds for what the tests reach.

The log of the test random (seed 3) at 1.25 ns in W1 equals, line for line
apart from the simulator's timing lines, the log of the same test in
sign-off's bench, run by ``make function THREADS=3`` on the same commit. The
models draw their words from their own generators, so the testbench's
stimulus is that of sign-off's runs.

Bad inputs
----------

Both patches give a slot register of ``mds_merge`` a second load in the
cycle after its word arrived, when no newer read has followed it. With a
macro that keeps its last word, the second load takes the same word again
and changes nothing, so W3 and W5 passed every test with the kit's models.
With the scramble models the second load takes the spoiled word, and a slot
that waits for the merge or the stream then holds it.

==================================  ============================  =================  ==================
Patch                               Slot registers                Scramble models    Kit models
==================================  ============================  =================  ==================
``sram_scramble_list_slot_late``    list (``u_list0``,            10 of 48 pass      24 of 24 pass
                                    ``u_list1``)                  (W2)               (W3)
``sram_scramble_stage_slot_late``   staging (``u_stage``)         2 of 48 pass (W4)  24 of 24 pass (W5)
==================================  ============================  =================  ==================

W2 printed:

.. code-block:: text

   sram_scramble: random words, 1.25 ns: 2 of 12 tests pass
   sram_scramble: random words, 1.111 ns: 3 of 12 tests pass
   sram_scramble: unknown words, 1.25 ns: 2 of 12 tests pass
   sram_scramble: unknown words, 1.111 ns: 3 of 12 tests pass
   FAIL sram_scramble 10/48 runs with the scramble models, first test=workload at 1.25 ns with random words: 20063750 ns: FAIL workload list 1: malformed record:       cylinder 972576 head 7 segment 22021 length 3574

In W2 the tests adapt and axi passed at both periods and reset_fmt at
1.111 ns, in both variants. In W4 only reset_core passed, at 1.25 ns.

Not checked
-----------

Verilator simulates two states. Under ``--x-assign unique`` the ``'x`` of
the second variant becomes a value that is fixed when the simulation
starts, not an unknown, and in W2 most failing tests reported the same
record (cylinder 124930, head 12, segment 4336). No four-state run of the
scramble models was made. The runs cover what the twelve tests reach, and no
test reads a bitmap word above word 7 (runs K1 to K4). No bad input
was made for the bitmap read channels, and no run was made on a netlist or
in scan shift.
