Release 1.3: trials Y1 to Y3, builds U0 to U3
=============================================

Run M1 found two classes that fail at 900 MHz on the 1.2 layout:
``rec_ready`` into the stream output registers and the core reset into
the equalizer's clock gate enables (``grade-m1.rst``). This record gives
the RTL trials that fixed the first, the build that led to the second
fix, and build U1, the first full build at 900 MHz. All ran at 8 threads
with ``GRADE = 900`` in the flow.

Record stream
-------------

Three ways of writing the output register set were synthesized. The gate
levels are those between ``rec_ready``'s port buffer and a ``rec_data``
register input in the synthesized netlist, and the slack is that of the
detailed placement with ideal clocks and no repair yet.

=====  ============================================  ======================================  ============
Trial  RTL                                           Levels after the port buffer            Placement
=====  ============================================  ======================================  ============
1.2    load enable written as ``if``                 NOR2 OR3 BUF INV AND2 INV BUF OAI22     -51.7 ps
                                                     AND2 (as in M1)                         (at 900 MHz)
Y1     the same, with ``out_hold`` kept as a net     the same eight                          -51.7 ps
Y2     kept multiplexers of the held and loaded      NOR2 INV AND3 NOR2 BUF BUF AO22         not placed
       values                                        (Yosys inferred a load enable with
                                                     sync reset, ``$_SDFFCE_``)
Y3     held and loaded values written with AND and   NOR2 INV BUF AO32 BUF, and a second     -15.1 ps
       OR, kept                                      branch NOR2 INV AND2 INV BUF AO32 BUF
=====  ============================================  ======================================  ============

Yosys's flip-flop optimization finds a load enable wherever a multiplexer
tree leads back to the register's own output, through kept nets too, and
ABC then maps that enable together with the record selection and the
reset. Written with AND and OR, the loaded and held values hold no such
tree, so the register stays a plain flip-flop behind one multiplexer.
``test=stream``, ``test=random`` and the rest of the sign-off bench passed
on Y3, with coverage and mutants.

Core reset
----------

Build U0 gave the copy of the extension register to the equalizer's gates
alone. Its placement, with ideal clocks, read -319.0 ps on 196 endpoints,
from ``core_reset_extended`` through an INVx1 of 294 ps transition and
nine buffer levels into ``u_classifier.u_count_gate``. The core reset's
buffer tree is built for 6,833 registers and 75 gates together, so every
gate stood behind it. U0 was stopped in the clock tree stage, and the copy
went to every core gate (``core_gate_rst``), while the registers' own
extension register went back to the register tree. U1 placed the
synchronizer's second stage and the copy on the free tree:

.. code-block:: text

   CTS: 75 core_clk clock gates, mean clock arrival 278.5 ps
   CTS: reset register u_core_reset.stage2_n on delaynet_24_core_clk, clock 282.4 ps, was 369.5 ps
   CTS: reset register gate_reset_extended on delaynet_24_core_clk, clock 279.0 ps, was 372.5 ps

On U1's routed database at 900 MHz, the copy's output drives one inverter
towards the gates and one hold buffer towards its scan neighbour, so no
hold delay stands ahead of the enables (finding S-3). The second stage
drives one hold buffer, which every one of its loads follows:

============================================  ==============
Path at SS, 900 MHz (U1)                      Setup slack
============================================  ==============
copy to the equalizer stage gate 2 enable     +487.8 ps
second stage to the same enable               +293.2 ps
synchronizer first stage to second stage      +830.4 ps
core reset registers, worst of any class      +104.3 ps
============================================  ==============

Build U1
--------

U1 was built from commit 0460a19 in one run, from synthesis to the views.
Setup is at SS and hold at FF in func mode at 900 MHz, from each stage's
own estimate up to global route and from the extraction after it.

================================  ==========  =========  ==========================================
Stage                             Setup       Hold       Note
================================  ==========  =========  ==========================================
detailed placement, ideal clocks  -15.1 ps    +14.0 ps   45 ``rec_ready`` endpoints, before repair
clock tree and repair             +46.4 ps    +12.0 ps   5,446 hold buffers
global route                      +53.7 ps    +11.6 ps   no overflow, 410,560 um
detailed route, extracted         +82.2 ps    -10.8 ps   0 violations
routed repair                     +82.7 ps    +9.0 ps    31 cells, 61 nets, two attempts
================================  ==========  =========  ==========================================

The routed repair's first attempt stopped with DRT-1231 on
``core_reset_extended/SE``, which the tile-edge check had not flagged, so
make ran the stage again with that net unrouted, and the second attempt
routed with 0 violations (about ten minutes more). U3, R11 and R12 did the
same on the same pin. The cause was traced after release 1.3
(``eco-e3.rst``).

.. code-block:: text

   [ERROR DRT-1231] Pin core_reset_extended/SE does not have access point
   ECO: unrouting net356 for its pin core_reset_extended/SE
   Route: 0 violations after the ECO

``scripts/grade_paths.tcl`` on the routed database with sign-off's SS
parasitics:

.. code-block:: text

   GRADE: 900 MHz, slow corner, worst setup slack 82.1 ps, 0 failing endpoints, TNS 0.0 ps
   CLASS: port            0 failing endpoints, worst 82.1 ps
   CLASS: reset           0 failing endpoints, worst 104.3 ps
   CLASS: sram            0 failing endpoints, worst over 150.0 ps
   CLASS: equalizer       0 failing endpoints, worst over 150.0 ps
   CLASS: dilation        0 failing endpoints, worst over 150.0 ps
   CLASS: control         0 failing endpoints, worst over 150.0 ps
   CLASS: registers       0 failing endpoints, worst over 150.0 ps
   PATH: port          82.1 ps  rec_ready -> rec_data_reg[31]/D  (18 points)
   GRADE: 800 MHz, slow corner, worst setup slack 221.1 ps, 0 failing endpoints, TNS 0.0 ps

Sign-off of U1 and the output buffers (U2, U3)
----------------------------------------------

``make own-checks`` on U1 failed one check, the views:

.. code-block:: text

   FAIL views 3 corners, largest difference 25.6 ps 1 problems, first: SS s_axi_wready clock_to_output 487.0 ps in the model, 512.7 ps flat, over 25.6 ps

``s_axi_wready`` shares its net with ``s_axi_awready`` and with loads inside
the block, all driven by one INVx1 from the merged ready register. The
Liberty view takes the output's net as a lumped load, so the wire delay to
the inner loads was missing from the model. Release 1.2 had passed at
24.7 ps on the same output. Sign-off of U1 passed in the 800 MHz grade
(29 checks, ``record`` being written), and in the 900 MHz grade it failed
only ``power`` and ``ir``, because the workload ran at 1.25 ns. The 900 MHz
configuration now runs it with ``+period_ns=1.111``, which the testbench
takes.

U2 rebuilt from the routed repair, which now gives every output that also
feeds the block a buffer at the pin. It moved the port to the buffer's new
net. The views then agreed within 4.0 ps, but sign-off's ``equiv``, ``rtl``
and ``structure`` failed on 69 nets with fighting drivers and loops,
because the netlist joins each port to the net of its own name, which
still held the old driver:

.. code-block:: text

   fail drivers: 69 nets with drivers that can fight not listed under [[allow]] what = "drivers": rec_data[0], rec_data[10], rec_data[11], rec_data[12], rec_data[13] and 64 more
   fail outputs: 70 of 396 outputs differ from the synthesised netlist: rec_last, rec_valid, s_axi_arready, s_axi_awready, s_axi_wready and 65 more

U3 moves the driver and the inner loads to the new net instead, so that
each port keeps its own net.
