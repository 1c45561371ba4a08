======================================
Tile route 1: clock tree to routed GDS
======================================

1. Flow
=======

The tile was taken from the placement of ``runs/tile_place_5.rst`` through
the clock tree, global and detailed routing, fill, extraction, the GDS merge
and the views for the top. Each stage reads the previous stage's database,
so ``make tile_cts``, ``tile_route``, ``tile_final``, ``tile_gds``,
``tile_views`` and ``tile_scan_check`` can each be run again alone. The
stages after the placement load SS and FF in one session, so setup and hold
are repaired at both corners.

The clock tree is built with SLVT buffers and clock wires estimated on M5.
After the tree the SDC is read again with ``clock_tree_built`` set, so the
port budgets count from the mean clock arrival of the built tree. Hold is
repaired with an 8 ps margin, because flat timing at the top reads hold
inside the tile 4 to 6 ps worse than the tile alone. After detailed routing
the router's own repair on extracted wires checks the margin again.

2. Results by stage
===================

The table below gives the figures of each stage. Slack up to the route is
on estimated parasitics, and the final row on extracted ones. Hold is the
worst of SS and FF, and always at FF.

==========  ========  ========  =========  ======  ======  ========  ===
Stage       WNS (ps)  TNS (ps)  Hold (ps)  Cells   Area    Overflow  DRC
                                                   (um2)
==========  ========  ========  =========  ======  ======  ========  ===
Place           +9.4         0      +11.0  50,605   8,958         0  -
Clock tree     +30.8         0       +8.4  51,917   9,210         -  -
Route          +13.7         0       +8.1  52,196   9,235         0  0
Final          +77.2         0       +1.7  52,196   9,235         0  0
==========  ========  ========  =========  ======  ======  ========  ===

Cells are counted without the 1,865 taps and without fill. The final
utilization is 67.2% of the 13,652 um2 of rows, by the project's floorplan
check. SLVT cells are 7.2% of the total.

The clock figures below are the latency of the rising edge at the 13,154
register clock pins, midway between early and late, at each corner.

===========================  ==========  ==========  ==========  ==========
Figure                        Tree, SS    Tree, FF    Final, SS   Final, FF
===========================  ==========  ==========  ==========  ==========
Insertion, max (ps)               198.8       127.1       151.8        94.5
Insertion, mean (ps)              189.9       121.1       143.0        88.9
Spread, max less min (ps)          14.3        12.3        26.7        16.7
===========================  ==========  ==========  ==========  ==========

The tree builder reported 191.5 to 207.0 ps of latency, 15.5 ps of skew and
39.1 ps of largest register clock slew at SS. With derates and every path
counted, its timer placed the registers 50.3 ps apart, within the 60 ps cap.
The estimate on M5 overstates the routed tree, which came out about 47 ps
faster at SS once extracted.

3. Routing
==========

Global routing ended with no overflow on M2 to M6 after the first routes had
433 tracks of overflow on 298 gcell edges. Its tightest area reached 113% of
what detailed routing can fill, and 0.9% of the die was above 100%. Detailed
routing took six iterations from 11,599 to zero violations, with 418,385 um of
wire and 642,401 vias. The repair on extracted wires found hold at 9.6 ps at
FF and changed nothing, and the router's check of the saved route found no
violation.

4. Accumulate loop
==================

The worst path among the 4,320 bank and head registers runs from
``g_kernel[3].u_crossbar.g_queue[0].u_queue.head_hit_q[0]`` through the hit
select and the 24-bit add to ``g_bank[24].u_bank.g_entry[2].entry_sum_q[20]``.
Its slack on extracted parasitics is +77.2 ps at SS, and its longest net is
14.1 um (``_005619_``). All 4,688 scripted registers and the 1,865 taps keep
their sites, orientation and FIXED status from the placement DEF to the final
DEF, which ``flow/scripts/check_sites.py`` checks in ``make tile_final``.
None of them changed size.

5. Scan shift
=============

``scripts/scan_shift_check.py`` simulated the routed netlist with the kit's
cell models, shifting 128 bits through each chain after a full flush. Both
chains of 6,577 flops passed::

  SCAN chain 0 length 6577 compared 128 mismatches 0
  SCAN chain 1 length 6577 compared 128 mismatches 0
  PASS scan_shift_check: 2 chains shift 128 bits without a mismatch

On a scratch copy of the netlist, SI of the 3,001st flop of chain 0
(``g_bank[16].u_bank.g_entry[1].entry_sum_q[17]``) was tied low. The check
then failed as it must::

  SCAN chain 0 length 6577 compared 128 mismatches 76
  SCAN chain 1 length 6577 compared 128 mismatches 0
  FAIL scan_shift_check: simulator exit 1; chain 0: 128 of 128 bits compared, 76 wrong

6. Views
========

The GDS was merged by KLayout from the final DEF and the kit's cell GDS of
both Vt, with the LEF files given by absolute path, and holds 10 via cells.
The LEF and one Liberty file per corner (SS, FF, TT) were written from the
routed tile, each corner in its own session with the extracted SPEF and an
SDC without ``set_driving_cell``. The kit has one set of extraction rules,
so one SPEF serves both SS and FF.

7. Not checked here
===================

The flow's own extraction reads hold at FF 8 ps lower than the router's
repair does (1.7 against 9.6 ps) on the same routes. Sign-off's figure
decides (``runs/tile_signoff_1.rst``). Equivalence of the routed netlist and
the project's chain trace were not run in this record.
