Release run R1
==============

R1 is the release run of 1.0: ``make signoff THREADS=8`` on a clean clone of
commit 099cc75, with an empty build folder, which built everything from
the technology set-up to the sign-off and the project's checks in 61.6
minutes. The layout picture ``routed.png`` and the worst paths
``paths-r1.txt`` are R1's.

=====================  ==========  ===========================================
Stage                  Time        Note
=====================  ==========  ===========================================
floorplan to placed    2.8 min     starting utilization 48.0%
clock tree and repair  4.2 min
global route           2.5 min     setup +16.4 ps, hold +11.0 ps (estimate)
detailed route         18.1 min    0 violations
routed ECO             18.2 min    one DRT-1231 retry (6.2 + 12.1 min)
finish, GDS, views     6 min
sign-off and checks    10 min
=====================  ==========  ===========================================

The routed ECO found the misses of the extracted routing and repaired them:

.. code-block:: text

   ECO: extracted before repair, setup 39.1 ps, hold -6.7 ps, 0 slew and 0 capacitance misses
   ECO: repair added 149 cells, changed 495 nets and removed 0
   [ERROR DRT-1231] Pin u_merge.gen_list_slot\[2\].slot_data\[35\]/SE does not have access point
   ECO: unrouting net263 for its pin u_merge.gen_list_slot\[2\].slot_data\[35\]/SE
   Route: 0 violations after the ECO
   ECO: extracted after repair, setup 39.2 ps, hold 4.6 ps, 0 slew and 0 capacitance misses

Verdict
-------

.. code-block:: text

   SIGNOFF FAIL makatite_mds (not signed off): 29 passed; failed: rebuilt;
   not applicable: frozen, antenna, levels, faults
   fail views/makatite_mds_SS.lib: 1236 entries differ from build/views/makatite_mds_SS.lib:
        makatite_mds/core_clk/timing/cell_rise/values (173.26352 against 171.50139), ...
   fail views/makatite_mds_func.sdc: differs from build/views/makatite_mds_func.sdc

The committed views came from run F10, a build of the same sources. The
databases of R1 and F10 are equal up to scan stitching and differ from
detailed placement on: the placer's mirroring step flipped 14,857 cells in
F9 (whose placement F10 reused) and 14,859 in R1, and the routing, the ECO
and the timing follow from there. The abstract LEF and the scan chain list
were equal, while the Liberty models moved by about 2 ps, and the SDC
files changed because their port delays name a reference register picked
by its clock arrival. Every other check passed,
and so did every project check.

``make release-views`` in R1's clone then copied R1's views, and the
recording run ``signoff run signoff/makatite_mds.toml --record`` on R1's
build, from the repository's checkout with those views, ended:

.. code-block:: text

   SIGNOFF PASS makatite_mds: 29 passed; not applicable: frozen, antenna,
   levels, faults, record

It wrote ``runs/signoff.csv`` in place of F10's figures.

Figures
-------

==========================================  ===============  ===============
Figure                                      F10              R1
==========================================  ===============  ===============
setup slack, func, SS                       +30.5 ps         +35.2 ps
hold slack, FF / TT / SS                    +6.0 / +14.6     +4.6 / +16.0
                                            / +13.8 ps       / +15.7 ps
clock slew (TT)                             45.1 ps          45.0 ps
worst data slew (limit 320 ps)              273 ps           279 ps (FF)
bus far-end slew at SS, worst / median      142.7 / 85.3     141.4 / 85.2
bus stage paths, setup SS / hold FF         +1,352.8 /       +1,352.8 /
                                            +16.4 ps (F9)    +15.9 ps
static IR drop, VDD / VSS                   2.30 / 1.95%     2.30 / 1.95%
power (workload, TT)                        62.1 mW          62.1 mW
placed cells                                48,600           48,598
utilization                                 52.3%            52.3%
wire length                                 333,272 um       333,290 um
views check, largest difference             25.1 ps          25.3 ps
==========================================  ===============  ===============

The project's checks on R1: 16 of 16 chains shift, 11 of 11 outputs known
after reset, 15.0% SLVT, 28.9% of M6 and M7 tracks under the grid, 52.3%
utilization, 140 of 140 feed points on the ring, M7 the highest GDS layer,
and the views within 3 ps or 5% of flat timing. The bus figures come from
``scripts/bus_wire_report.tcl`` with the views' SPEF of each corner. On
F10's database that SPEF gave the same worst bus slew, 142.7 ps, as
sign-off's SPEF had given on F9's.

Floorplan picture
-----------------

``floorplan-r1.png`` shows R1's routed block with its cells coloured by
unit. It was written by the two steps of ``make pictures``, with
``flow/unit_map.tcl`` on R1's ``6_final.odb`` and
``flow/floorplan_image.py`` on the unit map and R1's ``6_final.def``. The
target ran on links to R1's files, with the finish and GDS stamps taken as
made. A cell without a unit in its name takes the unit of the nearest
named register in its fan-out, or else of the nearest register in its
fan-in, and every one of R1's cells found a unit:

.. code-block:: text

   Unit map: 48605 cells and macros, 5642 named by their unit
   Unit map: 31733 cells assigned from their loads
   Unit map: 9649 cells assigned from their drivers
   Unit map: 3 cells assigned from their neighbours
   Unit map: 196 cells assigned through scan pins and large nets
   Floorplan picture: u_equalizer 16748, u_tracker 3010, u_classifier 1517, u_bitmap 5120,
   u_dilate 3985, u_rle 5170, u_merge 4392, u_regs 4742, u_bus 1790, top 18, other 0,
   clock 1382, repeater 288, port 436, spare 0

.. image:: floorplan-r1.png

Two runs on R1's files gave the same PNG. The same target draws
``routed.png`` with ``flow/routed_image.py`` from the GDS, and from R1's
GDS it gave the committed picture byte for byte. R1 has no spare cells.
On a copy of R1's database with 150 cells renamed ``spare_*`` in small
clusters, the picture marked every cluster and the map left them out of
the units, but the spare cells of a real build have not been drawn yet.

What was not done
-----------------

After R1, the detailed-placement stage ran twice side by side at 4 threads
on R1's scan-stitched database, with identical inputs. The two runs
mirrored 14,857 and 14,856 cells and wrote different databases, so the step
does not repeat even from one input. Its cause inside the placer was not
looked into, and no second clean run was made to see how often the views of
two builds of one commit differ.
