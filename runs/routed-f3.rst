Full run F3
===========

``make signoff THREADS=8`` on a clean clone of 6f0db9d (TAPS = 9, the bitmap
write drivers in the channels, the north margin kept free of signals), with
an empty build folder. The flow took 24 minutes to the GDS and the views
(detailed routing 15 of them, 8.9 GB), and the whole target 33 minutes.

.. code-block:: text

   SIGNOFF FAIL makatite_mds (not signed off): 24 passed; failed: rtl, slack,
   clocks, electrical; open: record; not applicable: frozen, antenna,
   rebuilt, levels, faults

Every project check passed: scan shift through 16 of 16 chains, 11 of 11
control outputs known after reset, 15.6% SLVT, 28.9% of M6 and M7 tracks
under the grid, 51.7% utilization, 140 of 140 IR feed points on the ring,
and no GDS shape above M7.

Figures
-------

==========================  ===============================================
Figure                      Run F3
==========================  ===============================================
placed cells                47,560 (synthesis 39,343)
setup slack, func           +41.2 ps at SS, +323 ps at TT, +428 ps at FF
hold slack, func and shift  -11.3 ps at SS, -8.0 ps at TT, -2.9 ps at FF
static IR drop              2.30% on VDD (16.1 mV at u_bitmap2), 1.88% on
                            VSS, fed at the 70 ring points of each rail
power (workload, TT)        62.0 mW, of which 51.0 mW in the SRAMs
wire length, vias           334,243 um, 463,479
DRC, LVS                    0 violations beyond the stock markers, LVS clean
clock arrival, mean (SS)    core_clk 349.5 ps, ctrl_clk 397.3 ps, fmt_clk
                            310.2 ps
==========================  ===============================================

Misses, causes and fixes
------------------------

.. code-block:: text

   fail slew/func/SS: 95 pins over; worst _42264_/A 0.433 ns (at most 0.32),
        u_bitmap.buffer[1]/SI 0.4205 ns (at most 0.32)
   fail slew/func/TT: 5 pins over; worst fmt_out_data_reg[166]/D 0.3389 ns
   fail hold/func/SS: -0.011349 ns (at least 0), scan_in[15] to
        u_merge.gen_stage_slot[1].slot_data[10]/SI; 1 of 14524 endpoints miss
   fail hold/func/FF: -0.002903 ns ...; 16 of 14524 endpoints miss
   fail slew/func/TT: 101.24 ps (at most 60), u_bitmap.clear_address[1][1]/CLK;
        18 of 6824 pins over
   fail registers: 1177 of 6950 registers' next states differ from the RTL:
        u_dilate.arrival_index[0], ...

============  ===================================================  ===================================================
Check         Cause                                                Fix that followed
============  ===================================================  ===================================================
electrical    The global-route estimate had no slew miss, but      Repair at global route keeps a 30% slew margin.
              the extraction put the word buffer and
              store-select nets, which now reach both
              channels, at up to 0.43 ns.
electrical    The bus wires (2.8 kohm and 54 fF extracted)         The floorplan sizes the wire driver to INVx13.
              reached 0.37 ns at SS behind an INVx6.
slack         The extracted mean core_clk arrival at SS was        Hold margin 12 to 25 ps, which failed in run F4
              349.5 ps against the flow's estimate of 376.8,       (``cts-f4.rst``); then a routed ECO stage on the
              so port and scan-input hold came out up to 23 ps     extracted routing.
              below the flow's figure; the rest were 2 to 3 ps
              misses from u_regs snapshots into s_axi_rdata.
clocks        The builder put a leaf buffer of the clear-address   Each leaf buffer more than 30 um from its
              gate on a branch point over the bitmap row, and      registers moves to them with its dummy loads. On
              legalization left it 108 um east of its nine         F3's placement the worst register clock slew
              registers.                                           estimate fell from 147 to 51 ps at TT.
rtl           Synthesis merged equal registers (the tracker's      Synthesis keeps every register. The comparison
              valid1 and the equalizer's valid[6]), and the        then passed on the synthesized netlist (6 of 6
              comparison paired neither, so every register         items, 51 s), run against a floorplan database.
              behind them failed.
============  ===================================================  ===================================================

The IR drop, measured here for the first time with the rails fed only at the
ring, is 2.30%, within the 3% limit, so the grid stays as planned (M6 and M7
at 28.9% of their tracks). Antenna checks are not applicable: the kit has no
antenna rules.
