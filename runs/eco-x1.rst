Run X1: trial of the release 1.1 ECO
====================================

Run X1 took the release 1.1 ECO through its steps on a copy of run R2's
build folder, so that the 1.0.1 stages were all up to date and only the
ECO steps ran (``make eco-layout THREADS=8``, then the 1.1 sign-off and the
project's checks by hand). The scripts changed four times during the run,
and each change is below with what showed it. The ECO's figures of record
come from the release run R4, not from X1.

Mapping
-------

``eco/changed_registers.py`` found that the patch changes 96 registers,
the 32 bits of each drop counter, and nothing else. A first version
paired the two syntheses register by register with Yosys's equivalence
passes, but these could not see through the clock gates, whose Liberty
view is a state table, and listed hundreds of registers behind them and
behind the SRAMs as changed. Both syntheses are now simulated from the
same register states, inputs and SRAM outputs in six rounds, two of which
set nearly every bit to one, so that full counters occur. A proof of the
result is sign-off's ``equiv`` check of the ECO netlist against the
patched synthesis.

``eco/map_spares.py`` used 69 of the 340 spare gates and moved 14 pins:

==============  =====  =========================================================
Counter         Gates  Clusters (gates)
==============  =====  =========================================================
TRACK_DROPS     15     counters_9 (11), counters_7 (2), counters_8 (2)
RUN_DROPS       23     counters_4 (11), counters_3 (3), counters_5 (3),
                       counters_1 (2), merge_2 (2), counters_6 (1), counters_7 (1)
RECORD_DROPS    31     counters_5 (12), counters_7 (10), counters_4 (4), and one
                       each from counters_1, 3, 6, 8 and 9
==============  =====  =========================================================

TRACK_DROPS and RUN_DROPS take gates from more than one cluster because 2
and 10 of their registers have no inverter on their output. The all-ones
detect takes an inverter from the spares for each, and a counter cluster
has two. RUN_DROPS
takes two gates from the merge unit's cluster near ``run_drops[0]``,
which the placer put 50 um east of the other 31 bits. RECORD_DROPS found
no AO22 within 20 um, so each of its eight low-byte forces is a NOR2 and
an inverter. The farthest gate stands 21.5 um from its anchor.

Findings
--------

1. **The first route timed 15.6 ps better than 1.0.1.** The route reads the
   edited design from DEF, whose LEF carries no layer resistance, and
   extraction takes the via resistances from the layers. Every wire of the
   block then timed faster: setup at SS went from +36.5 to +52.1 ps with
   the same wires. ``eco/route.tcl`` now sets the layers' RC as the release
   stages do and stops if any layer's values differ from the 1.0.1
   database's. Setup then read +35.0 ps.
2. **The router does not hold corner spacing against held wires.** The
   route makes every untouched wire special for its session, so that the
   router cannot move it. The router's report was clean, but sign-off's
   ``routing`` check found four corner spacing errors on M2 and M3, each
   between a new wire and a held one (``_24145_`` and ``net28``,
   ``_20915_`` and ``_23301_``, ``_23557_`` and ``_23559_``, ``net1211`` and
   ``net1400``). The router's own check on the restored database found the
   same four, so ``eco/check_route.tcl`` now runs it after every attempt,
   and make releases each held net in such a violation for the next one.
   A check inside the routing session still saw the held wires as special
   and missed them, so the check runs in a session of its own.
3. **The route converged in four attempts.** The first released
   ``net5385`` (the scan input of ``run_drops[31]``, next to its output)
   and five nets of corner spacing errors, the second two, the third one,
   and the fourth ended clean: 189 nets rerouted. ``make`` allows six.
4. **A stuck router iteration costs minutes.** A violation against a held
   wire survives every iteration, and the first attempt spent five minutes
   on 64 of them. The ECO route now stops after 16 iterations and leaves
   the rest to the next attempt.
5. **The scan check needs the chain list.** The project's scan shift check
   reads ``scan_chains.txt`` beside the database. The chains are those of
   1.0.1, so the route step copies the list.

Sign-off of X1
--------------

After these changes, the 1.1 sign-off on X1's products passed every check
but ``record``, which had no row for ``makatite_mds-1.1`` yet:
``SIGNOFF FAIL makatite_mds-1.1 (not signed off): 30 passed; failed:
record``. ``frozen`` passed with no cell added, removed, moved or resized,
and ``goals`` passed 10 of 10. ``signoff run --record`` on the same
products then wrote the 1.1 rows of ``runs/signoff.csv``.

=====================  ==================  ===========
Figure                 1.0.1 (R2)          1.1 (X1)
=====================  ==================  ===========
Setup, SS, func        +36.5 ps            +35.1 ps
Hold, FF               +2.1 ps             +2.1 ps
Wire length            333,443 um          334,600 um
Power                  62.1 mW             62.1 mW
=====================  ==================  ===========

Not checked in X1: a second build, which the release runs do.
