.. ----------------------------------------------------------------------------
.. top_route_2.rst : top scan, routing, GDS and flat timing on final views
.. ----------------------------------------------------------------------------

=================================================
Top routing 2: scan chains, final views and GDS
=================================================

1. Run
======

Both levels were rebuilt from an empty ``build/`` with ``make tile_views
tile_gds tile_scan_check`` and then ``make top_final top_gds
top_scan_check``. The tile came out as in runs/tile_route_1.rst, with the
same cell count, slack and hold. The top was built on the routed tile's LEF
and on its SS, FF and TT views, each written in a session of its own from
an SDC without ``set_driving_cell``. The tile's own flow took 1 minute 44
seconds and the top's 2 minutes 45 seconds, GDS merges included.

The top flow now has these stages beyond top routing 1:

* The top's 7,232 flops are swapped for scan flops after the power grid
  (``3_scan``) and stitched by location after global placement.
* ``scan_en`` is left free in the layout flow, with the two cross-clock
  paths through it cut and a 6-cycle (``clk``) and 2-cycle (``hclk``)
  setup multicycle within each domain, so that its buffer tree is built
  and repaired. Sign-off holds it by case analysis in each mode, where
  these exceptions do not exist.
* Route and final stages load SS and FF, repair hold at both with a 5 ps
  margin, and repair again on extracted wires.
* The GDS is merged by KLayout from the final DEF, the kit's cells and the
  tile's GDS.

2. Results
==========

The table below gives the flow's own figures at each stage, on its own
extraction after routing.

=================  ========  ========  ========  ==========  ==========
Stage              Cells     WNS (ps)  TNS (ps)  Hold (ps)   Overflow
=================  ========  ========  ========  ==========  ==========
4_place            25,928    +77.0     0         +11.7       0
5_cts              34,400    +23.3     0         +11.5       n/a
6_route            43,979    +13.1     0         +9.3 (FF)   0 (detailed)
7_final            43,979    +13.1     0         +9.3 (FF)   0
=================  ========  ========  ========  ==========  ==========

Cells exclude the 10,738 tap cells. The router reported no DRC violation
and the antenna check no net. SLVT is 0.5% of the top's cells. The top's
cells take 6,475 um2 of the 36,892 um2 of rows outside the tiles (17.6%).

Most of the growth from placement to routing is hold repair: the final
netlist holds 16,129 BUFx2 cells. An input delay of 0 against the mean
clock arrival gets no common-path credit, so every input bit of the lanes,
the weight port and AHB-Lite needs hold delay for the 5% derate on a
clock path of about 500 ps at SS and 330 ps at FF. The block holds
7 x 52,196 + 43,979 = 409,351 cells against the planned 344,000.

3. Scan
=======

The top's own flops form two ``clk`` chains of 3,524 and 3,525 flops and
one ``hclk`` chain of 183. The shift check simulated 128 bits through each
chain of the routed netlist, with the tiles as stubs::

  SCAN chain 14 length 3524 compared 128 mismatches 0
  SCAN chain 15 length 3525 compared 128 mismatches 0
  SCAN chain 16 length 183 compared 128 mismatches 0
  PASS top_scan_shift_check: 3 chains shift 128 bits without a mismatch

To show that the check fails on a broken chain, one flop of chain 14
(``u_drain_merge.u_skid.out_body[246]``) had its scan input tied to its own
output in a copy of the netlist. The check then failed::

  SCAN chain 14 length 3524 compared 128 mismatches 128
  FAIL top_scan_shift_check: simulator exit 1; chain 14: 128 of 128 bits compared, 128 wrong

4. Flat timing
==============

``make flat-timing`` read the top's netlist with the seven tiles' netlists,
the top's SPEF and each tile's SPEF by path, one corner a session with the
functional SDC. Each corner took 12 minutes with three threads.

================================  ==========  ==========  ==========
Figure                            SS          FF          Limit
================================  ==========  ==========  ==========
Setup worst slack (ps)            +23.8       +215.0      >= 0
Hold worst slack (ps)             +27.6       +9.6        >= 0
Largest insertion delay (ps)      578.7       361.9       650
Insertion to tile 6 (ps)          571.1       358.2       650
Skew within each tile (ps)        21.2        16.9        60
Skew across the block, clk (ps)   76.6        55.8        120
Skew across the block, hclk (ps)  3.3         3.8         120
================================  ==========  ==========  ==========

Insertion delay is the late rising arrival at every flop's clock pin, with
the derate. The far north-east tile (tile 6) is not the latest: tile 5, in
the middle of row 1, arrives at 578.7 ps. The top's own flops lie from
502.1 to 561.1 ps at SS.

5. Equivalence and Vt mix
=========================

The final netlists of both levels were proved equal to the RTL with
``make equivalence-tile equivalence-top`` (so named since release 1.2;
13 s and 6 s), with ``scan_en`` held at
0 and the tile a box at the top. ``make vt-mix`` gave an SLVT share of 7.2%
in the tile and 0.5% in the top.

6. Not run here
===============

The sign-off command's runs on these layouts are recorded in
runs/tile_signoff_3.rst and runs/top_signoff_1.rst.
