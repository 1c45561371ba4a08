.. ----------------------------------------------------------------------------
.. grade_1375.rst : closure of the 1.375 GHz grade at 727 ps
.. ----------------------------------------------------------------------------

=====================================
Closure of the 1.375 GHz grade
=====================================

1. Runs
=======

The grade runs the compute clock at 727 ps with the RTL, testbench,
outline, grid, spare clusters and scan structure of the 1.2 GHz grade
(doc/plan.rst, section 14). Its layouts are built by ``make GRADE=1375``
in ``build/1375``. The runs below decided something, in the order they
ran. Slack is in ps and comes from the flow's own reports on the router's
extraction (tile) or OpenROAD's extraction (top), unless the sign-off is
named.

===============  ==========  ==================================================================
Run              Level       Change and result
===============  ==========  ==================================================================
tile-1375-a      tile        trial: synthesis at 727 ps, the 1.2 GHz settings; routed +18.3 /
                             hold +10.0, 70.3% of the rows; pins set by the placer
tile-1375-b      tile        setup repair limited to the same footprint, then power recovery
                             after repair: no cell given back, 70.2%; not taken
top-1375-a       top         on tile-1375-a's views; routed +15.7 / hold +11.6; pins set by the
                             placer
lef-1            both        LEF comparison with the 1.2 GHz views: FAIL, 418 differences in the
                             tile and 830 in the top, every one a pin
tile-1375-c      tile        pins copied from the 1.2 GHz floorplan; routed +16.2 / hold +9.6,
                             70.9%; taken
top-1375-c       top         pins copied, on tile-1375-c's views; routed +2.9 / hold +11.1; taken
lef-2            both        LEF comparison: PASS at both levels
signoff-1        both        whole sign-off runs from ``8b8e08d``: SIGNOFF PASS at both levels
                             (section 5); routed floorplan check FAIL on the tile's 70.9%
release-1        both        release runs; the top's first was stopped by the out-of-memory
                             killer beside the 1.2 GHz top's run and flat timing, and passed
                             again (runs/release_7.rst)
===============  ==========  ==================================================================

2. Tile
=======

2.1 First placed figures
------------------------

The trial synthesis at 727 ps gave 48,307 cells and 7,711.2 um2 (1.2 GHz:
48,095 and 7,688.0 um2), with 9.9% SLVT against 6.2%. The synthesis
estimate read -74.6 ps, against -75.6 ps at 833 ps for the 1.2 GHz tile,
which closes after placement. The trial placement in the 1.2 GHz outline,
with scan flops, clock gates, OCV and the 20 ps setup uncertainty in, held
9,252 um2, 67.4% of the rows by the floorplan check with spare cells
counted.

The entry update's self-loop (``entry_sum_q`` through the hit select and
the 24-bit add back to itself) was measured first. It read +11.8 ps at
placement, so no lever but the RTL was needed for it. The worst paths of
the placed trial by class were as follows.

=======================================  =========  ==========================================
Class                                    Slack      Worst endpoint
=======================================  =========  ==========================================
Multiplier (operand to product)          -39.6      ``u_mul.product_q[252]``
Queue head valid (next-head compare)     +10.1      ``u_queue.head_valid_q``
Accumulate loop and entry self-loop      +11.8      ``g_entry[].entry_sum_q[22]``
Queue head hit vector                    +27.4      ``u_queue.head_hit_q[]``
Decoder                                  +26.3      ``u_decoder.group_base_q[]``
Weight buffer                            +26.7      ``u_weight.count_q[]``
Drain packing and slot queues            +28.2      ``u_drain.outstanding_q[]``
Crossbars and ports                      above +32  not among the 300 worst endpoints
=======================================  =========  ==========================================

The multiplier is the only class that misses. Its worst path runs from a
weight operand register through the multiplier's full adders to the
product register, with LVT full adders (``FAx1``) mixed among SLVT
majority cells.

2.2 Attempts
------------

The levers were taken in the plan's order. The placement stage's setup
repair and the post-tree repair swap cells to SLVT of the same footprint
first, and the multiplier, the loop and the tag compare closed with them.
The routed trial (tile-1375-a) read +18.3 ps at SS and +10.0 ps of hold
at FF, with the loop at +33.5 ps and its longest net 12.8 um, 18.4% SLVT
and 0 router markers. Every scripted register kept its site
(``check_sites.py``). Its sign-off run was stopped after the layout and
timing checks, all of which passed, because the pins had to change
(section 4).

The rows came out at 70.3%, over the 68% target. After the clock tree the
trial read -91.5 ps, and the setup repair then upsized 5,294 cells and
swapped 11,394 to SLVT, and added 1,299 buffers and 536 hold cells, which
took 366 um2. Run tile-1375-b limited that repair to the same footprint
and then ran power recovery on every path with slack. The result equalled
tile-1375-a's to the cell after the footprint limit, and the recovery
changed no cell. The reason was not traced. Neither change was kept.

The tile taken (tile-1375-c) has the 1.2 GHz pins. It read -2.9 ps at
placement (loop -0.5 ps), -120.2 ps after the tree, +4.5 ps after the
tree's repair, -18.5 ps at global route and +16.2 ps routed, with +9.6 ps
of hold at FF. The loop reads +22.3 ps with its longest net 18.0 um. The
tree's skew is 16.5 ps, so the drop after the tree is not skew. The
clock gates are reached 126 ps before their last registers, and the
repair spends its area on the paths that this latency shortens.

===================================  ==============  ==============  ==============
Figure                               1.2 GHz tile    tile-1375-a     tile-1375-c
===================================  ==============  ==============  ==============
Setup, SS, routed (flow)             +36.5           +18.3           +16.2
Hold, FF, routed (flow)              +9.0            +10.0           +9.6
Accumulate loop slack                +36.5           +33.5           +22.3
Loop's longest net                   17.8 um         12.8 um         18.0 um
Cells                                52,781          56,578          57,450
SLVT share                           8.4%            18.4%           18.4%
Utilization, spare cells counted     68.0%           70.3%           70.9%
===================================  ==============  ==============  ==============

The utilization is a listed miss (``utilization_tile_1375`` in
signoff/pending). The floorplan check's bound of 70% fails on it. The
next lever is the latency to the clock gates, which the plan leaves
within about 20 ps.

3. Top
======

3.1 First placed top
--------------------

The first top (top-1375-a) was placed and its tree built on the grade's
tile views, with the tile's 400 ps outside its ports and the 1.2 GHz
placement of the skid counter and chains. Its worst paths by class after
the tree's repair are given below. No row-crossing class (drain from
row 1, pacing ready, weight broadcast) missed by more than 36 ps (5% of
727 ps), so no register stage was added to the RTL, and the skid and
credit depths and the workload figure stand.

======================================  ===========  ===========  ==================================
Class                                   top-1375-a   top-1375-c   Endpoint
                                        after tree   after tree
======================================  ===========  ===========  ==================================
Drain arbiter, inside the merge         -38.9        -55.7        ``u_arbiter`` beat counts
Pacing ready (``act_ready``)            -17.9        above +50    port
Functional ``scan_out``                 -3.3         +9.3         ports
``drain_ready`` to the skid counter     +5.7         +8.6         ``u_skid.count[]``
Drain from the tiles (rows 0 and 1)     +38.6        above +50    ``g_input[].input_data[]``
Weight broadcast                        +46.5        above +50    tile pins ``wgt_data[]``
======================================  ===========  ===========  ==================================

The arbiter's beat counts sit inside the drain merge and closed in the
route stage's repair. Routed, top-1375-c reads +2.9 ps at SS in the
flow's report and +11.1 ps of hold at FF. Its worst routed classes are
``drain_ready`` to the skid counter (+3.2 ps), the skid's output control
(+5.4 ps), ``scan_out`` (+25.8 ps) and the drain from the tiles
(+31.5 ps). The flow's routed report of the 1.2 GHz top read 15 ps less
than its sign-off in 2.0 (+9.3 ps against +24.1 ps).

4. Pins
=======

The first layouts of the grade took their pins from the pin placer, which
places them by the netlist, so the grade's LEF abstracts differed from
the 1.2 GHz ones in every signal pin (``make lef-compare``, run lef-1)::

  pin act_credit PORT: M5 RECT 34.176 0 34.2 0.084 -> M3 RECT 23.4 0 23.418 0.037
  FAIL lef-compare build/galago_tile/views/galago_tile.lef build/1375/galago_tile/views/galago_tile.lef: 418 differences
  FAIL lef-compare build/galago_pea/views/galago_pea.lef build/1375/galago_pea/views/galago_pea.lef: 830 differences

The grade's floorplan now replaces each signal pin by the pin of the
1.2 GHz floorplan's DEF at both levels (``flow/common/pins.tcl``), and
both comparisons pass (run lef-2). The check was also seen failing on a
copy of the tile LEF with one pin moved by one track
(``tests/lef/test_lef_compare.py``).

5. Sign-off
===========

Both levels were signed off whole from commit ``8b8e08d`` in a clean
checkout (runs/release_7.rst), beside the 1.2 GHz grade. The figures of
the whole runs are given below, in ps unless a unit is named, with the
1.2 GHz grade of the same runs for comparison.

=======================================  ==============  ==============  ==============  ==============
Figure                                   Tile 1.2 GHz    Tile 1.375 GHz  Top 1.2 GHz     Top 1.375 GHz
=======================================  ==============  ==============  ==============  ==============
Verdict (checks passed)                  PASS (27)       PASS (27)       PASS (29)       PASS (29)
Setup, SS, func                          +36.8           +24.1           +60.4           +11.8
Setup, TT / FF, func                     +200.7 /        +101.8 /        +165.3 /        +108.3 /
                                         +248.9          +137.0          +221.9          +162.0
Hold, FF / SS                            +9.0 / +28.4    +9.6 / +29.8    +12.0 / +26.5   +11.9 / +28.2
Setup, SS, shift                         +2683.5         +2718.3         +599.6          +466.1
Tree latency (mean) / skew, SS           193.5 / 16.3    193.8 / 23.5    510.1 / 51.9    508.5 / 59.9
Power at TT on the workload              19.59 mW        23.07 mW        146.97 mW       173.05 mW
Static IR drop, worst rail               0.41%           0.41%           0.83%           0.97%
Wire length                              417,803 um      440,950 um      589,279 um      602,024 um
=======================================  ==============  ==============  ==============  ==============

The tile's worst SS path at 727 ps is the accumulate loop from a queue
head's hit flag to a bank entry's sum (``head_hit_q[2]`` to
``entry_sum_q[22]``), as at 1.2 GHz. The top's worst is ``drain_ready`` to
the skid counter ``u_skid.count[3]`` at every corner, the class that read
+3.2 ps in the flow's routed report. The project's flat timing reads
+11.8 ps of setup at SS and +9.5 ps of hold at FF, with 606.5 ps of
insertion and 24.3 ps of skew in a tile and 103.4 ps across the block at
SS, all within the caps of 650, 60 and 120 ps.

The tile's mutant 20 (bank 1's credit charged two while ``go`` is low)
survives the sign-off's mutant run at 727 ps, where the 1.2 GHz run
catches it with test=workload, so the tile's mutant figure is 93.3%
against 96.7%. The two runs differ only in the ratio of ``clk`` to the
fabric clock, which moves each layer's start against the compute clock.
Which difference hides the mutant was not traced. The testbench
is locked for this release, so the unit testbench of the credits
(``make unit-credit``) is the better test. It catches the mutant at any
period.

6. Not done
===========

- The utilization of the tile stays over 68%, as listed above. The
  latency to the clock gates was not changed.
- The first placed top's classes were read on top-1375-a, whose pins the
  final top does not share. The final top's were read after its tree and
  routed, as in the table.
- No SLVT swap was scripted by hand. The repair stages chose every SLVT
  cell within the 32% cap.
- The top's levers of the plan for 727 ps (the drain merge's input
  registers clocked as late as the tiles' registers, and the skid counter
  and each chain's last flop beside their pins) were not used, because the
  top met 727 ps without them. Its worst path, ``drain_ready`` to the skid
  counter, is the one that the second lever would help.
