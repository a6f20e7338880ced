Reset overlap sweep
===================

The interface specification (Clocks and resets) decides the overlap of a
control reset with a core reset inside the block, where the two
synchronizers differ in delay. A ``ctrl_rst_n`` that falls at least 4
``ctrl_clk`` cycles before ``core_rst_n`` rises always overlaps, and the
core copies of the settings then end up at their reset values. One that
falls 1 ``ctrl_clk`` cycle or more after that rise never overlaps, and the
core keeps the settings it had. In between, either outcome can occur, but
every copy must take the same one. The locked testbench covers the two ends
(``test=reset_all`` and ``test=reset_ctrl``). The window between them is
swept by ``tb/mds_reset_overlap_tb.sv`` (``make reset-overlap``, part of
``make ci``).

How the sweep works
-------------------

Every case starts from the same state. The testbench writes every setting
and all sixteen WEIGHT_INIT registers to values other than their reset
values, which a register write also puts into the core copies. It then
applies the two reset pins, timed from a ``core_clk`` edge on which
``ctrl_clk`` also rises:

=========================  =====================================================================
Parameter                  Values
=========================  =====================================================================
Control reset offset       fall of ``ctrl_rst_n`` less the rise of ``core_rst_n``, -12 to +4
                           ``core_clk`` cycles (-6 to +2 ``ctrl_clk`` cycles) in quarter cycles
``core_rst_n`` low time    4 ``core_clk`` cycles (the minimum) and 16 cycles
``ctrl_rst_n`` low time    4 ``ctrl_clk`` cycles (the minimum)
``core_rst_n`` release     0.3 of a ``core_clk`` cycle after an edge with a ``ctrl_clk`` edge
                           (even) or after the edge between two ``ctrl_clk`` edges (odd)
=========================  =====================================================================

So the control reset is released after the core reset for offsets above
-8, with both pins together at -8, and before it below -8. With the
16-cycle core reset the pins overlap by up to 4 ``ctrl_clk`` cycles, and
with the 4-cycle core reset the control reset ends before the core reset
begins at -12. The quarter-cycle steps put the control pin's edges at four
phases against ``core_clk``.

After each reset the testbench checks what the interface specification
promises:

- every control output is known, ``rec_valid`` stays low outside a flush,
  ``s_axi_bvalid`` and ``s_axi_rvalid`` are low, and ``fmt_out_valid`` is
  low on the idle sector bus;
- ID, COMMAND, the seven settings and WEIGHT_INIT 0 to 15 read their reset
  values, and the ten status counters from SAMPLE_COUNT to RECORDS_SENT
  read 0;
- WEIGHT 0 to 8 read either all the reset WEIGHT_INIT values or all the
  written ones, and WEIGHT 9 to 15 read 0. This names the outcome, which
  must be the documented one outside the window;
- STATUS and COMMAND reach 0 once the bitmaps are cleared;
- a probe of normal operation gives exactly the results of a reference run
  with the same copies, and then a write and read-back of ADAPT_FLOOR
  passes.

The probe scans two neighbour tracks of six segments (asperities, a short
and a long dropout) with its own fixed sample sequence, then stops and
flushes, and folds the weights, the ten counters and every record into one
signature. A second short burst writes its own EQ_CONTROL and
TRACKER_CONTROL after the stream has used their copies, so that
SLICER_TARGET and ADAPT_FLOOR show as well, which the reset step of 10
would hide. The two reference signatures come from a core reset alone after
the register file has been written with the reset values or the written
values. At the start, each of the seven settings is also changed alone in
both references, and the testbench fails if the signature does not change,
so a single copy left behind cannot pass unseen.

Results
-------

Run on the RTL of commit a167112 with Verilator 5.046, from a random start
(``--x-initial unique``, seed 1), the sweep printed ``PASS reset_overlap
260/260 cases, 12495 checks``. The build took 18 s and the run 7 s, 25 s in
all for ``make reset-overlap``. Every case gave either every copy reset or
every copy kept. Outside the window each outcome was the documented one.
Inside it, the outcome depends on the offset and on the ``core_clk`` edge
on which the core reset is released, and not on the core reset length:

=====================================  ======================  =====================
Control reset offset, ``core_clk``     ``core_rst_n`` release  Core copies
cycles (``ctrl_clk`` cycles)
=====================================  ======================  =====================
-12 to -8 (-6 to -4)                   either edge             reset, as documented
-7.75 to -2.5 (-3.88 to -1.25)         either edge             reset
-2.25 to -1.5 (-1.12 to -0.75)         even edge               kept
-2.25 to -1.5 (-1.12 to -0.75)         odd edge                reset
-1.25 to +1.75 (-0.62 to +0.88)        either edge             kept
+2 to +4 (+1 to +2)                    either edge             kept, as documented
=====================================  ======================  =====================

So in this zero-delay simulation the change between the two outcomes lies
1.1 to 1.4 ``ctrl_clk`` cycles ahead of the release, well inside the
documented window. A control reset that falls up to about one ``ctrl_clk``
cycle before the core reset is released can still leave the core with its
old settings, which firmware must expect (interface specification, Clocks
and resets). The window's edges in the specification also allow for the
pin wires and for the synchronizers' first stage catching an edge one cycle
late, which a zero-delay simulation does not show.

``make reset-overlap-icarus`` runs the same testbench in Icarus 13.0, four
states from an unknown start, on two cases (offsets -8 and +2, 16-cycle
core reset, even edge) with the two base references only. Icarus runs this
design about a thousand times slower than Verilator, so the run takes tens
of minutes and is not part of ``make ci``. A trial run on an earlier draft
of the testbench matched Verilator's reset reference signature
(0x2429be85). The run of the final testbench had not finished when this
record was written, so its verdict is not recorded here.

Bad inputs
----------

The sweep was run on two patched copies of ``rtl/``, each made as described
in ``tests/README.rst``:

==================================  ============================================  ======================================================
Patch                               Fault                                         What it printed
==================================  ============================================  ======================================================
``reset_overlap_dropout_unreset``   DROPOUT left out of the control reset         ``FAIL reset_overlap 0/260 cases, 424 of 12495 checks
                                                                                  failed, first: offset -12.00 core 4 even: DROPOUT reads
                                                                                  0x0006000c, expected 0x00200008``
``reset_overlap_gate_copy_unheld``  the clock gates' copy of the extension (the   ``FAIL reset_overlap 244/260 cases, 16 of 12495 checks
                                    reset of every core copy) not held through a  failed, first: offset -4.25 core 4 even: probe signature
                                    control reset                                 0x64943ebd, not that of written copies 0x66cfb569``
==================================  ============================================  ======================================================

The first patch fails every case at the DROPOUT read, and the 164 cases
whose copies were reset also fail the probe, because the DROPOUT copy
loaded the written value. The second fails only in the window, at offsets
-4.25 to -2.5 with the core reset released on an even edge (8 offsets, both
core reset lengths). There the weights took the written values while the
copies took the reset values, so the weights name the outcome "kept" and the
probe disagrees. That is the mixed outcome that the specification rules
out, and the patch is the construction that finding S-1 of the release 1.3
review warned against.

Not covered
-----------

- The sweep runs on the RTL without delays. A gate-level run with delays
  was not made, so the place of the outcome change on silicon was not
  measured.
- Only the 800 MHz periods were run. Every reset length and offset is
  counted in cycles, and the RTL run has no delays, so the 900 MHz grade
  gives the same cycles.
- The formatter reset is applied only at power-up, and the sector bus stays
  idle.
- Every case starts from an idle block. Resets in mid-traffic are covered
  by the locked testbench.
