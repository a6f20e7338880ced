Makatite-MDS integration notes
==============================

This note is for the engineer who places ``makatite_mds`` in the SoC. The
ports, registers and behaviour are in the interface specification, and the
floorplan, clocking and grid in the implementation plan.

Technology set-up
-----------------

The block is built on the ASAP7 stack with M8 and M9 removed. The
technology set-up script derives the seven-layer files from the installed
platform:

.. code-block:: sh

   tclsh flow/tech/setup_tech.tcl $FLOW_HOME/platforms/asap7 build/tech

It writes the technology and library LEFs, the extraction rules, the track
and RC settings and the KLayout technology into ``build/tech`` without M8,
M9, V7, V8 and the layers above them, checks that nothing else changed, and
exits non-zero if a removed layer is left anywhere. ``make tech`` runs it.

Clocks
------

==========  ==========  =========================================================
Pin         Period      Requirement at the block's pin
==========  ==========  =========================================================
core_clk    1.25 ns     free-running whenever ``core_rst_n`` is low or released
ctrl_clk    2.5 ns      ``core_clk`` divided by two, rising on every second rising
                        edge of ``core_clk``, skew to ``core_clk`` within 30 ps
fmt_clk     1.6667 ns   asynchronous to the other two
==========  ==========  =========================================================

The block's SDC adds a 30 ps pin-skew allowance to the setup and hold
uncertainty between ``core_clk`` and ``ctrl_clk``. You must keep the skew
between the two pins, as delivered by the chip's clock tree, within 30 ps in
both directions, because a larger skew can break hold on the paths between
the two domains, and a hold failure cannot be cured by slowing the clock.
The ``ctrl_clk`` tree inside the block is balanced to the mean insertion
delay of the ``core_clk`` tree, so the two pins should be driven from
branches of equal delay.

Resets
------

Each reset pin is asynchronous and active low, and must stay low for at
least 4 cycles of its own clock with that clock running, because each reset
is synchronized by two registers and applied synchronously. The resets may
be applied alone or together in any order.

Power
-----

The block's grid ends at M7. Its core ring on M6 and M7 must be joined to
the chip's M6 and M7 grid on all four sides, since the block's IR-drop
sign-off assumes a feed only along the ring.

Scan
----

Scan shift runs at 10 ns on all three clocks with ``scan_en`` high. The 16
chains stay within one clock domain each, so no lockup latches are needed
between chains of different domains in the block. The chain list (ports,
domain and length) is written by the flow to ``build/pnr/scan_chains.txt``.
