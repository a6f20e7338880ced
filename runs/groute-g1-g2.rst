Global route runs G1 and G2
===========================

Both runs took the TAPS = 9 netlist (39,343 cells, core 203.040 x
133.920 um) from the floorplan through clock trees, repair and global route,
at 8 threads (G1) and 6 threads (G2), to judge the slew misses of runs F1
and F2 before detailed routing. G1 used the floorplan of 12d1ec7, G2 added
the placement of the bitmap write drivers in the channels.

What G1 showed
--------------

Every slew miss at global route was on a sector bus wire, the held 200 um
net from a first-stage INVx6 at the west edge to a second-stage register at
the east edge:

.. code-block:: text

   Pin                                    Limit    Slew   Slack
   fmt_out_data_reg[...]/D               320.00  557.04 ... (39 pins)
   fmt_out_parity_reg[...]/D             320.00  503.23 ... (14 pins)
   Electrical: 53 slew, 0 capacitance and 0 fanout violations

M6 is the only horizontal layer over the macro row. The placer had put
the gates that drive the bitmaps' write data west of B0 and east of B3, and
their nets crossed the macros on M6 to reach pins in the channels, so bus
wires were pushed off M6 and round the row.

Fix and G2
----------

The floorplan stage now places the gate that drives each write data,
address and control pin in the row of that pin inside the channel (276 a
channel). G2 then had 13 slew misses, all on parity wires at the top of the
row, and the wire length fell by 6%:

==========================  ==============  ==============
Figure at global route      G1              G2
==========================  ==============  ==============
slew misses                 53              13
worst slew                  557 ps          491 ps
wire length                 434,550 um      409,273 um
M6 usage                    23.7%           24.0%
setup WNS (SS), core_clk    +17.6 ps        +14.5 ps
hold WNS (FF)               +12.0 ps        +12.0 ps
placed cells                47,657          47,572
overflow                    0               0
==========================  ==============  ==============

The guides of the remaining nets ran along the margin beyond the north
edge on M2, where the router found free tracks above the top row:

.. code-block:: text

   u_bus.g_lane[2].parity1[1]: M3(5.7,131.1-6.3,140.2) M2(5.7,139.7-200.6,140.2)
                               M3(200.1,130.5-200.6,140.2) M2(200.1,130.5-206.3,131.1)

The north edge has no pins, so the power grid stage now obstructs M1 to M5
there (after the grid, so that the top rail keeps its vias), and the finish
stage drops the obstructions. Run F3 is the first to carry both changes;
this fix was not tried at global route on its own.
