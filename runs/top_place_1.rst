=====================================
Top placement 1: first placed timing
=====================================

1. Setup
========

The first placement of ``galago_pea`` used the project's synthesis netlist
``synth-1`` (21,506 cells, 3,816 um2, the tile as a black box), the
functional SDC and the tile views of that time, with an outline of
124.2 x 113.4 um. The block outline was 561.6 x 421.2 um with a 54 um south
band. Every channel had a soft placement blockage, and the band straps were
at the tile's pitch (M5 2.16 um, M6 4.32 um). The stage ran timing-driven
global placement, design repair, setup repair and detailed placement.

2. Result
=========

The summary lines of the run were these::

  FLOW: 3_global_place wns_ps -1540.8 tns_ps -218233.3 hold_ps -18.5
  FLOW: 3_repair_design wns_ps -1072.6 tns_ps -121436.0 hold_ps -18.3
  FLOW: 3_place wns_ps -305.6 tns_ps -8744.4 hold_ps -19.0
  FLOW: 3_place cells 43802 taps 13781

All 103 failing endpoints were bits of one register,
``u_drain_merge.g_group[2].held_data``, launched from
``u_drain_merge.beat_valid[8]``. The worst path had 3 gates, 26 buffers
(655 ps), 334 ps of wire delay and 1,382 um of wire for a distance of
477 um. The global-route estimate left 4,473 gcell edges short of tracks,
and 6.4% of the die was above routing capacity.

3. Diagnosis
============

``drain_merge`` groups the tiles by row for its first select level, so the
group of row 2 takes tiles 8 to 11, whose drain pins lie 370 um apart. Each
tile's ``beat_valid`` gates 256 data bits of its own input register into the
group's OR tree, so one flop drives a buffer tree that spans half the die
before the select. Placement cannot bring the four input registers and the
group register together. The same grouping sends about nine tiles' 256-bit
drains horizontally through the south band to the middle, which is where the
estimate overflowed.

4. Follow-up
============

The tile outline grew to 124.2 x 118.8 um after this run, and the block
outline followed (run 2). A column grouping of the drain merge was tried in
run 5.
