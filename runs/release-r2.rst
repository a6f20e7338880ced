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

B1 (``/work/rel-b1``) and B2 (``/work/release-b2``) built commit 41e7ab4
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

