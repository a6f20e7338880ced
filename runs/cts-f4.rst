Run F4
======

``make signoff THREADS=8`` on a clean clone of 8314824, which carried run
F3's fixes, among them a hold margin of 25 ps (12 in F3) at repair after the
clock tree. The run stopped in that repair:

.. code-block:: text

   [INFO RSZ-0046] Found 7270 endpoints with hold violations.
       final |  0 | 11743 |  0 | +6.2% | -11.809 | -148.644 | u_equalizer.tag0[22]/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 11743 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

F3 had needed 5,382 hold buffers at 12 ps to leave 17 sign-off endpoints
short by at most 11.3 ps. Doubling the margin over the whole block more than
doubled the buffers, hit the 25% buffer limit and would have put the block
far over the specification's 48,000 placed cells, so it was withdrawn. The
margin is back at 12 ps, and a routed ECO stage (``flow/eco.tcl``) repairs
the last slew and hold misses on the extracted routing, with the same
extraction rules as sign-off.

The other fixes reached the clock tree stage: five leaf buffers moved back
to their registers (by 31.6 to 96.6 um), and placement timing was +55.3 ps
(core_clk setup) and +14.1 ps (hold), against +100.8 ps and +13.9 ps in F3.
