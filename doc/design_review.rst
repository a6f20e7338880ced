Makatite-MDS design review
==========================

The plan was reviewed before design work by readers who had only the
requirements and the plan. Each finding below was worked through as a
concrete case, the plan was fixed, and the fix is covered by the testbench
run, flow run or check named in the last column. Testbench runs are named by
their plusargs (``test=NAME``) and run in CI through the sign-off bench
check. A second round of cases (R2-1 to R2-5) was found later by reading the
plan and the requirements, G-1 by the gate-level runs of the sign-off
command, and M-1 by its mutants check.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 32 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Clock gates whose enables are idle never pulse during reset, so from
       an all-ones start the weights and ``rec_valid`` keep their start
       values after reset.
     - serious
     - Every clock gate's enable is ORed with its domain's synchronized
       reset. The minimum reset length counts the gate's latch.
     - ``test=reset_all`` (minimum length from a random state, read gate
       low), gate-level runs of the sign-off ``gatesim`` check from all ones,
       the four-state Icarus run of ``make signoff``.
   * - 2
     - Gating the equalizer on the read gate freezes the samples in flight
       when the gate falls, so the throughput figure reads below 2.0 and each
       burst's last segment flag is lost.
     - serious
     - Input and read-gate registers run on the free clock. A valid bit and
       the command markers travel with the samples, and each stage is gated
       by its own valid.
     - ``test=workload`` (``FIGURE samples_per_cycle`` over several
       bursts), ``test=bands`` (a burst ending mid-segment).
   * - 3
     - Tracks are dilated only when a later track ends, so the last two
       tracks of a scan never reach the list.
     - serious
     - The stop command closes the open track and dilates the last two
       tracks, the final one with an empty next neighbour.
     - ``test=bands`` (last track with an asperity, stopped and flushed).
   * - 4
     - A flush during a merge reads a single-port list SRAM in the cycle the
       merge uses it, so records are duplicated or lost.
     - serious
     - Dilation, merge and stream run one task at a time, in stream order.
       The order is stated in the interface specification, Command order.
     - ``test=stream`` (flushes written throughout merges and next to track
       ends).
   * - 5
     - With ``rec_ready`` held low over three track ends, or with tracks
       shorter than dilation plus merge, no bitmap is free and flags are lost
       or an undilated track is overwritten, uncounted.
     - serious
     - A track that starts with no clean bitmap is dropped and counted, runs
       and records past the limits are counted, and the shortest sustained
       track (4 segments) is stated.
     - ``test=overflow`` (``rec_ready`` low across track ends, staging and
       list overflow), ``test=workload`` (4-segment tracks, no drop).
   * - 6
     - Registered ready inputs make the output registers load a cycle late,
       so records and AXI responses repeat or are lost.
     - serious
     - ``rec_ready``, ``s_axi_bready`` and ``s_axi_rready`` drive their output
       register's load enable directly.
     - ``test=stream`` (random ready patterns, every transfer counted once).
   * - 7
     - A truncating shift in the weight update drifts every weight down
       about half an LSB a cycle, and the accumulator wraps.
     - serious
     - The update shift rounds to nearest, halves away from zero, and the
       accumulator saturates, in the RTL and the model.
     - ``test=adapt`` (zero-mean run with a stated bound, saturation case).
   * - 8
     - Gating the back end between track ends stops word writes mid-track
       and the flush.
     - serious
     - Each unit is gated on its own busy state.
     - ``test=bands`` (a flag in every word of a track), with the runs of
       findings 3 and 5.
   * - 9
     - A grid fed at the ring with M6 and M7 at 30% drops about 3.6% at
       100 mW, over the 3% limit.
     - serious
     - The grid is sized from a placed power estimate, with M5 straps and
       M6 and M7 nearer their 35% ceiling.
     - The sign-off ``ir`` check with sources on the ring only, and the
       project's track-share check on M6 and M7, both in run F3.
   * - 10
     - The outline of 205 x 137 um gives 50% utilization, not 48%.
     - minor
     - The outline is derived from the synthesized area at RTL freeze.
     - The utilization figure of the floorplan stage (48.0% in run F3).
   * - 11
     - Bus repeaters were placed in channels that are blocked to placement.
     - minor
     - No repeaters: each first-stage register drives its wire to the
       second stage.
     - Placed timing of the bus paths.
   * - 12
     - The track end seen at the input reaches dilation before the last
       segment's flag is written.
     - minor
     - The track end travels with the samples, as the tags do.
     - ``test=bands`` (a track within one bitmap word).
   * - 13
     - A core reset mid-stream drops ``rec_valid`` without ``rec_last``, and an
       empty list has no record to carry ``rec_last``.
     - minor
     - A START bit in each list's first record, and an empty list is one
       marker record.
     - ``test=reset_core`` (reset during a stream), ``test=bands`` (flush of
       an empty list).
   * - R2-1
     - A flush written right after a stop streams the list before the
       stop's two dilations and merges, so the last two tracks miss the
       list.
     - serious
     - Stop and flush travel as markers in the sample pipeline and become
       back-end tasks in stream order, so a flush waits for every dilation
       and merge that an earlier stop started.
     - ``test=bands`` (stop and flush written back to back).
   * - R2-2
     - The LMS loop can collapse to zero weights in a deep dropout and never
       recover, and zero starting weights never start adaptation.
     - serious
     - Programmable starting weights (WEIGHT_INIT, tap 0 at unity after
       reset, LOAD_WEIGHTS command), and weight updates held while the
       envelope is below ADAPT_FLOOR.
     - ``test=adapt`` (long deep dropout, then full amplitude, with and
       without the floor).
   * - R2-3
     - With the stream stalled, a new dilation could overwrite staged runs
       that wait for their merge.
     - serious
     - A dilation starts only after the previous task's merge has finished,
       and its bitmaps stay occupied, so new tracks are dropped and counted.
     - ``test=overflow`` (stream stalled over several track ends).
   * - R2-4
     - Skew between the ``core_clk`` and ``ctrl_clk`` pins is missing from the
       synchronous timing, so hold can fail in the chip.
     - serious
     - The SDC adds a 30 ps pin-skew allowance to the setup and hold
       uncertainty between the two clocks in both directions, and chip
       integration must keep the pin skew within it.
     - Sign-off ``slack`` check in both modes, the integration notes.
   * - R2-5
     - A command written during a core reset is accepted and lost.
     - serious
     - Commands stay pending in the control domain until the core, out of
       reset, takes and acknowledges them.
     - ``test=reset_core`` (each command during the reset and in the first
       cycle after it).
   * - G-1
     - Core and control resets applied together from a random start: the
       core reset, shorter, ends while the register file is still being
       reset, so the core copies keep the register file's random values and
       the weights load them (WEIGHT[0] read 0xfffc242d after reset).
     - serious
     - The core stays in reset until an overlapping control reset has ended,
       so the core copies load the register file's reset values.
     - Sign-off ``gatesim`` on the synthesized netlist from three random
       starts and all ones; ``test=reset_all``.
   * - M-1
     - With ``request_enable`` in ``mds_bitmap`` stuck at 1, the bitmaps that
       the last dilation selected are read at its last address in every cycle
       without a clear or word write, and the channel registers load those
       words.
     - minor
     - None, because no port can see it. ``mds_dilate`` uses the channel
       registers only in the cycle in which a requested word arrives, and the
       request of that word set ``request_enable`` two cycles earlier in the
       design too, so the same word arrives. Clears and word writes do not
       depend on ``request_enable``, so the bitmaps hold the same flags. Only
       the read power grows. A check on the SRAM pins would have to reach
       inside the design, which the sign-off bench rules do not allow
       (``bench/inside``).
     - Not covered. The sign-off ``mutants`` check at commit 9a0064e lists
       it as its one survivor (19 of 20 control mutants caught). Its own
       test for RAM reads that no output uses, which sets such a mutant
       aside, stopped undecided at its 15 s processor-time limit.

Release 1.1 review
------------------

The change of release 1.1 (TRACK_DROPS, RUN_DROPS and RECORD_DROPS stop at
0xFFFFFFFF, as a metal-only ECO on the 1.0.1 database) was reviewed before
the patch was written by one reader who had only the interface
specification, the implementation plan and the text of the change. Each
finding below (E-1 to E-12) is covered by the test, run or check in the
last column. The saturation testbench is ``tb/mds_saturate_tb.sv`` of the
patched copy (``make eco-saturate`` in release 1.1, ``make saturate`` from
release 1.2), and the spare mapping is
``eco/map_spares.py``, which simulates the patched cones of the 1.0.1
database against the saturating count before it writes any edit.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 32 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E-1
     - Forcing only the low byte of RECORD_DROPS on an overflow leaves the
       upper 24 bits to wrap, so 0xFFFFFF80 + 128 would read 0x000000FF. An
       all-ones test of the new value would also stop 0xFFFFFEFF + 1 early.
     - serious
     - The RTL takes a 33-bit sum and selects all ones on its carry. In the
       ECO the carry out of the low byte is ANDed with "upper 24 bits of the
       register not all ones" before it reaches the upper bits, and the low
       byte is forced to ones only when that carry meets all-ones upper
       bits. The test reads the register, not the sum.
     - Saturation testbench (steps of 20 and 128 across the top, a step
       that ends on it, a step below it), the mapping's simulation of
       every RECORD_DROPS bit, sign-off ``equiv`` and ``rtl``.
   * - E-2
     - One spare cluster of 16 gates cannot carry RECORD_DROPS, and the
       clusters are placed by register groups, not one for each counter.
     - serious
     - Each gate takes the nearest free spare that can serve it, by query,
       within 40 um. The run record lists the gates and clusters that each
       counter uses.
     - Run record of release 1.1 (spare table), sign-off ``frozen`` with no
       cell added, removed, moved or resized.
   * - E-3
     - A saturation gate after the OR with reset, on the event nets or on a
       shared clock gate would stop the reset, the dropping itself or the
       other counters.
     - serious
     - The gated step enters only cells that feed the counter alone, and the
       step register still drives the dropping logic and the clock gate as
       before. The RECORD_DROPS force is qualified by "not in reset", so a
       reset still wins.
     - Saturation testbench (drops go on at the top, a core reset clears
       the counters, a control reset alone does not), the mapping's check
       that each entry cell feeds the counter alone, sign-off ``equiv``
       (every other register as in the patched synthesis).
   * - E-4
     - RUN_DROPS might add more than one at a time.
     - minor
     - RUN_DROPS adds one in a cycle with a valid event past 128 runs. The
       mapping checks by simulation that the counter holds or adds exactly
       one, and stops otherwise.
     - Mapping log (``count by one`` line), saturation testbench (two drops
       from 0xFFFFFFFE).
   * - E-5
     - The interface specification still says that counters wrap.
     - serious
     - The interface specification, Counter limits, gives each counter's
       step and behaviour at the top, and that 1.0 and 1.0.1 wrapped.
     - Interface specification, Registers and Counter limits.
   * - E-6
     - Firmware that subtracts two reads sees no new drops once a counter is
       at the top, and cannot tell 1.1 from 1.0.1 by a register.
     - minor
     - The interface specification tells firmware to treat 0xFFFFFFFF as
       overflowed, to reset the core between passes, and to tell the
       releases apart by the chip revision.
     - Interface specification, Counter limits.
   * - E-7
     - Saturating the read-back multiplexer instead of the counter would
       show 0xFFFFFFFF while the count wraps inside.
     - serious
     - The counter registers themselves saturate, and the read-back path is
       unchanged. There is one copy of each counter.
     - Saturation testbench (every check reads through AXI4-Lite),
       ``eco/changed_registers.py`` (only the 96 counter registers change).
   * - E-8
     - No port reaches 2^32 drops in a simulation of useful length.
     - serious
     - The saturation testbench preloads the counters inside the design,
       which the sign-off testbench may not do, so it ran in
       ``make eco-function`` and CI (``make saturate`` from release 1.2).
     - Saturation testbench, 37 checks, failing 15 of them on the released
       RTL. A formal proof of the RTL's next-state rule and a gate-level
       run loaded through the scan chains were not written.
   * - E-9
     - Weak spare gates and long wires could break setup, slew or the 2.1 ps
       of hold at FF, and a metal-only ECO cannot add buffers.
     - serious
     - Sign-off times the extracted ECO database at every corner in both
       modes, with goals on setup and hold against 1.0.1.
     - Sign-off ``slack``, ``electrical`` and ``goals`` of release 1.1.
   * - E-10
     - The new gates sit in capture paths that the 1.0.1 test patterns do
       not cover.
     - minor
     - No register is added and the chains are unchanged.
     - Scan shift check on the ECO database. ATPG is not part of this
       project, so the coverage of the new gates is not measured.
   * - E-11
     - The placed-design check of the spares fails once spares are used,
       and a rebuild from the patched RTL would re-place the block.
     - minor
     - The spare check stays on the 1.0.1 placement, where it holds. The
       ECO is its own scripted stage that starts from the 1.0.1 database.
     - Sign-off ``frozen`` (base layers, ports, pins, outline and clock tree
       as in 1.0.1), two clean builds with equal ECO products.
   * - E-12
     - The integrator needs to know what 1.1 changes.
     - minor
     - The integration notes list what release 1.1 changes and which views
       belong to it.
     - Integration notes, Release 1.1.

Release 1.2 review
------------------

Release 1.2 is a new base release: the saturating drop counters of release
1.1 move into the RTL, the core reset registers are clocked with the clock
gates, the routed repair keeps placed cells in place, the spare mixes grow,
and a buffer stands at the ``fmt_clk`` pin. The change was reviewed before
the release build by one reader who had only the interface specification,
the implementation plan and the text of the change. Each finding below
(R-1 to R-15) is covered by the test, run or check in the last column.
Findings R-16 to R-19 come from the sign-off of release run R6 and the
traces that followed it, not from that reading.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 32 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R-1
     - Moving only the synchronizer's second stage to the free tree takes
       about 0.2 ns from the time that the second stage gives the first to
       resolve, which the crossing check does not see.
     - minor
     - Moving the first stage too was tried and failed sign-off: it is the
       first register of the ``core_rst_n`` port, which sign-off holds
       within 5% of the period of the mean arrival, and it stood 74 ps
       early. It stays on the balanced tree, so the second stage has about
       1.15 ns of the 1.25 ns cycle to resolve, for one event at each reset
       release.
     - Run T2 (``clocks`` failed on the moved first stage); sign-off
       ``crossings`` and ``clocks`` of R6; ``runs/build-t1-t3.rst``.
   * - R-2
     - Every path from the moved registers now launches early: the reset
       inputs of the core registers, gates clocked late, the control
       domain's reads of the core reset, and the scan shift out of the
       moved flops. A hold miss lets a register leave reset an edge early.
     - serious
     - Hold repair after the tree sees the moved clocks, and sign-off times
       every endpoint in both modes at every corner against the +6 ps goal.
     - Sign-off ``slack`` and ``goals`` of R6 (hold +7.8 ps at the worst
       corner).
   * - R-3
     - The reset tree is shared by the gate enables and the register
       resets, so hold buffers on a shared level could take back the
       enables' setup gain.
     - minor
     - None needed once the measured slack shows room.
     - R6: worst reset-to-gate setup +156.0 ps from the second synchronizer
       stage and +85.8 ps from the extension register, both to
       ``u_equalizer.g_stage_gate[2]``, read with OpenSTA and the project's
       SDC on R6's SS SPEF.
   * - R-4
     - Overlapping core and control resets, and minimum-length pulses, are
       not simulated at gate level with delays.
     - minor
     - The RTL of the reset is that of release 1.1, and only the clocking of
       three registers changes. A cycle shift needs a timing miss, which
       sign-off's STA would show.
     - Sign-off ``bench`` and ``gatesim`` (the locked testbench's reset
       runs, on the RTL and the netlist), ``slack`` in both modes. A
       gate-level simulation with delays was not run.
   * - R-5
     - A command written during a core reset could be lost or taken twice at
       the release edge.
     - minor
     - No change: the command logic is that of release 1.1.
     - Sign-off ``bench`` (commands during and across resets), ``equiv``
       and ``rtl``.
   * - R-6
     - Repair at 30 ps ahead of routing seemed to leave too little for the
       +36.5 ps goal.
     - serious
     - Routing gained 17 ps over the global-route estimate in 1.0.1. The
       routed repair read the ``rec_ready`` input paths 17.1 ps better than
       sign-off, because it chose another register for the port budgets
       (R-17), so R6's repair aimed at 60 ps. With that mended, it aims at
       50 ps, 13.5 ps over the goal.
     - R6: routed repair +48.8 ps before repair, sign-off +49.0 ps at SS
       (``runs/release-r6.rst``); T5, R9 and R10: sign-off +51.3 ps
       (``runs/release-r9.rst``).
   * - R-7
     - The routed repair's 6 ps hold margin equals the goal, and its
       legalization moved placed cells (up to 21 um in R2).
     - serious
     - The routed repair reads the extraction again after each hold round and
       repairs what its own estimates hid, keeps the placed cells locked
       while it legalizes, and repairs to 10 ps, which leaves room for the
       up to 5 ps by which the reroute moves endpoints it left alone. A
       round that gains nothing ends the loop, and sign-off's goal then
       decides.
     - R6: the stage's own hold after the reroute and sign-off ``slack``
       and ``goals`` (hold +7.8 ps at FF); ``runs/build-t1-t3.rst``.
   * - R-8
     - Hold buffers on wide input nets (``rec_ready``, ``s_axi_rready``)
       delay their setup-critical branches too.
     - minor
     - Repair sees both checks on the shared cells.
     - Sign-off ``slack`` of R6; ``runs/paths-r6.txt``.
   * - R-9
     - The routed repair's route stops on ``asperity_level[1]/D`` in every
       build.
     - serious
     - The router stops (DRT-1231) where a kept wire has a vertex on its
       own pin's M2 bar at the edge of a first-pass tile (seven gcells)
       and the pin's access points all lie in the next tile. The stage
       unroutes every such wire before the route. make still runs the
       stage again with the named nets unrouted if the router stops for
       another reason.
     - Run E2 on R6's detailed route: first attempt clean, the two flagged
       nets those that had stopped R6. Build T4 stopped on
       ``u_rle.falls[45]/SE`` without the check, and T5, R9 and R10, with
       it, flagged that net and routed at the first attempt
       (``runs/release-r9.rst``).
   * - R-10
     - The saturation testbench lacked consecutive steps through the top, a
       carry into the upper bits, an overlapped reset and a reset during
       counting.
     - minor
     - The saturation testbench has 56 checks: drops in consecutive cycles
       through the top, RECORD_DROPS carries into bits 8 and 24, merges
       that add 0, reads around the TRACK_DROPS landing, and core resets
       inside a control reset and among drops.
     - ``make saturate`` (56 of 56; 20 fail on the 1.0.1 RTL), ten hand
       mutants of the saturation logic and four reset patches, each
       failing it (``tests/README.rst``).
   * - R-11
     - Equality with release 1.1 at the ports is checked only on the RTL.
     - serious
     - Sign-off's ``equiv`` and ``rtl`` were run with the 1.1 ECO netlist as
       the layout's netlist, against the 1.2 synthesis and RTL. The
       reference model is not part of the locked testbench, and it
       saturated in 1.1 already.
     - Run Q1: ``equiv`` and ``rtl`` pass (``runs/equiv-q1.rst``).
   * - R-12
     - The counter mix builds a saturating +1 counter only where the bits
       have inverters to spare, and an add's low byte needs more OR terms
       than two AO22.
     - minor
     - The mix is sized from what the 1.1 mapping took. A wider add takes
       gates from neighbouring clusters within 40 um, as in 1.1.
     - Not measured on the 1.2 netlist: no mapping was run, since 1.2 has no
       metal-only change.
   * - R-13
     - The new mixes change the spare count and area.
     - minor
     - 413 gates and 23 tie cells, 35.2 um2.
     - Floorplan log (48.1% starting utilization), ``scripts/check_placed.tcl``
       ``spare_cells`` (counts by master, farthest spare 2.4 um from its unit's registers on the placement of 894fbda).
   * - R-14
     - The ``fmt_clk`` pin buffer adds insertion delay that the chip sees at
       the sector bus ports.
     - minor
     - The views carry it, and the integration notes give the new insertion
       delay and pin transition.
     - Sign-off ``clocks`` and ``scripts/clock_pin_report.tcl`` of R6
       (fmt_clk pin transition 26.8 ps at SS, 177.4 ps in R2).
   * - R-15
     - The order of the clock move and the repairs decides whether the
       repairs see the early launch.
     - question
     - The move runs in the clock tree stage, before the repair that follows
       the tree, so both setup and hold repair see it.
     - Flow logs of the clock tree and repair stages.
   * - R-16
     - Two classifier registers, ``pair_low`` and ``pair_hit``, stand
       80.8 um from their leaf clock buffer, and their clock slew at TT is
       61.67 ps against 60 ps.
     - serious
     - After the tree is built, every register more than 60 um from its
       clock driver gets a BUFx4 of its own midway between them, before
       the repairs.
     - T5, R9 and R10: sign-off ``clocks``, worst clock pin slew at TT
       32.1 ps; the clock tree stage log names one buffer and the farthest
       register of each clock.
   * - R-17
     - The flow's port budgets count from another register than
       sign-off's, so its repairs misjudge every port path by the same
       amount.
     - serious
     - The constraints were read before any parasitics, so the register
       nearest the mean clock arrival was chosen on unloaded clock wires
       (19.1 ps ahead of the mean at SS on R6's database). The tree
       repair, global route and routed repair now read them after their
       parasitics, as sign-off does.
     - ``scripts/port_paths.tcl`` on R6's routed database: the flow's order
       17.1 ps off on all twenty worst port paths, sign-off's order equal
       to sign-off (``runs/release-r9.rst``).
   * - R-18
     - The outlier clock buffer delays the two registers' clock and so
       moves setup and hold on their paths.
     - minor
     - The buffer is placed in the clock tree stage, so the repairs after
       the tree time its delay (19.5 ps later at TT than in R6).
     - Sign-off ``slack`` of T5, R9 and R10 at every corner in both modes.
   * - R-19
     - With the port budgets mended, the ``rec_ready`` input paths lose
       the 17.1 ps that the flow had credited them, and the hold buffer at
       that pin changes.
     - minor
     - The repairs now see the real budget. The hold buffer at
       ``rec_ready`` is gone, since the input's minimum delay counts from
       the later register, and setup at SS rose from +49.0 to +51.3 ps.
     - Sign-off ``slack`` and ``goals`` of T5, R9 and R10;
       ``runs/paths-r9.txt``.

Release 1.3 review
------------------

Release 1.3 adds the 900 MHz grade on the same layout, with two RTL
changes: the clock gates' own copy of the core reset (``core_gate_rst``)
and the stream output register set written around a kept hold select. One
reader who had only the interface specification and the changed plan
worked cases through the seven-edge adaptation loop, the record stream
under back-pressure and reset, the crossings at the new periods and the
reset lengths. Findings S-1 to S-9 are that reading's. The reading was
given the plan while it still gave the reset copy to the equalizer's gates
alone, and its cases hold for the copy of every gate. S-10 and S-11 come
from run M1.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 32 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S-1
     - The plan said that both extension registers load the
       synchronizer's output ANDed with the control reset. Built so, the
       extension lasts one cycle: with the control reset high from edge 22
       to edge 60 and the second stage falling after edge 23, the core
       leaves reset after edge 24 and the copies keep the written
       settings. Built so for the gates' copy alone, the gates close while
       the core is still in reset and the weights keep the written
       WEIGHT_INIT.
     - serious
     - The plan was worded wrongly, and the RTL does what the reading
       proposes in effect: each extension register loads its own output
       ORed with the second stage, ANDed with the control reset. In every
       cycle of a core reset both load the control reset, so they are
       equal from its first cycle. They keep separate feedback so that
       synthesis cannot merge them. The plan (Resets) now says so.
     - ``test=reset_all`` with seeds 1 and 2: all three resets at minimum
       length, where the control reset outlasts the core reset, then every
       register read against the model and the weights checked; sign-off
       ``equiv`` of the 1.3 netlist.
   * - S-2
     - The weights load from the core copies, which load from the register
       file, so a WEIGHT_INIT write in the last cycles of a core reset
       reaches the copy but not the weights. Unchanged since 1.0.
     - minor
     - The interface specification (Clocks and resets) now states it and
       tells you to issue LOAD_WEIGHTS after the reset for such a value.
     - Documented only. No test writes WEIGHT_INIT in the last cycles of a
       reset.
   * - S-3
     - The gates' copy is a scan flop and also drives its chain
       neighbour's scan input. If that neighbour is clocked later, its hold
       delay could again stand ahead of the gate enables, as the extension
       register's four hold buffers did in run M1.
     - minor
     - The routed repair and the tree repair buffer only the loads that
       miss hold. Build U1 is read for hold buffers on the nets of the
       copy and the second stage.
     - Build U1's routed database (``runs/grade-u1.rst``).
   * - S-4
     - The plan did not say where the record after a held one is kept, so
       a stall could repeat or lose a record.
     - minor
     - The list is read ahead into four slot registers, and the output
       register set and the slot read pointer hold together (plan, Back
       end). ``rec_ready`` reaches no SRAM pin.
     - ``test=stream`` and ``test=random`` (random ``rec_ready``, every
       record checked against the model and counted once).
   * - S-5
     - The plan did not define the command acknowledgement. A one-cycle
       acknowledgement launched on a ``core_clk`` edge without a
       ``ctrl_clk`` edge is never seen, and a flush is then taken twice.
     - minor
     - The acknowledgement is a level that stays high until the pending bit
       clears (plan, Control), as in every release.
     - ``test=axi`` and ``test=stream`` (every flush gives one list).
   * - S-6
     - The interface specification defined the overlap of a control reset
       with a core reset at the pins, but the two synchronizers differ in
       delay, so pin overlap alone does not decide it.
     - minor
     - The interface specification (Clocks and resets) now gives the
       window: a ``ctrl_rst_n`` that falls at least 4 ``ctrl_clk`` cycles
       before ``core_rst_n`` rises always overlaps, one that falls 1 cycle
       or more after never does, and either outcome can occur in between.
     - ``test=reset_all`` (overlap) and ``test=reset_ctrl`` (no overlap);
       ``make reset-overlap`` (``tb/mds_reset_overlap_tb.sv``) sweeps the
       window in quarter ``core_clk`` cycles, 260 cases, every one with all
       copies reset or all kept (``runs/reset-overlap.rst``).
   * - S-7
     - The plan gave the second stage's resolve time as if it were clocked
       200 ps early. At 900 MHz that would leave about 0.82 ns.
     - minor
     - The second stage taps the free tree at the gates' mean arrival,
       about 95 ps ahead of the first stage at SS, so it has about 1.0 ns
       at 900 MHz less the clock-to-output and setup. The plan now says so.
       The specification sets no MTBF target.
     - Sign-off ``slack`` of the release runs (the path between the two
       stages is timed as an ordinary register path).
   * - S-8
     - A reset wire bounded to one period can push the first stage's
       capture by a cycle, so counted from the pin the internal reset can
       follow by four cycles, where the specification said two or three.
     - minor
     - The interface specification now counts the two or three cycles from
       the arrival at the synchronizer and says that from the pin it can be
       up to four. The routed wires take under 0.1 ns.
     - Sign-off ``slack`` (the ``set_max_delay`` of each reset pin).
   * - S-9
     - The plan's speed-grade table said every port path loses 139 ps,
       which is wrong for ``s_axi_*`` (278 ps) and the sector bus
       (nothing), and it gave one reset bound for all three pins and no
       port register window.
     - minor
     - The table now gives each interface, each reset pin's bound and the
       port register window of each grade.
     - Sign-off ``sdc`` and ``clocks`` of both grades.
   * - S-10
     - Run M1: ``rec_ready`` passed eight gate levels into the 66 stream
       output registers, 87.7 ps short at 900 MHz.
     - serious
     - The hold select and the loaded and held values are kept nets,
       written so that synthesis infers no load enable (plan, Speed
       grades).
     - Sign-off ``slack`` of the 900 MHz grade; ``test=stream`` and
       ``test=random``.
   * - S-11
     - Run M1: the core reset reached the equalizer's gate enables 72.1 ps
       late at 900 MHz, behind the hold buffers of the registers' reset.
     - serious
     - The gates take their reset from their own copy of the extension
       register (plan, Resets).
     - Sign-off ``slack`` of the 900 MHz grade; ``test=reset_all``,
       ``test=reset_core``; the four-state reset run.

Release 1.4 review
------------------

Release 1.4 puts a clock gate in front of each SRAM's clock, open only in
the cycles of an access, and changes nothing else in the RTL. One reader
who had only the interface specification and the changed plan worked
cases through SRAM reads and writes at gate open and close, scan shift and
capture, the resets and their overlap, the adaptation loop, and the timing
of the gate enable. Findings G-1 to G-14 are that reading's. It found the
gates' function sound and the cycle counts unchanged, and its faults are
in the plan's account of where the gates sit.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 32 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G-1
     - The plan said in one place that the SRAM gates are fed from the
       register tree and in another from the free tree, and it gave the
       80 ps advance only as "as in 1.3".
     - minor
     - The plan (Clocks) now says that each gate is fed from a net of the
       free tree ahead of every clock gate, chosen so that the macro's
       clock pin sees the edge 80 ps ahead of the register mean at SS,
       and why.
     - The clock tree step's log of builds B2 and B3 (each macro's clock
       against the register mean); sign-off ``slack`` and ``clocks``.
   * - G-2
     - The channel fences admit only read logic, pin drivers and buffers,
       so a bitmap's gate placed beside its clock pin would be pushed out
       of the channel.
     - serious
     - It was: in build B1 the four bitmap gates stood 20 to 30 um from
       their clock pins. From build B2 each gate joins its channel's fence
       (plan, SRAM clock gates).
     - Build B3's database (gate positions, ``runs/power-b1-b3.rst``);
       sign-off ``clocks`` (clock pin slew at TT).
   * - G-3
     - The plan said that every clock gate's enable takes the reset term,
       but the SRAM gates take none.
     - minor
     - The plan (Internal interfaces, Resets) now names the SRAM gates as
       the exception.
     - Sign-off ``equiv`` and ``rtl``; the four-state reset run.
   * - G-4
     - The plan did not say whether the SRAM gates count in the gates'
       mean arrival to which the reset registers are clocked.
     - minor
     - They do not, and the plan (SRAM clock gates) says so.
     - The clock tree step's log of B3 ("75 core_clk clock gates").
   * - G-5
     - The cost of the gate and pin buffer ahead of the macro's clock was
       stated but not measured.
     - minor
     - Measured on B3 (``scripts/sram_gate_paths.tcl``).
     - ``runs/power-b1-b3.rst``; sign-off ``slack`` (setup, hold and
       clock gating checks) of both grades.
   * - G-6
     - Glitch safety rests on the gate's setup, and the plan did not say
       that sign-off times the gating checks or where the test enable
       enters the gate.
     - minor
     - The plan now says both. The kit's ICG is a
       ``latch_posedge_precontrol`` cell, so the test enable enters ahead
       of the latch.
     - Sign-off ``slack`` (gating checks in both modes and every corner).
   * - G-7
     - The kit's model set read data to unknown on an edge without
       ``ce_in``, which made a stale use of read data visible. With the
       gate that edge is gone, so a stale use would pass unseen.
     - serious
     - A test now spoils the read data of every SRAM 1.5 periods after
       the edge that loaded it (``make sram-scramble``, in ``make ci``).
     - Runs W1 to W5 (``runs/sram-scramble.rst``): both testbenches pass
       at both periods, and two slot patches that load a held word late
       fail it.
   * - G-8
     - The plan did not say what read data holds after a write, nor that
       the macro's ``ce_in`` stays connected.
     - wording
     - The plan (SRAM clock gates) now says both.
     - Documented only.
   * - G-9
     - The plan said that the macros' outputs feed only registers that
       shift, which is not so in capture, and it did not say how
       ``scan_en`` is timed.
     - minor
     - The plan now describes capture and says that ``scan_en`` changes
       only with the clocks stopped, as the integration notes require.
     - Documented only; the chains are checked by the scan shift
       simulation of the netlist.
   * - G-10
     - After scan the SRAMs hold what shift wrote, and neither document
       asked for a reset before normal operation.
     - minor
     - The interface specification and the integration notes now ask for
       all three resets after scan.
     - The four-state reset run starts from unknown registers and
       memories and finds no unknown output after the resets.
   * - G-11
     - With no reset term, the gate's latch is unknown from power-up until
       the enables are known.
     - minor
     - No change. An edge that an unknown latch lets through before the
       core reset can only write or read the macro, as an edge of the
       free clock could in 1.3.
     - The four-state reset run on the 1.4 RTL (``scripts/reset_x_sim.py``)
       starts from unknown registers, latches and memories, and every
       control output is known after the resets (11 of 11). No test
       checks that no word is read after a reset before it is written.
   * - G-12
     - The plan's "seven edges from error to weight" named the wrong
       ends of the loop.
     - wording
     - The plan now counts from a sample pair to the weight update that it
       causes.
     - ``test=adapt`` of the testbench.
   * - G-13
     - The plan had no section for release 1.4.
     - minor
     - Added (plan, Release 1.4).
     - Documented only.
   * - G-14
     - 1.345 pJ a clock edge at 800 MHz gives half the stated 15.06 mW,
       and the plan did not say that the saving rests on the kit's model.
     - wording
     - The Liberty charges both transitions, and the plan and the
       integration notes now say that a real macro may charge a disabled
       edge much less.
     - Records P1 and ``runs/power-b1-b3.rst``.

Release 1.5 review
------------------

Release 1.5 mends two faults that release 1.4 showed at its ports, A-1 and
A-2. One reader who had only the interface specification and the changed
plan then worked cases through the handshake rule and BACKEND_BUSY: writes
and reads withdrawn at each edge of a control reset, commands in and around
a core reset, a held flush, STATUS read in every cycle from a write's
response to the end of its work, and the documented edge counts against
each other. Findings H-1 to H-11 are that reading's. It found no fault in
the handshake rule or the edge counts, and its faults are in the wording of
the documents.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 32 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A-1
     - A master drops ``s_axi_awvalid`` and ``s_axi_wvalid`` with a
       control reset after the slave has registered them, before the
       ready edge. Release 1.4 still carried the write out at the ready
       edge (register file, core copy and COMMAND) and raised
       ``s_axi_bvalid``. A WEIGHT_INIT[0] write then reached the weights
       through LOAD_WEIGHTS, and a withdrawn FLUSH sent a list.
     - serious
     - Every write enable, the COMMAND bits and the write response take
       ``write_handshake``, the ready register with both live valids, and
       the read channel takes ``read_handshake`` (plan, Control).
     - ``make axi-busy`` (in ``make ci``) cases A to E, which fail on
       release 1.4 (``runs/axi-busy.rst``).
   * - A-2
     - A FLUSH written with the back end idle read STATUS 0x0 for five
       ``ctrl_clk`` cycles, while the flush was pending and in the sample
       pipeline. A STOP read TRACK_OPEN only, and a held second FLUSH read
       0x0 between the lists.
     - serious
     - BACKEND_BUSY also takes a stop or flush pending in COMMAND or in
       its command pulse, and the stop and flush markers of the equalizer,
       tracker and classifier (plan, Control).
     - ``make axi-busy`` cases F1 to F3, which fail on release 1.4.
   * - H-1
     - A FLUSH pending during a core reset: STATUS reads 0x1 there, while
       the new BACKEND_BUSY sentence said that every read after the write
       shows it. A core reset also ends a stop's dilations, so "until
       they have ended" never came true.
     - serious
     - Wording. The specification (Registers) now says that STATUS reads
       0x1 in a core reset with a command pending, that a core reset ends
       the work of every taken command, and that a command pending at the
       end of the reset shows as busy from the first read after it.
     - Documented only. ``test=reset_core`` of the testbench reads 0x1 in
       a core reset.
   * - H-2
     - Nothing said when BACKEND_BUSY must fall, and the bitmap clearing
       after a stop's last dilation keeps it set for 256 more cycles.
     - minor
     - The specification gives the end of a stream (the transfer of its
       last record), the fall of BACKEND_BUSY and STREAMING within five
       ``core_clk`` edges after it with no other work, and the 256 cycles
       of clearing.
     - ``make axi-busy`` F1 and F3 check the fall. ``make edges`` checks
       the five edges.
   * - H-3
     - A flush held behind a stream, and a command written in a core
       reset, are taken at edges that the command order did not give.
     - minor
     - The specification (Command order) gives both take edges and counts
       the pipeline entry from the take edge, and gives edge 12 for the
       segment that a stop closes.
     - ``make edges``.
   * - H-4
     - A response raised in the cycles between the fall of ``ctrl_rst_n``
       and the internal reset is shown while the pin is low, against the
       reset rule of AXI4.
     - minor
     - No change in the design. The specification says that the slave can
       raise or hold a response in those cycles and that a master reset
       from ``ctrl_rst_n`` ignores it. Release 1.4 behaves the same.
     - Documented only.
   * - H-5
     - The ready registers still show their value at the first edge of the
       internal control reset, so a write or read whose valids are still
       high there completes its handshake at the port.
     - minor
     - No change in the design, since release 1.5 changes no other cycle
       at the ports. Such a transfer is discarded with no response, which
       the specification now says, and it says to reset the AXI master
       from ``ctrl_rst_n``, after which its valids are low by then.
     - Documented only. No test drives valids into the internal reset.
   * - H-6
     - The plan called the live valids' paths "well inside the 1.25 ns
       budget", which is the budget outside the block, and the port list
       still said that every AXI input goes straight into a register.
     - minor
     - The plan gives the loads of the live valids (only ``ctrl_clk``
       registers and clock gates) and their routed slack, and the port
       list names the three valids.
     - Sign-off ``slack`` in both grades.
   * - H-7
     - The port table of the specification had been rewrapped as text.
     - minor
     - Restored.
     - A docutils parse of the documents.
   * - H-8
     - "Accepts a write" meant both the raising of the ready and the
       handshake, so a withdrawn write read as accepted.
     - wording
     - A transfer is accepted at the edge at which its handshake
       completes, and the ready rule is stated apart.
     - Documented only.
   * - H-9
     - A read "at any later edge" returns the new value only until the
       next write or reset; a FLUSH with ``s_axi_wstrb[0]`` clear is no
       request; segments at or beyond N are also counted in
       SEGMENT_COUNT; the COMMAND row strung facts with semicolons.
     - wording
     - Each sentence was corrected.
     - Documented only.
   * - H-10
     - The weights follow the register file two cycles behind in a core
       reset, not one.
     - wording
     - The copies follow one cycle behind and the weights one cycle
       later, which gives the two cycles of the WEIGHT_INIT rule.
     - ``test=reset_core`` of the testbench, whose writes are accepted
       in each cycle from inside a core reset to just after it.
   * - H-11
     - "A track whose first segment closes" in the first 256 cycles did not
       say when the close reaches the bitmaps, nor from which reset edge
       to count.
     - wording
     - The specification gives the 247th and 248th ``core_clk`` edges
       after the last edge of the internal core reset.
     - ``make edges``.
