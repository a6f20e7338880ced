Release 1.0.1: runs B1, B2, R2 and R3
=====================================

Release 1.0.1 is the frozen design of release 1.0 rebuilt with the
repeatable flow and with spare cells. Its proof is two clean builds of one
commit that give the same products, and a clean build of the release
commit that ends SIGNOFF PASS with ``rebuilt`` passing.

Every run here was ``make signoff THREADS=8`` in a fresh clone under
``/work`` with an empty build folder and an empty HOME, two at a time side
by side on the 15-core machine. The clones of each pair sat at paths of
different length, so that no checkout path could hide in a product.

Runs B1 and B2
--------------

B1 and B2, two clones at paths of different length, built commit 41e7ab4
and took 79 minutes each. Both ended SIGNOFF FAIL with 29 checks passed and
``rebuilt`` failed, as expected, because ``views/`` still held release
1.0's views. Every project check passed in both. Their products, as listed
by ``scripts/build_checksums.sh`` (first 16 hex digits of the SHA-256):

.. code-block:: text

   pnr/2_1_floorplan.odb                fe9bf5aa302d1605  fe9bf5aa302d1605  equal
   pnr/2_2_pdn.odb                      329af6699e09aa9d  329af6699e09aa9d  equal
   pnr/3_1_scan_swap.odb                591517b5ad2339e8  591517b5ad2339e8  equal
   pnr/3_2_global_place.odb             c2e9e03498e34e32  c2e9e03498e34e32  equal
   pnr/3_3_scan_stitch.odb              5bbe247e6d7a6c12  5bbe247e6d7a6c12  equal
   pnr/3_4_detail_place.def             875be15fbffa33a2  875be15fbffa33a2  equal
   pnr/3_4_detail_place.odb             06360dbcf225d8e5  06360dbcf225d8e5  equal
   pnr/4_1_cts.odb                      edeeea92ac938bfd  edeeea92ac938bfd  equal
   pnr/4_2_cts_repair.odb               7065ae424c2fadc0  7065ae424c2fadc0  equal
   pnr/5_1_global_route.odb             978838f534153cb6  978838f534153cb6  equal
   pnr/5_2_detail_route.odb             696ec59dde13b30e  696ec59dde13b30e  equal
   pnr/5_3_eco.odb                      c7054daf9231e4ea  c7054daf9231e4ea  equal
   pnr/6_final.def                      be54c19b58fed030  be54c19b58fed030  equal
   pnr/6_final.gds                      e87e99919ae1ef97  e87e99919ae1ef97  equal
   pnr/6_final.odb                      1cbbce38b0ea4c10  1cbbce38b0ea4c10  equal
   pnr/floorplan.png                    cb75b71e7fc156d3  cb75b71e7fc156d3  equal
   pnr/placed.png                       48e7bc478f2482ba  48e7bc478f2482ba  equal
   pnr/routed.png                       d92c1d2ac49449c1  d92c1d2ac49449c1  equal
   synth/makatite_mds.v                 9208fa735e57ea9d  9208fa735e57ea9d  equal
   views/makatite_mds.gds               e87e99919ae1ef97  e87e99919ae1ef97  equal
   views/makatite_mds.lef               4284c1272402fcb0  4284c1272402fcb0  equal
   views/makatite_mds.v                 ec51bd324c4d6875  ec51bd324c4d6875  equal
   views/makatite_mds_FF.lib            3ce37ac9b56dc5f1  3ce37ac9b56dc5f1  equal
   views/makatite_mds_FF.spef           8262c3daf7aab2f0  8262c3daf7aab2f0  equal
   views/makatite_mds_SS.lib            c1c245174b21a323  c1c245174b21a323  equal
   views/makatite_mds_SS.spef           8262c3daf7aab2f0  8262c3daf7aab2f0  equal
   views/makatite_mds_TT.lib            d52f89fdddf58b54  d52f89fdddf58b54  equal
   views/makatite_mds_TT.spef           8262c3daf7aab2f0  8262c3daf7aab2f0  equal
   views/makatite_mds_func.sdc          b420324f65830c82  3419dd66817de235  differ
   views/makatite_mds_scan_chains.txt   6a187a99d180f149  6a187a99d180f149  equal
   views/makatite_mds_shift.sdc         156c32067a9f148e  c8bc498e1444797a  differ

Only the two SDC views differed. ``write_sdc`` writes the derates of the
three SRAM masters in the order of their Liberty cells in memory, and B1
and B2 wrote them in different orders:

.. code-block:: text

   B1  set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeram_256x64/fakeram_256x64}]
   B2  set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeram_256x128/fakeram_256x128}]

Commit 5bbc425 sorts each run of derate lines in the views stage. The
views stage alone was then run again at 5bbc425 on B1's final database
(the other stamps matched, so nothing else ran, 6.7 minutes), and ``make
release-views`` copied the views into ``views/`` (commit dfd4a1a). Apart
from the header line, which names the commit, the rerun's LEF, Liberty
models, netlist, SPEF, GDS and chain list equal B1's, and its SDC files
equal B1's and B2's once their derates are sorted.

Runs R2 and R3
--------------

R2 and R3, two clones at paths of different length, built commit dfd4a1a,
which holds those views, side by side, in 80 minutes each. Both ended:

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 1 s
   SIGNOFF PASS makatite_mds: 30 passed; not applicable: frozen, antenna, levels, faults

and every project check passed in both (scan shift 16/16, reset 11/11, Vt
mix 14.9%, grid share 28.9%, utilization 52.4%, feed points 140/140, GDS
to M7, views within 25.5 ps). Nothing ran between the build and the
verdict. ``make release-views`` in R2's clone afterwards left ``views/``
unchanged, so the committed views are exactly those that a clean build of
the release commit writes. The products of R2 and R3:

.. code-block:: text

   pnr/2_1_floorplan.odb                fe9bf5aa302d1605  fe9bf5aa302d1605  equal
   pnr/2_2_pdn.odb                      329af6699e09aa9d  329af6699e09aa9d  equal
   pnr/3_1_scan_swap.odb                591517b5ad2339e8  591517b5ad2339e8  equal
   pnr/3_2_global_place.odb             c2e9e03498e34e32  c2e9e03498e34e32  equal
   pnr/3_3_scan_stitch.odb              5bbe247e6d7a6c12  5bbe247e6d7a6c12  equal
   pnr/3_4_detail_place.def             875be15fbffa33a2  875be15fbffa33a2  equal
   pnr/3_4_detail_place.odb             06360dbcf225d8e5  06360dbcf225d8e5  equal
   pnr/4_1_cts.odb                      edeeea92ac938bfd  edeeea92ac938bfd  equal
   pnr/4_2_cts_repair.odb               7065ae424c2fadc0  7065ae424c2fadc0  equal
   pnr/5_1_global_route.odb             978838f534153cb6  978838f534153cb6  equal
   pnr/5_2_detail_route.odb             696ec59dde13b30e  696ec59dde13b30e  equal
   pnr/5_3_eco.odb                      c7054daf9231e4ea  c7054daf9231e4ea  equal
   pnr/6_final.def                      be54c19b58fed030  be54c19b58fed030  equal
   pnr/6_final.gds                      e87e99919ae1ef97  e87e99919ae1ef97  equal
   pnr/6_final.odb                      1cbbce38b0ea4c10  1cbbce38b0ea4c10  equal
   pnr/floorplan.png                    cb75b71e7fc156d3  cb75b71e7fc156d3  equal
   pnr/placed.png                       48e7bc478f2482ba  48e7bc478f2482ba  equal
   pnr/routed.png                       d92c1d2ac49449c1  d92c1d2ac49449c1  equal
   synth/makatite_mds.v                 9208fa735e57ea9d  9208fa735e57ea9d  equal
   views/makatite_mds.gds               e87e99919ae1ef97  e87e99919ae1ef97  equal
   views/makatite_mds.lef               a2f3dc50c7b940e5  a2f3dc50c7b940e5  equal
   views/makatite_mds.v                 ec51bd324c4d6875  ec51bd324c4d6875  equal
   views/makatite_mds_FF.lib            38e977b18184cd30  38e977b18184cd30  equal
   views/makatite_mds_FF.spef           8262c3daf7aab2f0  8262c3daf7aab2f0  equal
   views/makatite_mds_SS.lib            4be62f7bdcfbedfb  4be62f7bdcfbedfb  equal
   views/makatite_mds_SS.spef           8262c3daf7aab2f0  8262c3daf7aab2f0  equal
   views/makatite_mds_TT.lib            6e82b4b424c7f7ea  6e82b4b424c7f7ea  equal
   views/makatite_mds_TT.spef           8262c3daf7aab2f0  8262c3daf7aab2f0  equal
   views/makatite_mds_func.sdc          e7c5c72d84abef5c  e7c5c72d84abef5c  equal
   views/makatite_mds_scan_chains.txt   b54ce03ce68cf5d0  b54ce03ce68cf5d0  equal
   views/makatite_mds_shift.sdc         a8fb9507ee4a1126  a8fb9507ee4a1126  equal

Against B1, R2's databases, DEF, GDS, pictures, netlist and SPEF are
equal, and its views differ only in the header line and in the sorted
derates. Sign-off's figures of R2 equal B1's, apart from the simulation's
own run time.

Stage times of R2, beside R3 on the same machine:

=================================  ==========
Stage                              Time (s)
=================================  ==========
synthesis, floorplan and grid      128
placement, with scan               145
clock tree and repair              288
global route                       167
detailed route                     1,178
routed ECO (two attempts)          1,530
finish, GDS, views and pictures    305
sign-off and project checks        1,076
total                              4,818
=================================  ==========

The routed ECO's first attempt stopped on DRT-1231 at
``asperity_level[1]/D`` in every build of this layout (B1, B2, R2, R3), and
the second, with that net unrouted, routed clean. The stage repeats with
its retry.

Release 1.0 and 1.0.1
---------------------

=================================  ====================  ====================
Figure                             R1 (release 1.0)      R2 (release 1.0.1)
=================================  ====================  ====================
setup, func, SS (ps)               +35.2                 +36.5
setup, shift, SS (ps)              +1,182.7              +1,177.6
hold, FF / TT / SS (ps)            +4.6 / +16.0 / +15.7  +2.1 / +15.7 / +19.6
placed cells                       48,598                49,098
spare gates and tie cells          none                  340 and 23
utilization, floorplan / routed    48.0% / 52.3%         48.1% / 52.4%
routed wire length (um)            333,290               333,443
clock slew at registers (ps)       45.0                  45.4
worst data slew (ns)               0.279                 0.272
bus far-end slew, worst / median   141.4 / 85.2          156.6 / 82.8
IR drop, VDD / VSS                 2.30% / 1.95%         2.30% / 1.89%
power, TT (mW)                     62.1                  62.1
views against flat timing (ps)     25.3                  25.5
``rebuilt``                        failed                passed
verdict of the build               SIGNOFF FAIL          SIGNOFF PASS
=================================  ====================  ====================

The final database holds all 363 spare and tie cells, each still held
(DoNotTouch), as placed in run P3. The routed ECO added 148 hold and repair
cells (149 in R1).

Hold at FF has 2.1 ps to spare against R1's 4.6 ps. The ECO stage repairs
with a 6 ps hold margin on its own extraction and ended at +2.1 ps there
too, the same figure as sign-off's. The tighter hold is not traced to the
spares or to the new mirroring.

``signoff run --record`` on R2's build renewed ``runs/signoff.csv``, since
the figures had moved.

Not checked: builds at another thread count, on another machine or with
other tool versions.
