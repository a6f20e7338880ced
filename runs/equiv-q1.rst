Run Q1: release 1.2 against the release 1.1 netlist
===================================================

Release 1.2 must behave at its ports exactly as release 1.1 does. Release
1.1 got its saturating drop counters from spare gates wired into the 1.0.1
layout, while release 1.2 synthesizes them from the RTL, so the two
netlists were compared register by register.

Q1 ran the sign-off command's ``equiv`` and ``rtl`` checks with a
configuration, not committed, whose layout database was release 1.1's ECO
database from run R4 (commit 2c5f68a) and whose synthesized netlist and RTL
were those of release 1.2 (the RTL of commit fe1238a, synthesized by run
D1, netlist SHA-256 ``0f0a28142993a0eb``). Both passed:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 30 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  rtl          6 of 6 items passed, 72 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more

So the 1.1 ECO netlist has the next-state function, outputs, clocks and
resets of the 1.2 RTL in functional mode. The scan outputs and scan shift
were not compared, since the two layouts have their own chains. The
release 1.2 netlist is compared with its own synthesis and RTL by the
release sign-off.
