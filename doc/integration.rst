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

Hand-off views
--------------

``make signoff`` writes the views from the final database into
``build/views``:

==============================  ==================================================
File                            Contents
==============================  ==================================================
makatite_mds.gds                layout, no shape above M7; the SRAMs are empty
                                cells, to be merged with their own layouts
makatite_mds.lef                seven-layer abstract, pins on M4 at the die edge
makatite_mds_SS.lib, _TT, _FF   timing views, one session a corner, written
                                without a driving cell on the ports
makatite_mds_SS.spef, _TT, _FF  extracted parasitics
makatite_mds.v                  netlist without fill and tap cells
makatite_mds.sdc                the constraints as the final database read them
==============================  ==================================================

The die is 211.680 x 142.560 um, with the core 4.32 um inside each edge.
Read the block's technology from the technology set-up script above, not
from the platform's nine-layer files. The reference model in ``model/`` is
the untimed, bit-exact behaviour of the block for chip-level simulation.

The port budgets count from the mean clock arrival at the block's registers,
not from the clock pin. At SS the registers see each clock 350.6 ps
(core_clk), 394.9 ps (ctrl_clk) and 319.5 ps (fmt_clk) after its pin (run
F7), so the chip's registers that talk to the block's ports should be
clocked about that much after the block's clock pins. Hold inside a block
can read a few picoseconds worse in flat chip timing than alone. The block
keeps 0.2 ps of hold at FF alone (run F7), so leave margin for that in the
chip's timing.
