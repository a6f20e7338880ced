Makatite-MDS integration notes
==============================

``makatite_mds`` is a hard block of 211.680 x 142.560 um on the seven-metal
ASAP7 stack (M1 to M7), with about 48,000 standard cells and seven SRAM
macros, closed flat at the SS corner in two speed grades from one layout,
800 MHz and 900 MHz on ``core_clk``. You place it as one macro,
feed its supply at its core ring, clock it from three pins and route around
it. What it does at its ports and registers is in the interface
specification, and how it is built is in the implementation plan.

The measured figures in this note come from the release run R15 of release
1.5 and stand in the tables marked with it. Release 1.5 passes every
sign-off check in both speed grades. A clean build of the release sources
gives the same layout and views byte for byte (build B4 and run R15), so
the figures hold for any such build. The block also
carries 413 spare gates for a later metal-only ECO. Their inputs are tied
low inside the block and their outputs are free, so they do not change
anything at the ports.

Technology set-up
-----------------

The block, and the chip around it, use the seven-layer stack that the
technology set-up script derives from the installed ASAP7 platform. ``make
tech`` runs it as follows:

.. code-block:: sh

   tclsh flow/tech/setup_tech.tcl $FLOW_HOME/platforms/asap7 build/tech

The script removes M8, M9 and their vias V7 and V8, and with them V9 and
Pad, which can only connect through M9. It writes these files into
``build/tech``:

=================================  ==========================================================
File                               Change from the platform
=================================  ==========================================================
lef/asap7_tech_1x_201209.lef       the removed layers, and every via and via rule that uses
                                   one of them, are taken out
lef/ (cell and SRAM LEFs)          copied, since none has a shape above M7
rcx_patterns.rules                 ``LayerCount 7``, and every table that names a metal above
                                   M7 is taken out
make_tracks.tcl                    the M8, M9 and Pad tracks are taken out
setRC.tcl                          the V7 and V8 resistances are taken out
fastroute.tcl                      signals on M2 to M7, clocks on M4 to M7
klayout/asap7.lyt                  the removed layers leave the layer map, connections and
                                   symbols, and the LEF paths point at the derived LEFs
klayout/asap7.lyp                  copied
=================================  ==========================================================

It then compares every output with the platform's file and exits non-zero if
anything else changed or a removed layer is still named. With ``-check``
before the two arguments it only compares an existing output folder. Nothing
else in the kit changes, so its DRC and LVS decks apply as they are. Read
the block's views with these files, not with the platform's nine-layer ones.

Hand-off views
--------------

The final database is the detailed route after the routed ECO stage
(``flow/eco.tcl``) and fill. The ECO stage repairs the last slew, setup and
hold misses on the extracted wiring. ``make views``, which ``make signoff``
runs, writes the views from the final database into ``build/views``:

============================  =========  ==================================================
File                          In views/  Contents
============================  =========  ==================================================
makatite_mds.gds              no         layout, no shape above M7, with the SRAMs as empty
                                         cells
makatite_mds.lef              yes        seven-layer abstract, obstructed on M1 to M7 over
                                         the whole die
makatite_mds_SS.lib           yes        timing model at SS, written in a session of its
                                         own, without a driving cell on the inputs and with
                                         each output's own wire as its load
makatite_mds_TT.lib           yes        the same at TT
makatite_mds_FF.lib           yes        the same at FF
makatite_mds_SS.spef          no         extracted parasitics, the same values in all three
                                         files, since the kit has one set of extraction rules
makatite_mds_TT.spef          no         the same for TT
makatite_mds_FF.spef          no         the same for FF
makatite_mds_func.sdc         yes        the constraints of func mode as the final database
                                         read them
makatite_mds_shift.sdc        yes        the same for shift mode
makatite_mds_900_func.sdc     yes        the constraints of func mode of the 900 MHz grade
makatite_mds_900_shift.sdc    yes        the same for shift mode
makatite_mds_scan_chains.txt  yes        clock, length, polarity and register order of
                                         every scan chain
makatite_mds.v                no         netlist without fill and tap cells
============================  =========  ==================================================

``make release-views`` copies the files marked in the second column into
``views/`` in the repository, and each of them starts with a line that names
the commit that it was built from. Take the views from there unless you
rebuild the block. ``make check-views`` holds the views to the routed
database with ``scripts/check_views.py``: every signal pin must lie on its
edge and layer, and the abstract must obstruct M1 to M7 over the block. In
each Liberty model, every port's related clock, setup, hold and
clock-to-output figures and every clock pin's latency must agree with flat
timing of the routed database without derates to within 3 ps or 5%,
whichever is larger. The models carry no OCV derate, so your chip timing
applies its own to their arcs.

The reference model in ``model/`` gives the untimed, bit-exact behaviour of
the block for chip-level simulation.

Pins
----

Every signal pin lies on the die edge, on M4 on the west and east edges and
on M5 on the south edge. The north edge has none. Offsets are measured from
the south-west corner of the die.

===============  ==============================  ==========  ====================  ======================
Interface        Ports                           Edge        Offset (um), run R2   Order
===============  ==============================  ==========  ====================  ======================
read channel     ``rc_*`` (56)                   west, M4    y 7.788 to 52.044     pin placer
sector bus in    ``fmt_in_data[255:0]``,         west, M4    y 54.444 to 137.388   lane by lane from the
                 ``fmt_in_parity[31:0]``,                                          south, 0.288 um apart,
                 ``fmt_in_valid``                                                  valid last (see below)
sector bus out   ``fmt_out_*`` (289)             east, M4    y 54.444 to 137.388   as the input bits
record stream    ``rec_*`` (67)                  east, M4    y 43.596 to 52.044    pin placer
AXI4-Lite        ``s_axi_*`` but the responses   south, M5   x 55.116 to 67.020    pin placer
clocks           ``ctrl_clk``, ``fmt_clk``,      south, M5   x 62.508, 65.580,     as listed
                 ``core_clk``                                66.924
resets           ``fmt_rst_n``, ``ctrl_rst_n``,  south, M5   x 60.972, 64.044,     as listed
                 ``core_rst_n``                              64.140
scan in          ``scan_en``, ``scan_in[15:0]``  south, M5   x 64.236 to 66.828    pin placer
scan out         ``scan_out[15:0]``,             south, M5   x 154.764 to          pin placer
                 ``s_axi_bresp``,                            156.588
                 ``s_axi_rresp``
===============  ==============================  ==========  ====================  ======================

The sector bus is split into eight lanes of 32 data bits and 4 parity bits.
From the south, the pins of lane l (0 to 7) are ``fmt_in_data[32l]`` to
``fmt_in_data[32l+31]`` and then ``fmt_in_parity[4l]`` to
``fmt_in_parity[4l+3]``, and ``fmt_in_valid`` comes last, at the top. Pin n
in this order (n = 0 to 288) is centred at y = 54.444 + 0.288 n um, so lane l
starts at y = 54.444 + 10.368 l um. The ``fmt_out_*`` pins on the east edge
follow the same order, and each output bit lies on the same M4 track as its
input bit.

Pins on M4 are 0.024 um wide, 0.300 um deep for the sector bus and 0.084 um
deep for the others. Pins on M5 are 0.024 um wide and 0.084 um deep. Where
the order reads "pin placer", the flow's pin placer chose it after a first
global placement to suit the logic inside, and it interleaves the groups on
the south edge, so take each pin's exact place from the abstract. The sector
bus pins are placed by script and keep their places from run to run.

Clocks
------

==========  ===========  ===========  =========  ================================================
Pin         800 MHz      900 MHz      Shift      Requirement at the pin
==========  ===========  ===========  =========  ================================================
core_clk    1.25 ns      1.111 ns     10 ns      running whenever ``core_rst_n`` is low or
                                                 released
ctrl_clk    2.5 ns       2.222 ns     10 ns      ``core_clk`` divided by two, rising on every
                                                 second rising edge of ``core_clk``, within
                                                 30 ps of ``core_clk``
fmt_clk     1.6667 ns    1.6667 ns    10 ns      asynchronous to the other two
==========  ===========  ===========  =========  ================================================

The two grades are one layout, one netlist and one set of Liberty views.
They differ only in their constraints: take ``makatite_mds_func.sdc`` and
``makatite_mds_shift.sdc`` for the 800 MHz grade, and
``makatite_mds_900_func.sdc`` and ``makatite_mds_900_shift.sdc`` for the
900 MHz grade. The port budgets are the same absolute times in both.

The SDC times ``core_clk`` and ``ctrl_clk`` as synchronous and adds a 30 ps
pin-skew allowance to the setup and hold uncertainty between them in both
directions. You must keep the skew between the two pins within 30 ps as
delivered by the chip's clock tree, because a larger skew can break hold on
the paths between the two domains, and a hold failure cannot be cured by
slowing the clock.

==========  =========================  =========================  ====================
Run R15     Insertion delay (ps),      Pin transition (ps),       Widest port register
            SS / TT / FF               SS / TT / FF               offset (ps), SS
==========  =========================  =========================  ====================
core_clk    359.6 / 259.8 / 204.7      125.9 / 80.9 / 57.3        49.7
ctrl_clk    397.1 / 290.6 / 228.4      18.9 / 12.2 / 8.8          3.7
fmt_clk     330.9 / 249.0 / 202.4      27.0 / 17.9 / 13.4         57.5
==========  =========================  =========================  ====================

The insertion delay is the mean clock arrival at the block's registers after
the pin, and the port register offset is the widest distance of a register
on a port path from that mean, both from the sign-off ``clocks`` check. The
offsets are within the check's limit of 5% of each clock's period at every
corner and in both grades (55.6 ps on ``core_clk`` at 900 MHz). Every port
budget counts from the mean, not from the pin. Balance
the chip's tree so that the registers that exchange data with the block's
ports are clocked that much after the block's clock pin. Note that inside
the block ``ctrl_clk`` reaches its registers about 38 ps after ``core_clk``
at SS (run R15). The block's own timing covers that, and the 30 ps limit
above applies to the pins only.

The block was timed with a ``BUFx2_ASAP7_75t_R`` driving every input pin,
clocks included. The pin transitions in the table are the rising transitions
that this driver gives at the pin of the routed block, read with the final
SPEF and the Liberty of each corner (``scripts/clock_pin_report.tcl``). Deliver each clock with a transition no
slower than that, because the insertion delays and the hold margins were
measured with it. The Liberty views were written without a driving cell, so
chip-level timing with them uses your tree's own transition.

Resets
------

Each clock has its own active-low reset pin. A reset pin is asynchronous,
passes a two-register synchronizer and then resets its domain synchronously,
so its clock must run during the reset. The resets may be applied alone or
together, in any order.

============  ======================  ===============================================================
Pin           Minimum low time        What a reset of this domain alone does at the ports
============  ======================  ===============================================================
core_rst_n    4 ``core_clk`` cycles   ``rc_*`` pairs are not taken. ``rec_valid`` drops at once, and a
                                      list in progress ends without ``rec_last``. AXI keeps working,
                                      status reads its reset values, and commands wait until the
                                      reset ends.
ctrl_rst_n    4 ``ctrl_clk`` cycles   ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``,
                                      ``s_axi_bvalid`` and ``s_axi_rvalid`` are low. The register
                                      file returns to its reset values and pending commands are
                                      dropped. The core keeps running on its own copy of the settings.
                                      A write or read whose valids fall with the reset before its
                                      handshake is not carried out. Reset the AXI master from the
                                      same pin.
fmt_rst_n     4 ``fmt_clk`` cycles    ``fmt_out_valid`` is low, and the bus data holds its last word.
============  ======================  ===============================================================

The internal reset follows its pin by two or three cycles of its clock. When
a control reset overlaps a core reset, the core stays in reset until the
control reset has ended too.

Power
-----

VDD and VSS reach the block only at its core ring. The ring is 0.544 um wide
on each rail, with VDD outside (centred 2.46 um inside each die edge) and
VSS inside it (centred 3.548 um inside). Its north and south sides are on M6
and its west and east sides on M7, and the block's own M6 and M7 straps end
on it.

Join the ring to the chip's M6 and M7 grid on all four sides, at least at
the points that the IR check feeds. These are about 10 um apart, 21 on each
of the north and south sides and 14 on each of the west and east sides, 70 a
rail. Their coordinates are the ``sources`` tables in the ``[power]``
section of ``signoff/makatite_mds.toml``. ``make ring-sources`` writes them
from the power grid database with ``scripts/ring_sources.tcl``, and ``make
signoff`` fails if one is off the ring. Fewer or sparser joins give a larger
drop than the one measured.

The block's share of the IR-drop budget is the specification's 3% a rail,
from the ring inward. The chip's own drop up to the ring adds to it, so
budget the chip's grid to the ring with the block's 3% taken out of the
total. The measured drop and power are in the figures below. Both rest on
the SRAMs' power (see SRAMs), so they are estimates.

Routing over the block
----------------------

The abstract obstructs every layer from M1 to M7 over the whole block, and
the stack has no layer above M7, so no chip wire can cross the block. Route
around it. The formatter's sector bus crosses the block inside, from
``fmt_in_*`` on the west edge to ``fmt_out_*`` on the east edge, through two
registers on ``fmt_clk``. Each of the 288 data and parity wires between the
two registers is split by one buffer (``BUFx4f_ASAP7_75t_L``) in a channel
at the middle of the block. The buffer adds no register stage and changes
nothing at the ports.

Scan
----

Every register is a scan flop on one of 16 chains, from ``scan_in[i]`` to
``scan_out[i]``. Each chain stays within one clock domain, so the block
needs no lockup latches. The scan flops have an inverted output only, so the
data inverts at every flop, and a chain with an odd number of registers
inverts from ``scan_in`` to ``scan_out``. Every ``scan_out`` port is driven
by a buffer at its pin. ``makatite_mds_scan_chains.txt`` among the views
gives the ports, clock, length, polarity and register order of each chain
for your pattern generator.

In shift, ``scan_en`` is high throughout and all three clocks run at 10 ns
(100 MHz) from their own pins. Shift writes the SRAMs as well as the
registers, so apply all three resets after scan before normal operation, as
after power-up. ``scan_en`` is a static mode pin, timed under
case analysis in both modes, so hold it low in functional operation and
change it only while the clocks are stopped, since no path from it is
timed. The SDC gives the tester 40% of the shift period on each side, so
``scan_in`` is timed with a 4 ns input delay and ``scan_out`` with a 4 ns
output delay, both counted from the mean clock arrival at the registers of
the chain's domain. In functional mode the scan ports keep 40% of the
functional period.

SRAMs
-----

==================  =========  ==========================================================
Macro               Count      Instances
==================  =========  ==========================================================
fakeram_256x128     4          ``u_bitmap.u_bitmap0.u_sram`` to ``u_bitmap.u_bitmap3.u_sram``
fakeram_256x64      2          ``u_merge.u_list0.u_sram``, ``u_merge.u_list1.u_sram``
fakeram7_128x64     1          ``u_rle.u_stage.u_sram``
==================  =========  ==========================================================

The macros are the kit's abstracts. In the block's GDS they are empty cells
under their own names, so merge them with their own layouts when you build
the chip's GDS. The block's DRC and LVS took them as black boxes with their
LEF pins.

Their Liberty is a typical view only, which every corner reads. The SDC
derates their cell delays by 10% (0.90 early, 1.10 late) at every corner to
cover that. Every figure of a path into or out of an SRAM is therefore an
estimate, in this note, in the block's reports and in its Liberty views.
Their power is only what that Liberty and the specification's macro
estimates (6 mW for a 256x128, 4 mW for a 256x64, 3 mW for the 128x64) give,
so the block's power and IR drop are estimates too. Time and analyse the
block again when the SRAMs' corner views and power models are available.

From release 1.4 each macro is clocked through a clock gate of its own
(``<instance>.u_clock_gate.u_cell`` beside the ``u_sram`` instance), open
only in the cycles in which the macro's ``ce_in`` is high, and throughout
scan shift. The kit's fakeram Liberty charges an energy on every clock
transition whatever ``ce_in`` is, so most of the power saved from release
1.3 comes from the macros' clock pins. A real macro's model may charge a
disabled edge much less, in which case the gates save much less in your
chip's analysis than the figures below show.

Figures
-------

=========================  ==========================================================  ==================================
Figure                     Run R15                                                     Source
=========================  ==========================================================  ==================================
setup slack, 800 MHz       +193.4 ps (func, SS), +1,179.4 ps (shift, SS)               sign-off ``slack``
setup slack, 900 MHz       +54.4 ps (func, SS), +1,040.4 ps (shift, SS)                sign-off ``slack``,
                                                                                       ``makatite_mds-900``
hold slack                 +10.1 ps (FF), +16.4 ps (TT), +20.1 ps (SS), both modes     sign-off ``slack``
                           and both grades
clock slew at registers    43.72 ps worst at TT, against 60 ps                         sign-off ``clocks``
static IR drop             1.72% on VDD (12.1 mV) and 1.47% on VSS at 800 MHz;         sign-off ``ir``, 70 points a
                           1.74% and 1.50% at 900 MHz, estimates                       rail on the ring
power                      47.00 mW at 800 MHz and 48.28 mW at 900 MHz, estimates,     sign-off ``power``,
                           of which 36.33 and 36.39 mW in the SRAMs, 35.0 mW of them   ``test=workload``, func, TT
                           the specification's macro estimates
scan chains                16 with 6,834 registers (580 on ``fmt_clk``, 528 on         ``makatite_mds_scan_chains.txt``,
                           ``ctrl_clk``, 14 of 409 on ``core_clk``).                   ``scripts/scan_shift_sim.py``
                           14 chains invert, and every chain shifts.                   (16 of 16)
Liberty views              within tolerance of flat timing at SS, TT and FF, largest   ``make check-views``
                           difference 11.5 ps
=========================  ==========================================================  ==================================

The slacks cover every path of the block, and those through an SRAM carry
the 10% derate and are estimates. The power comes from the testbench's
sustained workload with activity from a simulation without cell delays, so
it leaves out glitch power. Hold inside a block can read a few picoseconds
worse in flat chip timing than in the block alone, so the block keeps
10.1 ps at FF (run R15), against a goal of 6 ps. Time the chip flat with the
block's netlist and SPEF at the fast corner before you rely on the Liberty
view's hold figures.

Releases
--------

Release 1.5 is the current release. At its ports and registers it is
release 1.4, counted in clock cycles, in both speed grades, on the same
outline, pins and pin order, except in two points. A write or read is
carried out only when its handshake completes, so a transfer whose valids
fall with a control reset before the ready edge changes nothing and gets no
response. BACKEND_BUSY is set from the edge that accepts a STOP or FLUSH
write until the work that it requests has ended, where release 1.4 showed
it only once the command had passed the sample pipeline (interface
specification, Registers). Firmware that polls STATUS after a FLUSH for
BACKEND_BUSY and STREAMING to clear therefore waits for the whole list. It
is a new layout, so take all of its views from ``views/``: the clock
insertion delays, pin transitions and port register offsets in the table of
Clocks are those of release 1.5. Release 1.5 is signed off in both grades by
the release run R15. Release 1.4 is built from commit 43900e4, which keeps
its views.

Release 1.4 is the previous release. At its ports and registers it is
exactly release 1.3, counted in clock cycles, in both speed grades, on the
same outline, pins and pin order. Each SRAM is now clocked through a clock
gate of its own, which lowers the workload power to 47.07 mW at 800 MHz and
48.36 mW at 900 MHz, estimates that rest on the fakeram Liberty (see
SRAMs). It was a new layout with views of its own at commit 43900e4,
signed off in both grades by the release runs R13 and R14. Release 1.3 is
built from commit 9603271, which keeps its views.

Release 1.3 is an earlier release. At its ports and registers it is
exactly release 1.2, counted in clock cycles, and it comes in two speed
grades from one layout: 800 MHz and 900 MHz on ``core_clk``. Choose the
grade by the SDC that you time the block with. It was a new layout of the
same outline, pins and pin order, with views of its own at commit
9603271. For the chip it differed from 1.2 in its timing: its clock
insertion delays and pin transitions were new, 69 outputs left through a
buffer beside their pin, and
at 900 MHz every port budget counts from the mean clock arrival as in the
800 MHz grade, with 139 ps less of the period inside the block. Release 1.3
is signed off in both grades by the release runs R11 and R12. Release 1.2
is built from commit cca7584, which keeps its views.

Release 1.2 is an earlier release. At its ports and registers it is
exactly release 1.1, whose TRACK_DROPS, RUN_DROPS and RECORD_DROPS stop at
0xFFFFFFFF instead of wrapping (interface specification, Counter limits).
It is a new layout of the same outline, pins and pin order, built from the
RTL, so take all of its views from ``views/`` and generate test patterns
for its netlist. The firmware needs no change beyond reading a drop counter
of 0xFFFFFFFF as overflowed. ID reads the same in every release, so tell
them apart by the chip's revision.

For the chip, release 1.2 differs from 1.1 in its timing. It keeps
8.8 ps of hold at every corner and in both modes, where 1.0.1 and 1.1
kept 2.1 ps, so that flat chip timing, which reads 4 to 6 ps worse inside
a block, still meets hold. A buffer now stands beside the ``fmt_clk`` pin,
so that pin's transition and the ``fmt_clk`` insertion delay in the table
of Clocks are those of release 1.2. The block carries 413 spare gates in
the same 23 clusters.

Release 1.2 is signed off by the release runs R9 and R10. An earlier
build of it (run R6) had two register clock pins in the classifier at
61.67 ps of clock slew at TT. The views committed before cca7584 came from
that build, so take the views of cca7584 or later.

Releases 1.0.1 and 1.1 are built from commit 2c5f68a, which keeps their
views in ``views/`` and ``views/1.1/``. Release 1.1 is a metal-only ECO on
the routed 1.0.1 database, so its base layers, pins and clock tree are
those of 1.0.1.
