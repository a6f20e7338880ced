Placement run P2
================

``make place`` from a clean synthesis of the committed RTL (TAPS = 12,
43,797 cells, 7,245 flops, 18.1% SLVT), at 4 threads. This is the placed
database that CI rebuilds and that the clock tree runs start from.

==========================  ==========================================
Item                        Result
==========================  ==========================================
core, die                   206.064 x 138.240 um, 214.704 x 146.880 um
utilization after repair    49%
grid share M6, M7           29.0%, 29.0% (limit 35%)
scan chains                 14 core (438 or 439), ctrl 531, fmt 580
WNS core_clk                +217.8 ps
WNS ctrl_clk                +899.0 ps
WNS fmt_clk                 +665.4 ps
worst hold before the tree  -6.6 ps on input ports (ideal clocks)
==========================  ==========================================

The worst core path now runs from the core reset synchronizer's output to
the enable of a clock gate in the equalizer's update cells, through a
buffer tree of fanout 10 at each level:

.. code-block:: text

   u_core_reset.stage2_n/QN (SDFHx1_ASAP7_75t_L)              159.4
   ... five BUFx2 and two BUFx16f ...                         740.5
   _74366_/Y (NAND2x1_ASAP7_75t_R)                            880.8
   u_equalizer.g_tap_update[2].u_update.u_term_gate.u_cell/ENA 899.6
   library setup time                                         -94.7
   slack (MET)                                                217.8

This is the reset ORed into every clock gate's enable, which the design
review asked for. It meets setup with 218 ps at placement. The P1 worst path
(``rec_ready`` to ``rec_data``) moved to the second rank after the netlist
was resynthesized.
