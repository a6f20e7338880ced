Run F9: bus lanes, scan_out pin buffers
=======================================

F9 is ``make signoff THREADS=8`` on commit ff4d277 in a copy of F8's build,
from the floorplan on, since the bus pin order changed. Its routed ECO
stage was held back while that stage was being mended, so the finish stage
read the detailed route unchanged, and the hold misses below are the ECO's
input (see the ECO run records).

Changes and their effect
------------------------

The bus pins now go lane by lane, each lane's 32 data bits followed by its
4 parity bits, so the registers behind one lane's clock gates stand
together. Every scan_out port gets a second buffer at its pin, so that the
timing model does not carry a chain end's 150 um wire as a lumped load.

==========================================  ==================  ==================
Figure                                      F8                  F9
==========================================  ==================  ==================
clock slew (sign-off, TT), worst            55.8 ps             45.1 ps
views check, largest model difference       20.1 ps at FF,      25.1 ps, within
                                            7% (F7 database)    3 ps or 5%: pass
bus far-end slew at SS, worst / median      144.5 / 87.4 ps     142.7 / 85.3 ps
bus wires over 256 ps at SS                 0 of 288            0 of 288
stage paths, fmt_clk setup at SS            +1,356.6 ps         +1,352.8 ps
stage paths, fmt_clk hold at FF             +27.2 ps            +16.4 ps
setup slack (sign-off, SS)                  +10.7 ps            +29.8 ps
hold slack (sign-off, FF)                   -2.6 ps, 12 ends    -4.9 ps, 4 ends
hold slack (sign-off, SS)                   +18.5 ps            -0.2 ps, 8 ends
static IR drop, VDD / VSS                   2.30% / 1.97%       2.30% / 1.95%
power (workload, TT)                        62.1 mW             62.1 mW
==========================================  ==================  ==================

.. code-block:: text

   SIGNOFF FAIL makatite_mds (not signed off): 26 passed; failed: slack,
   electrical, rebuilt; not applicable: lock, frozen, antenna, levels, faults
   fail hold/func/SS: -0.000247 ns (at least 0), u_bitmap.u_bitmap0.u_sram/rd_out[19]
        to channel0[19]/D; 8 of 14542 endpoints miss, by 0.001152 ns in all
   fail hold/func/FF: -0.004945 ns (at least 0), u_bitmap.u_queue.request_entry[5]/QN
        to u_bitmap.buffer_word[2]/SI; 4 of 14542 endpoints miss, by 0.01106 ns in all

The lock check was not applicable because the run's copy of the tree had
no locked limits beside it; ``electrical`` failed only on its stale pending
row, which is removed; ``rebuilt`` compared views of another run. Every
project check passed, the views check among them.
