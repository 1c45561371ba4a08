=============================================
Tile placement 4: synthesis netlist and views
=============================================

1. Setup
========

The tile flow was run from the project's synthesis netlist (49,947 cells,
7,910 um2, 13,154 flops, LVT with SLVT). The Liberty and LEF of the flow were
narrowed to LVT and SLVT to match synthesis. The outline was set from this
netlist. Counting every flop as its scan twin gives 8,866 um2, which at 68%
utilization with a 5% margin needs 13,690 um2 of core. The next outline on
the 5.4 um strap pitch, 124.2 x 118.8 um, gives 14,235 um2 of core.

2. Result
=========

The placed tile meets setup at SS with estimated parasitics. The summary lines
of the run were these::

  FLOW: 4_place wns_ps 30.1 tns_ps 0.0 hold_ps -5.3
  FLOW: 4_place loop_slack_ps 30.1 longest_net_um 31.1 net _013391_
  FLOW: 4_place cells 51894 taps 1732
  FLOW: 4_place vt_SL_pct 6.8
  Design area 9159 um^2 64% utilization.

The worst path is the accumulate loop, from
``g_kernel[0].u_crossbar.g_queue[5].u_queue.head_hit_q[2]`` through the hit
select and the 24-bit add to ``g_bank[5].u_bank.g_entry[0].entry_sum_q[23]``.

The table below compares the stage with and without setup repair on this
netlist.

============================  ==============  ==========
Figure                         Without repair  With repair
============================  ==============  ==========
WNS (ps)                              -222.7       +30.1
TNS (ps)                            -130,919           0
Accumulate loop slack (ps)              -2.8       +30.1
Loop's longest net (um)                 61.2        31.1
Cells (without taps)                  50,851      51,894
Die above routing capacity (%)           1.9         1.6
============================  ==============  ==========

Global routing of the placed tile ended with no overflow on M2 to M6 (29%
of the capacity used, M4 the fullest at 38%). Its tightest area reached 114%
of what detailed routing can fill, and 1.6% of the die was above 100%.

The views for the top were written from this placement, one corner a session,
from a copy of the SDC without ``set_driving_cell``: ``galago_tile.lef`` and
``galago_tile_ss.lib``, ``_ff.lib`` and ``_tt.lib``.

3. Open items
=============

The tile is 1.9 times the area of the plan's 85 x 78 um tile, because the
RTL holds 13,154 flops against about 9,000 planned. The top's array grows
with it.

The cell count is already 51,894 of the 54,000 limit before the clock tree
and hold repair, which added several hundred buffers a block elsewhere.

Without setup repair the slot-ready round trip, the flush read and the
crossbar hit compare miss by up to 223 ps. They are the RTL paths to change
first if the slack does not survive the clock tree and routing.

Not run at this stage: detailed routing, DRC, the sign-off command's early
check (the tile's design description did not exist yet) and any hold check
after a clock tree.
