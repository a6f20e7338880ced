Release 1.1 function checks: run V1
===================================

Release 1.1 makes TRACK_DROPS, RUN_DROPS and RECORD_DROPS stop at
0xFFFFFFFF. Run V1 judged the function of the patched RTL before any
physical ECO. It was ``make eco-function THREADS=4`` and then ``make
synth-netlist eco-synth THREADS=4`` in a fresh clone of commit 69490e7 under
``/tmp`` with an empty build folder. The same targets had given the same
figures in the working build, where ``signoff run
signoff/makatite_mds.toml --only lock,design,bench,coverage,mutants`` on
release 1.0.1 gave the figures to compare with, and ``--only
lock,design,bench`` on the split configuration still passed for 1.0.1.

Results
-------

The sign-off run ended SIGNOFF PARTIAL with every check that it ran
passing:

.. code-block:: text

   signoff 1.6d: makatite_mds-1.1 (block, asap7); logs in build/signoff/eco-function
   PASS  design       14 of 14 items passed, 5 s
   PASS  bench        17 of 17 items passed, 62 s
   PASS  coverage     3 of 3 items passed, 80 s
   PASS  mutants      2 of 2 items passed, 203 s
           note: survivor 102 (control): build/eco/src/rtl/mds_bitmap.sv:391: u_bitmap.request_enable stuck at 1
   eco-saturate: building mds_saturate_tb on build/eco/src/rtl
   PASS saturate 31/31 checks
   eco-synth: 39412 cells, +51 against 39361 in build/synth/makatite_mds.v

The lock check, left out above, had no locked copy to compare with from a
clone under ``/tmp`` and said N/A. In the working build it passed, 2 of 2
items.

================================  ===================  ===================
Figure                            Release 1.0.1        Release 1.1
================================  ===================  ===================
bench runs passed                 12 of 12             12 of 12
bench cycles (workload)           29,595               29,595
samples per cycle                 2.0                  2.0
lines covered                     97.8%                97.8%
branches covered                  98.2%                97.9%
mutants caught, all modules       30 of 30             30 of 30
mutants caught, control logic     19 of 20             19 of 20
saturation testbench              19 of 31 checks      31 of 31 checks
synthesized cells                 39,361               39,412
================================  ===================  ===================

The main testbench passed on the patched model without a change, since no
run comes near the top of a drop counter. The one branch that it no longer
covers is the new one, the carry of the RECORD_DROPS sum
(``mds_merge.sv``, ``record_drops_sum[32]`` set). The saturation testbench
covers it.

The draw of mutants is the same as for release 1.0.1, the same 52
mutants with six of them in ``mds_merge.sv`` four lines lower, and none lies
in the saturation logic. The one survivor is ``request_enable`` stuck at 1 in
``mds_bitmap.sv``, which release 1.0.1 also has and the README explains.
Mutants of the saturation logic would survive the sign-off testbench,
which cannot reach the top of a counter. Eight of them, written by hand,
each failed the saturation testbench (``tests/README.rst``).

The patched netlist has the same 6,955 flops, clock gates and macros as the
released one. The 51 added cells are the two all-ones tests, the carry of
the 33-bit sum and the selection of all ones, after ABC has mapped the
whole block again, so the counts of single cell types move by up to 151.

Bad input
---------

``make eco-saturate SATURATE_RTL=rtl`` runs the saturation testbench on
the released RTL. It failed, with the counters wrapping:

.. code-block:: text

   FAIL  RUN_DROPS two drops from 0xFFFFFFFE stop at the top          0x0, expected 0xffffffff
   FAIL  RECORD_DROPS a step of 20 from 5 below the top               0xe, expected 0xffffffff
   FAIL  RECORD_DROPS a step of 128 from 111 below the top            0x10, expected 0xffffffff
   FAIL  TRACK_DROPS three drops from 0xFFFFFFFE stop at the top      0x1, expected 0xffffffff
   FAIL saturate 19/31 checks first: RUN_DROPS two drops from 0xFFFFFFFE stop at the top reads 0x00000000, expected 0xffffffff

Not run
-------

Sign-off's gatesim, logic, layout and timing checks of release 1.1 were not
run. They need the ECO database and its netlist, which the physical ECO
writes under ``build/eco/``, and ``release-1.1.toml`` still waits for its
frozen table and goals.
