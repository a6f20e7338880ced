Repeatable build: runs S1 and S1a
=================================

Run R1 and a later clean build of the release commit ended SIGNOFF FAIL on
``rebuilt``: their Liberty models and SDC files differed from the committed
views by a few picoseconds, and every stage before detailed placement had
given equal databases. These runs found which steps do not repeat, and
why.

Detailed placement
------------------

The detailed placement stage (``flow/detail_place.tcl`` at b31216e) was run
on R1's scan-stitched database several times, side by side, with address
space randomization off (``setarch -R``) in every run. All runs agreed up
to OpenROAD's ``optimize_mirroring`` and then differed:

=====  =========  ========================================  ===============
Run    Threads    Checkout                                  Mirrored cells
=====  =========  ========================================  ===============
a, b   8          the same path                             14,857, 14,859
c, d   1          the same path                             14,859, 14,859
e      1          another checkout and build folder path    14,855
=====  =========  ========================================  ===============

The OpenROAD change "dpl: make optimize_mirroring deterministic" gives the
cause: the step collects the nets in a hash map keyed by their address and
sorts them by length alone, so nets of equal length keep the order of their
addresses. The installed build's source was not read, but its results fit. With randomization off and one thread the addresses repeat, but
any other allocation ahead of them (the paths of another checkout, a
thread's own arena) moves them. Turning randomization off is therefore no
fix, and the step was replaced. The stage now mirrors in two passes of its
own, which visit the cells in database order, measure each net from its
pins and keep a flip only where the cell's nets get shorter. Both passes
take 14 s:

==========================  ======================  ==================
Placed wire length (um)     ``optimize_mirroring``  own two passes
==========================  ======================  ==================
before mirroring            282,021.5               282,021.5
after                       279,000.5 (-1.07%)      278,924.4 (-1.10%)
cells flipped               14,855 to 14,859        12,630, then 869
==========================  ======================  ==================

At global route the replacement cost nothing. R1 (tool's mirroring) and
S1 (own passes) start from the same netlist and placement:

=================================  =========  =========
Global route                       R1         S1
=================================  =========  =========
wire length (um)                   408,366    407,977
setup, core_clk at SS (ps)         +16.4      +19.5
hold, core_clk at FF (ps)          +11.0      +11.1
=================================  =========  =========

Whole chain
-----------

Run S1 was two builds of commit 9a0064e side by side, ``make views
THREADS=8``, from two checkouts at paths of different length (12 and
15 characters), each with R1's synthesized netlist
copied in. Synthesis was compared apart (S1a): two runs of ``flow/synth.tcl``
from two checkouts gave the same netlist as R1 (``9208fa735e57ea9d``). The
table lists the first 16 hex digits of each product's SHA-256, as printed by
``scripts/build_checksums.sh``:

.. code-block:: text

   pnr/2_1_floorplan.odb                fe9bf5aa302d1605  fe9bf5aa302d1605  equal
   pnr/2_2_pdn.odb                      329af6699e09aa9d  329af6699e09aa9d  equal
   pnr/3_1_scan_swap.odb                591517b5ad2339e8  591517b5ad2339e8  equal
   pnr/3_2_global_place.odb             2691fe7e1df6c400  2691fe7e1df6c400  equal
   pnr/3_3_scan_stitch.odb              ab5c6cac67c3701a  ab5c6cac67c3701a  equal
   pnr/3_4_detail_place.def             cbb63e5d7781b8ec  cbb63e5d7781b8ec  equal
   pnr/3_4_detail_place.odb             7cd73e40a7072b88  7cd73e40a7072b88  equal
   pnr/4_1_cts.odb                      f35c16da887183c2  f35c16da887183c2  equal
   pnr/4_2_cts_repair.odb               3472f0bcbdeff82e  3472f0bcbdeff82e  equal
   pnr/5_1_global_route.odb             243b4f1ea39ef7b8  243b4f1ea39ef7b8  equal
   pnr/5_2_detail_route.odb             88b7018a53879b63  88b7018a53879b63  equal
   pnr/5_3_eco.odb                      66926bb644c978f4  741268a5d3a6ce0b  differ
   pnr/6_final.def                      23d11c676c26d595  23d11c676c26d595  equal
   pnr/6_final.gds                      2e7b73782b17036d  2e7b73782b17036d  equal
   pnr/6_final.odb                      930a4aa882355b31  9b0a059096913ecb  differ
   pnr/placed.png                       83cdbbeb9d18234b  83cdbbeb9d18234b  equal
   synth/makatite_mds.v                 9208fa735e57ea9d  9208fa735e57ea9d  equal
   views/makatite_mds.gds               2e7b73782b17036d  2e7b73782b17036d  equal
   views/makatite_mds.lef               f84605cc44f81c88  f84605cc44f81c88  equal
   views/makatite_mds.v                 983f4e7d0f002635  983f4e7d0f002635  equal
   views/makatite_mds_FF.lib            08a6290d368c9c86  08a6290d368c9c86  equal
   views/makatite_mds_FF.spef           36ab519fb21154d1  383b4dec5be80fe6  differ
   views/makatite_mds_SS.lib            37d4119a3bc6732f  37d4119a3bc6732f  equal
   views/makatite_mds_SS.spef           bf01de5f9b861cff  b7649bce3367ad20  differ
   views/makatite_mds_TT.lib            a001820f7d89ddbb  a001820f7d89ddbb  equal
   views/makatite_mds_TT.spef           06ad79c9d2a4205d  ef67ed1760591019  differ
   views/makatite_mds_func.sdc          f349b68c856ff21b  f349b68c856ff21b  equal
   views/makatite_mds_scan_chains.txt   00e99acac2abfc5b  00e99acac2abfc5b  equal
   views/makatite_mds_shift.sdc         8a1933cdb48e3d35  8a1933cdb48e3d35  equal

Three kinds of product differed, each for a reason outside the layout:

- ``5_3_eco.odb`` and ``6_final.odb`` keep the path of the extraction rules
  as given to ``extract_parasitics``, and the path held the checkout's
  folder. The files differ in length by exactly the three characters
  between the two folder names, and the DEF written from the final
  database is equal.
- Each SPEF differs only in its ``*DATE`` line.
- The GDS was equal only because the GDS stage of 9a0064e already wrote it
  with zero dates. KLayout had stamped it with the time of writing before.

Fixes
-----

==========  ==============================================================
Commit      Change
==========  ==============================================================
9a0064e     own mirroring passes in place of ``optimize_mirroring``; GDS
            written again with zero dates (``flow/gds_clear_dates.py``)
f72b8d9     SPEF written with an empty date (routed ECO and views)
41e7ab4     extraction reads the rules by file name from the technology
            folder, so no checkout path reaches a database
==========  ==============================================================

The routed ECO stage needed two DRT-1231 retries in both builds, on the
same pins, so the retry loop repeats as well. The chain with all three
fixes, and with the spare cells, is compared in runs B1 and B2.

Not checked here: builds at other thread counts, and builds on another
machine or with other tool versions.
