==============================================
Tile placement 5: tall outline and scan chains
==============================================

1. Change
=========

The block holds seven tiles in two rows of four, so the tile was made narrow
and tall to keep the block near 1.3:1. The outline follows from the
synthesis netlist (48,095 cells, 7,688 um2, 13,154 flops, 446 clock gates).
Every flop counted as its scan twin gives 8,647 um2, which at 68% with a 5%
margin needs 13,352 um2 of core. A width of 97.2 um and a height of 145.8 um
(18 and 27 strap pitches) give 13,652 um2 of core, a 7.4% margin. The
derivation stands in ``flow/galago_tile/setup.tcl``.

The placement stage now stitches two scan chains after global placement,
buffers every switching port and leaves ``scan_en`` free of case analysis,
so that the shift paths are repaired with the functional ones and
``repair_design`` builds the ``scan_en`` tree.

2. Outline alone
================

The first run placed the new outline before any scan change, and the early
views for the top were written from it. The summary lines were these::

  FLOW: 4_place wns_ps 41.1 tns_ps 0.0 hold_ps -7.7
  FLOW: 4_place loop_slack_ps 41.3 longest_net_um 28.7 net _013372_
  FLOW: 4_place cells 50060 taps 1865

The project's floorplan check passed every item of the outline: die size,
utilization (65.0% of 13,652 um2), pin sides, clock pin and pin layers.

3. Chain order
==============

The first stitch ordered the flops by location alone, in strips of four rows
that snake away from the scan pins in the middle of the west edge. Neighbours
by location often sit behind different clock gates, whose branches reach
them up to 20 ps apart, so after the clock tree 4,717 endpoints missed hold
at FF with the 8 ps margin. The worst path was a plain QN-to-SI link::

  121.8  clock network delay   g_bank[6].u_bank.evict_sum_q[11]/CLK
  142.1  clock network delay   u_drain.g_slot[6]...entry_data_q[8]/CLK
    5.4  library hold time

The stitch now keeps the flops of one clock gate together. Each of the 446
gated groups is placed in the order at its centroid, the 791 flops on the
free clock each count alone, and the flops within a group follow the same
snake. The chains are cut at exactly half the flops, chain 0 in the south
half and chain 1 in the north. The tree was built with SLVT buffers in the
same run, which took the SS insertion delay under the 220 ps budget.

The table below compares the clock tree stage for the two chain orders.

============================  ===============  ==================
Figure                         By location      By gate, then
                                                location
============================  ===============  ==================
Hold buffers after the tree          5,194                433
Cells (without taps)                57,073             51,917
Insertion at SS, max (ps)            231.7              198.8
Spread at SS (ps)                     17.6               14.3
Setup WNS at SS (ps)                 +24.4              +30.8
Hold at FF (ps)                       +7.9               +8.4
============================  ===============  ==================

4. Result
=========

Both chains hold 6,577 flops. No synchronizer stands in the tile, so the rule
that no chain ends on a synchronizer's first stage had nothing to move. The
placement stage with the chains gave these lines::

  FLOW: scan stitch: 13154 flops, 1237 clock groups, 446 behind gates
  FLOW: scan stitch: 2 chains of 6577 and 6577 flops
  FLOW: 4_place wns_ps 9.4 tns_ps 0.0 hold_ps 11.0
  FLOW: 4_place loop_slack_ps 9.4 longest_net_um 13.1 net _006819_

The placed setup slack fell from +41 to +9 ps with the SI loads, the port
buffers and the timed shift paths, and came back to +31 ps after the clock
tree and repair. The loop report no longer counts gated clock nets as the
loop's longest net, which had read 101.7 um for a head register's clock.

5. Open items
=============

The project's floorplan check traces chains through buffers by taking the
first buffer on a net without an SI pin. Design and hold repair put buffers
between QN and the next SI beside functional buffers, so that trace reads
both chains as open, 926 and 267 flops in on the placement DEF and 626 and
194 on the final DEF. With ``scan_chains`` now set, the check fails on them.
The shift simulation of the routed netlist passes both chains
(``runs/tile_route_1.rst``).
