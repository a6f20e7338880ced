Run F8: repeated sector bus on the fixed outline
================================================

F8 is ``make signoff THREADS=8`` on the working tree of 949264f (the fixed
outline and one repeater per bus wire) with the views split of 44a109b, in
a copy of F7's build: synthesis was reused and every stage from the
floorplan on ran again. The routed ECO stage of that tree stopped in its
detailed route with ``DRT-1231`` (a pin without access point), so the
finish stage read the detailed route's database unchanged. The views stage
did not run, because the sign-off rule had lost its dependency on the
views when their rules moved to their own file. The ``rebuilt`` check
therefore compared the new committed views with F7's.

Cause and fix
-------------

In F7 each of the 288 bus wires was one held 200 um wire from an INVx13 at
the west edge to the second-stage register at the east edge, about 2.8 kohm
and 54 fF, and two of them broke the 320 ps slew limit at SS. The floorplan
now splits every wire with one BUFx4f in channel c0, which lies at the
middle of the block, in the channel row nearest the wire's track, after the
channel's read logic and write drivers have their places. Both halves are
held. ``scripts/check_placed.tcl`` counts the repeaters and holds them in
the channel. The two register stages stay exactly two.

Figures
-------

The bus figures are from ``scripts/bus_wire_report.tcl`` on the routed
database with sign-off's SPEF of each corner.

==========================================  ==================  ==================
Figure                                      F7                  F8
==========================================  ==================  ==================
far-end slew at SS, worst                   399.5 ps            144.5 ps
far-end slew at SS, median                  185.2 ps            87.4 ps
wires over 256 ps (80% of the limit), SS    24 of 288           0 of 288
repeater input slew at SS, worst            none                109.6 ps
stage paths, fmt_clk setup at SS            +1,333.9 ps         +1,356.6 ps
stage paths, fmt_clk hold at FF             +17.9 ps            +27.2 ps
setup slack (sign-off, SS)                  +26.7 ps            +10.7 ps
hold slack (sign-off, FF)                   +0.2 ps             -2.6 ps, 12 endpoints
clock slew (sign-off, TT)                   40.5 ps             55.8 ps
static IR drop                              2.29% VDD           2.30% VDD, 1.97% VSS
power (workload, TT)                        61.9 mW             62.1 mW
==========================================  ==================  ==================

.. code-block:: text

   SIGNOFF FAIL makatite_mds (not signed off): 27 passed; failed: slack,
   electrical, rebuilt
   fail pending/*: nothing fails under the pending row makatite_mds:electrical
   fail hold/func/FF: -0.002621 ns (at least 0), u_regs.command_acknowledge[1]/QN
        to u_regs.command_pending[1]/D; 12 of 14542 endpoints miss, by 0.0127 ns in all

Electrical failed only on its stale pending row. Routing, DRC, LVS, clocks,
IR drop, power, equivalence and every project check passed.

What it left open
-----------------

- Twelve hold misses at FF, the worst -2.6 ps. They are paths within
  core_clk between two clock gates' branches (for example
  ``u_bitmap.write_index`` to ``u_bitmap.buffer_word``), which the global-route
  estimate had passed with its 12 ps margin. This is the routed ECO stage's
  work, on the extracted routing.
- The clock slew rose to 55.8 ps at ``fmt_out_parity_reg[3]/CLK``. The bus
  pins had every parity bit above all the data bits, so one lane's
  second-stage clock gate fed registers some 70 um apart. The pins now go lane by
  lane (run F9).
- The views check failed on the clock-to-output of ``scan_out[13]`` and
  ``scan_out[8]`` at FF on F7's database, 5 to 7% later than flat timing.
  Their chains end up to 150 um from the south edge, and the model carries
  that wire as a lumped load. Each scan_out now gets a second buffer at its
  pin (run F9).
