Placement run P1
================

The first placement of the full netlist (43,797 cells at TAPS = 12, 7,245
flops) on the derived floorplan, through scan swap, global placement,
stitching and detailed placement with repair, at 4 threads.

Floorplan and placement
-----------------------

The outline came out at a core of 205.632 x 138.240 um from the netlist's
area at 48%. After repair the placed utilization was 49.4%. The picture
(``placed.png``) shows the logic packed into the south half and the west
third, the bitmap row with its two channel fences holding only the read
registers, and the bus columns at both edges.

.. image:: placed.png
   :width: 600

Timing
------

All three clocks met setup with ideal clocks at SS:

========  ==========  ==========================================
Clock     WNS (ps)    Worst path
========  ==========  ==========================================
core_clk  +132.7      ``rec_ready`` to ``rec_data[61]`` (500 ps input budget)
ctrl_clk  +893.4
fmt_clk   +668.7
========  ==========  ==========================================

The worst core path is the ready-to-load-enable path that the design review
asked for: ``rec_ready`` arrives 500 ps after the clock and passes eight
gates to the output register's D pin (1,050 ps against 1,183 ps required).

Hold showed 48 core, 37 ctrl and 288 fmt endpoints at up to -7.2 ps, all on
input ports with a minimum input delay of 0 and ideal clocks; they are left
to the hold repair after the clock tree.

Scan
----

16 chains, each in one clock domain: 14 core chains of 438 or 439 flops, one
ctrl chain of 531 and one fmt chain of 580. No chain ends on a synchronizer's
first stage.

What was not checked
--------------------

No clock tree, no routing. The netlist came from the RTL of the time, before
the last equalizer, bitmap and register edits; run P2 repeats the stages
from a committed netlist.
