.. ----------------------------------------------------------------------------
.. spares_1.rst : spare cells at both levels, release 2.0 layout
.. ----------------------------------------------------------------------------

=====================================
Spares 1: spare cells at both levels
=====================================

1. Result
=========

Release 2.0 lays both levels out again with spare clusters (doc/plan.rst,
section 12) and with DRAIN_STALLS in the RTL. The tile was rebuilt from
placement, since its RTL did not change, and the top from synthesis. The
spare cells stand as planned at both levels, and the floorplan check
passes on both placed layouts. The clusters as built are listed below,
from ``check_floorplan.py`` on each ``4_place.def`` and from the
``spares.csv`` of each final stage.

=============================  ===========================  ===========================
Item                           Tile                         Top
=============================  ===========================  ===========================
Clusters                       15 (grid of 3 x 5)           8 (6 south, 2 west)
Cells per cluster              35: 4 flops, 25 gates,       35: 4 flops, 25 gates,
                               6 ties                       6 ties
Clock of the spare flops       ``clk``                      ``hclk`` in cluster 0,
                                                            ``clk`` elsewhere
Spare cells                    525                          280
Spare inputs, all tied         990 (930 on tie nets,        552 (520 on tie nets,
                               60 clock pins)               32 clock pins)
Largest tie fan-out            12 (limit 12)                12 (limit 12)
Farthest register              33.8 um                      259.4 um (``tile_rst_n[6]``)
Reach (``spare_reach``)        255 um                       275 um
Slice registers in a cluster   0 of 4,688                   n/a
Spare cells in a channel       n/a                          0 of 280
=============================  ===========================  ===========================

The tile's clusters moved at most 4.9 um from their grid points to free
sites beside the fixed slices, and the top's none. The picture of the
routed tile with its clusters highlighted is
doc/images/galago_tile_spares.png:

.. image:: ../doc/images/galago_tile_spares.png
   :width: 300

The floorplan check's test sees each spare line fail on a bad copy of each
placed DEF (one spare input disconnected, one tie net over the fan-out
bound, one cluster moved away, one spare cell left unfixed) and pass on the
real one, 5 of 5 cases at each level. On the tile the moved cluster fails
reach only with the bound tightened to the DEF's own worst distance
(33.8 um), because no single cluster takes a register out of 255 um.

2. Runs
=======

The runs of this change are listed below in order. Each layout ran from the
committed scripts of its time on this machine.

=============  ==========================================================================
Run            Outcome
=============  ==========================================================================
spares-1a      The tile's placement stage stopped in the spare step: a cluster counter
               was read back as a dictionary. Fixed in the script before any layout.
spares-1b      The first top placement rebuilt the tile with the same script and
               stopped there too, because the tile's settings had changed.
spares-1c      Tile routed with spare cells. The partial sign-off stopped with an
               error in ``rtl``, ``structure``, ``crossings``, ``equiv`` and ``ir``:
               the netlist reader refused ``spare_c00_tie0`` as a cell name, because a
               net had the same name. Tie nets are now named ``spare_cNN_lowK``.
spares-1d      Tile rebuilt, partial sign-off (layout, logic and timing checks, no
               bench) passes 19 checks.
spares-1e      Top from synthesis with spare cells, partial sign-off passes 19 checks.
spares-1x      The same top netlist without spare cells, from placement, for
               comparison (section 3). Not taken.
release_5      The same layouts from a clean checkout, whole sign-off and release
               runs at both levels pass (runs/release_5.rst). CI's routed gate
               fails on the tile's hold in the flow's own report (-1.4 ps at FF,
               which the sign-off reads at +9.0 ps or more), listed as pending.
=============  ==========================================================================

The highlighted picture failed once: in GUI mode ``save_image`` without
``-area`` wrote no file (``GUI-0078``). The picture script now gives the die
as the area.

3. Timing
=========

The sign-off figures of the partial runs spares-1d and spares-1e are
compared below with release 1.3 (runs/release_4.rst). Slack is in ps. The
release run of the same layouts (runs/release_5.rst) gave the same slack
and clock figures. Its top IR drop, 0.83%, is given in the table; the
partial run, which left out the power check, read 0.54%.

==========================  =========  =========  =========  =========
Figure                      Tile 1.3   Tile 2.0   Top 1.3    Top 2.0
==========================  =========  =========  =========  =========
Setup, SS, func             +39.4      +36.8      +52.1      +24.1
Setup, TT / FF, func        +188.5 /   +200.7 /   +151.0 /   +162.4 /
                            +237.8     +248.9     +210.0     +224.0
Hold, FF / SS               +8.8 /     +9.0 /     +9.0 /     +11.9 /
                            +29.2      +28.4      +17.7      +16.9
Setup, SS, shift            +2670.2    +2683.5    +557.1     +575.4
Clock skew, SS              18.2       16.3       49.5       49.3
Clock latency, SS (mean)    186.0      193.5      506.6      510.7
Static IR drop              0.38%      0.41%      0.81%      0.83%
==========================  =========  =========  =========  =========

The tile's slacks move by less than 5 ps. Its tree has 60 more sinks, the
spare flops, and 7.5 ps more mean insertion at SS. Its worst path is still
in the accumulate loop (a queue head's hit flag to a bank entry's sum).

The top's SS setup falls by 28.0 ps. Its worst path is now bit 234 of
tile 5's drain, from the tile's pin to ``u_drain_merge.g_input[5]``. The
register stands where it stood in 1.3 (x = 188.8 um, y = 17.3 um), but the
repair's buffer chain starts in the channel between the rows at
x = 163.8 um, runs east to 259.6 um and then south down the channel at
x = 242 um, nine buffers in all, against 1.3's four buffers straight down
the channel at x = 233 um. The data arrives 195 ps later than in 1.3. The
same netlist without spare cells (spares-1x) shows the same detour, at
55.6 ps of the flow's own slack, against 42.5 ps with them, so the spare
cells do not cause it. The top is synthesized and placed afresh for 2.0,
and the repair chose this chain on the new placement. The 24.1 ps left is
within the target.

The top's hold cells rose from 1,882 (1.3, ECO included) to 2,278, 272 of
them on internal paths (``scripts/hold_cells.py``). The same netlist
without spare cells took 2,826, so they follow the new placement's skew,
not the spares.
