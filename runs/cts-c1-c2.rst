Clock tree runs C1 and C2
=========================

Two first attempts at the clock tree on the P1 placement, at 8 threads, with
the stock tree builder, the SRAM clock pins detached before the tree, and
ctrl_clk balanced to the core tree by delay buffers at its root.

C1: SRAMs on the leaf of their nearest register
-----------------------------------------------

The trees built cleanly. The core tree's mean insertion at SS was 364.6 ps
and ctrl_clk's 197.1 ps; eight BUFx4 at the ctrl_clk root brought the
offset to -4.2 ps. Hold repair then failed:

.. code-block:: text

   [INFO RSZ-0046] Found 4378 endpoints with hold violations.
           0 |  ... | -127.808 | -103773.070 | u_bitmap.u_bitmap1.u_sram/wd_in[59]
       final |  ... |  -12.748 |   -1781.676 | u_bus.g_lane[1].data1[12]/D
   [INFO RSZ-0032] Inserted 10225 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

Every fakeram input needs 50 ps of hold in its Liberty, and about 780 SRAM
input pins were clocked at the same time as, or later than, the registers
that drive them.

C2: SRAMs moved up the tree
---------------------------

To clock each SRAM some 80 ps ahead of its registers, the script walked up
the tree from the nearest register's leaf until the arrival was 80 ps
earlier. The walk ended on the trunk nets (``clknet_0_core_clk_regs``),
because the balancing delay buffers sit near the root, and the SRAM pins
loaded those nets with long wires:

.. code-block:: text

    699.68 source latency u_bitmap.u_bitmap2.u_sram/clk ^
   -310.19 target latency channel1[59]/CLK ^

Decision: each SRAM gets a clock buffer of its own at its clock pin, fed
from a tree net of the wanted arrival, and the hold violations are binned
by cause before repair. Runs from C3 on follow that.
