Release 1.1: runs R4 and R5
===========================

Release 1.1 is the ECO of the saturating drop counters on the routed
database of release 1.0.1. Its proof is a clean build of the release
commit that signs off both releases, and a second clean build that gives
the same products, the ECO's among them.

R4 and R5 were ``make signoff THREADS=8`` on two fresh clones of commit
2c5f68a, at paths of different length (12 and 21 characters), each with an empty build folder and an empty
HOME, side by side on the 15-core machine. Each took 118 and 117 minutes (7,085 s and 7,006 s).
Nothing ran between the build and the verdicts.

Verdicts
--------

Both runs ended with the same verdicts:

.. code-block:: text

   SIGNOFF PASS makatite_mds: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS makatite_mds-1.1: 31 passed; not applicable: antenna, levels, faults

and the project's checks passed on each database:

==========================  ==================  ==================
Check                       1.0.1               1.1
==========================  ==================  ==================
scan shift                  16/16               16/16
reset                       11/11               11/11, and 11/11 on
                                                the patched RTL
Vt mix (SLVT)               14.9%               14.9%
grid share                  28.9%               28.9%
utilization                 52.4%               52.4%
IR feed points on the ring  140/140             140/140
highest GDS layer           M7                  M7
views against flat timing   25.5 ps             25.5 ps
==========================  ==================  ==================

The reset check of the project reads the RTL, so on the 1.1 database it ran
on the released RTL with the others and once more on the patched copy.

The ECO
-------

``eco/changed_registers.py`` found the 96 registers of the three drop
counters changed and no other. ``eco/map_spares.py`` then used 69 spare
gates and moved 14 pins:

==============  =====  ==========================================  ================================
Counter         Gates  Functions                                   Clusters (gates)
==============  =====  ==========================================  ================================
TRACK_DROPS     15     8 NAND4, 2 NOR4, 2 NAND2, 3 INV             counters_9 (11), counters_7 (2), counters_8 (2)
RUN_DROPS       23     8 NAND4, 2 NOR4, 2 NAND2, 11 INV            counters_4 (11), counters_3 (3), counters_5 (3), counters_1 (2), merge_2 (2), counters_6 (1), counters_7 (1)
RECORD_DROPS    31     7 NAND4, 2 NOR4, 2 NAND2, 9 NOR2, 11 INV    counters_5 (12), counters_7 (10), counters_4 (4), one each from counters_1, 3, 6, 8 and 9
==============  =====  ==========================================  ================================

An INV here is any spare that serves as one (an inverter, or a NAND2,
NOR2 or NAND4 with its inputs joined), and RECORD_DROPS's eight OR
functions on its low-byte next state are each a NOR2 and an INV. The
farthest gate stands 21.5 um from its anchor.

The edits touched 180 nets: 69 new ones, 102 that gained or lost a pin,
and the tie nets of the 9 clusters used. The route held every other wire
and needed four attempts:

.. code-block:: text

   Route: 20 violations after the ECO route, 5 from the router and 15 between touched and held nets
   Route: 2 violations after the ECO route, 0 from the router and 2 between touched and held nets
   Route: 1 violations after the ECO route, 0 from the router and 1 between touched and held nets
   Route: 0 violations after the ECO route, 0 from the router and 0 between touched and held nets

Each attempt's route took 130 to 151 s, and its check about a minute. The
route never stopped on DRT-1231, as the 1.0.1 routed ECO does at
``asperity_level[1]/D`` in every build (and did in R4 and R5): that pin's
net is held, and the router needs no access point on a held net. A
DRT-1231 on a touched net would stop the step, since releasing the net
could not help.

The first attempt released ``net5385``, the scan input of
``run_drops[31]``, whose wire lay against the new wire of its output, and
five held wires in corner spacing errors that the router's own check found
on the restored database. The later attempts released the wires that the
rerouted ones met. 189 nets were rerouted in all.

Goals
-----

The ECO's goals in ``signoff/release-1.1.toml`` come from what a
metal-only change on spares must keep and from 1.0.1's figures in run R2:

- ``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized``
  at most 0, since the spares are used where they stand.
- ``nets_rerouted`` at most 189, the 180 nets that the edits touch and the
  9 held wires that the route released. A build that reroutes more has
  disturbed wires that the change does not need.
- ``setup_slack_ns`` at least 0.0315, 5 ps below R2's +36.5 ps. The ECO
  loads the outputs of 96 counter registers and of the reset and enable
  nets that it reads, which moves paths near them by a few picoseconds.
- ``hold_slack_ns`` at least 0.0011, 1 ps below R2's +2.1 ps. No path gets
  shorter, so hold should not move at all.

The number of spares used has no sign-off figure. The mapping step stops
the build if a gate finds no free spare within 40 um, and ``frozen`` shows
that no other cell took part.

Before and after
----------------

Sign-off figures of the two releases in R4:

==========================  ==================  ==================
Figure                      1.0.1               1.1
==========================  ==================  ==================
setup, SS, func             +36.5 ps            +35.1 ps
setup, SS, shift            +1,177.6 ps         +1,177.6 ps
hold, FF                    +2.129 ps           +2.121 ps
hold, TT / SS               +15.7 / +19.6 ps    +15.7 / +19.6 ps
clock slew                  45.4 ps             45.4 ps
wire length                 333,443 um          334,603 um
vias                        474,885             476,670
placed cells                49,098              49,098
synthesized cells           39,354              39,405
logic cells                 37,366              37,443
registers                   6,833               6,833
power, workload at TT       62.080 mW           62.080 mW
IR drop, VDD                2.30%               2.30%
router and DRC markers      0 and 0             0 and 0
line / branch coverage      97.8% / 98.2%       97.8% / 97.9%
mutants, all / control      100% / 95%          100% / 95%
==========================  ==================  ==================

The worst setup path at SS is the same in both, from
``core_reset_extended`` through the reset buffers to the enable of
``u_equalizer.g_stage_gate[2]``. New wires now pass beside five of its
nets, which gained 0.05 to 0.31 fF, and it lost 1.4 ps
(``runs/paths-r4.txt`` against ``runs/paths-r2.txt``). The new logic's own
paths have 187 ps of setup slack and 59 ps of hold slack at
the least (OpenROAD on R4's extracted ECO database, both corners, paths through the new
nets), so none of them is near the worst. The one branch that the sign-off
testbench no longer reaches is the new carry arm of RECORD_DROPS, which
the saturation testbench covers.

Repeatability
-------------

The products of R4 and R5, as listed by ``scripts/build_checksums.sh`` on
``build`` and ``build/eco`` (first 16 hex digits of the SHA-256):

.. code-block:: text

   # build (release 1.0.1)
   pnr/2_1_floorplan.odb                    fe9bf5aa302d1605  fe9bf5aa302d1605  equal
   pnr/2_2_pdn.odb                          329af6699e09aa9d  329af6699e09aa9d  equal
   pnr/3_1_scan_swap.odb                    591517b5ad2339e8  591517b5ad2339e8  equal
   pnr/3_2_global_place.odb                 c2e9e03498e34e32  c2e9e03498e34e32  equal
   pnr/3_3_scan_stitch.odb                  5bbe247e6d7a6c12  5bbe247e6d7a6c12  equal
   pnr/3_4_detail_place.def                 875be15fbffa33a2  875be15fbffa33a2  equal
   pnr/3_4_detail_place.odb                 06360dbcf225d8e5  06360dbcf225d8e5  equal
   pnr/4_1_cts.odb                          edeeea92ac938bfd  edeeea92ac938bfd  equal
   pnr/4_2_cts_repair.odb                   7065ae424c2fadc0  7065ae424c2fadc0  equal
   pnr/5_1_global_route.odb                 978838f534153cb6  978838f534153cb6  equal
   pnr/5_2_detail_route.odb                 696ec59dde13b30e  696ec59dde13b30e  equal
   pnr/5_3_eco.odb                          c7054daf9231e4ea  c7054daf9231e4ea  equal
   pnr/6_final.def                          be54c19b58fed030  be54c19b58fed030  equal
   pnr/6_final.gds                          e87e99919ae1ef97  e87e99919ae1ef97  equal
   pnr/6_final.odb                          1cbbce38b0ea4c10  1cbbce38b0ea4c10  equal
   pnr/floorplan.png                        cb75b71e7fc156d3  cb75b71e7fc156d3  equal
   pnr/placed.png                           48e7bc478f2482ba  48e7bc478f2482ba  equal
   pnr/routed.png                           d92c1d2ac49449c1  d92c1d2ac49449c1  equal
   synth/makatite_mds.v                     9208fa735e57ea9d  9208fa735e57ea9d  equal
   views/makatite_mds.gds                   e87e99919ae1ef97  e87e99919ae1ef97  equal
   views/makatite_mds.lef                   a2f3dc50c7b940e5  a2f3dc50c7b940e5  equal
   views/makatite_mds.v                     ec51bd324c4d6875  ec51bd324c4d6875  equal
   views/makatite_mds_FF.lib                38e977b18184cd30  38e977b18184cd30  equal
   views/makatite_mds_FF.spef               8262c3daf7aab2f0  8262c3daf7aab2f0  equal
   views/makatite_mds_SS.lib                4be62f7bdcfbedfb  4be62f7bdcfbedfb  equal
   views/makatite_mds_SS.spef               8262c3daf7aab2f0  8262c3daf7aab2f0  equal
   views/makatite_mds_TT.lib                6e82b4b424c7f7ea  6e82b4b424c7f7ea  equal
   views/makatite_mds_TT.spef               8262c3daf7aab2f0  8262c3daf7aab2f0  equal
   views/makatite_mds_func.sdc              e7c5c72d84abef5c  e7c5c72d84abef5c  equal
   views/makatite_mds_scan_chains.txt       b54ce03ce68cf5d0  b54ce03ce68cf5d0  equal
   views/makatite_mds_shift.sdc             a8fb9507ee4a1126  a8fb9507ee4a1126  equal

   # build/eco (release 1.1)
   eco/pnr/3_edit.def                       c162c0137f2fd29d  c162c0137f2fd29d  equal
   eco/pnr/3_edit.odb                       4883315cea8458f4  4883315cea8458f4  equal
   eco/pnr/6_final.def                      0283445b85eddcc7  0283445b85eddcc7  equal
   eco/pnr/6_final.gds                      b4565c42e7c32d08  b4565c42e7c32d08  equal
   eco/pnr/6_final.odb                      2e0833b434b326b5  2e0833b434b326b5  equal
   eco/pnr/eco.png                          827f34678c7c07db  827f34678c7c07db  equal
   eco/synth/makatite_mds.v                 0f0a28142993a0eb  0f0a28142993a0eb  equal
   eco/views/makatite_mds.gds               b4565c42e7c32d08  b4565c42e7c32d08  equal
   eco/views/makatite_mds.lef               ca1f20b1db9a5a38  ca1f20b1db9a5a38  equal
   eco/views/makatite_mds.v                 8f11ba651973647b  8f11ba651973647b  equal
   eco/views/makatite_mds_FF.lib            3cb6156e2943be97  3cb6156e2943be97  equal
   eco/views/makatite_mds_FF.spef           99136c143e7918ea  99136c143e7918ea  equal
   eco/views/makatite_mds_SS.lib            fa9d0baf64fecae7  fa9d0baf64fecae7  equal
   eco/views/makatite_mds_SS.spef           99136c143e7918ea  99136c143e7918ea  equal
   eco/views/makatite_mds_TT.lib            55b9551c568dd29f  55b9551c568dd29f  equal
   eco/views/makatite_mds_TT.spef           99136c143e7918ea  99136c143e7918ea  equal
   eco/views/makatite_mds_func.sdc          18122187ae5e8d14  18122187ae5e8d14  equal
   eco/views/makatite_mds_scan_chains.txt   b4790ecb9d91f004  b4790ecb9d91f004  equal
   eco/views/makatite_mds_shift.sdc         5f612d80bc58726b  5f612d80bc58726b  equal

R4's 1.0.1 products equal those of run R2 as well, so the ECO starts from
the released database, byte for byte.

Noticed
-------

The ECO database is read back from DEF, which has no LOCKED placement
status, so the 4,894 cells that 1.0.1 holds LOCKED read FIRM in it (the
seven macros were FIRM in both). Both statuses fix a cell in place, and
``frozen`` compares cells and places, so nothing downstream reads the
difference.

Not checked
-----------

Repeatability was shown at 8 threads on this machine only. The saturation
testbench is not part of ``make signoff``. It passed 37 of 37 checks in
the CI dry run of commit 008436c, whose patch is the release's.
