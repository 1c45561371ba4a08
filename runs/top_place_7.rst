=====================================================
Top placement 7: scan chains stitched by clock branch
=====================================================

These runs take the top of release 1.1 (commit ``b70f3ce``) from its
placement stage with a new scan stitch, on the same netlist, floorplan,
power grid and tile views. Runs 7a to 7d differ from the placement or the
clock tree stage on; run 7t is a tile run. Every figure of a routed layout
below was read from that run's final netlist, from ``make scan-hops``
(``scripts/scan_hops.tcl`` at FF on the OpenROAD extraction of the final
database, classified by ``scripts/scan_hop_classes.py``) and
``scripts/hold_cells.py``, or from the sign-off command where a check is
named.

1. Where the shift hold cells came from
=======================================

The routed top of release 1.1 holds 5,630 hold cells, 3,907 of them on the
scan inputs of its own flops (3,904 between flops and 3 behind the scan
input ports). Each hop of a chain, from one flop's QN to the next flop's
scan input, was classified by the pair of clock branches that it joins.
The skew is the capture's clock arrival less the launch's, each the mean of
the early and late arrival at FF, so that it shows the tree and not the
derate; the wire is the Manhattan distance between the two flops.

=================================  =====  ==========  ==========  =======  ==============  ===========
Release 1.1 top, by branches       Hops   With cells  Hold cells  Capture  Skew, FF (ps)    Wire (um)
                                                                  later    min / max
=================================  =====  ==========  ==========  =======  ==============  ===========
scan input port to first flop      3      1           2           -        -               -
same clock gate                    2,520  30          30          1,259    -2.2 / 2.2      3,942
same leaf, no gate                 683    0           0           322      -1.4 / 1.1      1,147
gates or leaves on one column tap  3,659  3,313       3,682       1,830    -26.9 / 27.0    8,075
different columns                  185    159         189         99       -26.0 / 26.4    6,028
``hclk`` chain                     182    4           4           102      -1.6 / 1.4      450
total                              7,232  3,507       3,907       3,612                    19,643
=================================  =====  ==========  ==========  =======  ==============  ===========

No top chain has a hop to or from a tile: the tile chains pass from their
own ports to the tiles, and their hold cells count under the scan ports
(18) in ``scripts/hold_cells.py``. The location order of 1.1 crossed from
one clock gate or leaf to another at 3,611 of its 7,049 ``clk`` hops
(32 gates and 73 leaves of ungated flops). A crossing needed a hold cell
whichever flop was the later: 1,801 crossings with the capture earlier
carried 1,697 cells, and 1,810 with the capture later 2,135. Hops behind
one gate or on one leaf carried 30 cells in 3,203.

The tile of release 1.1, classified the same way (no column taps, so every
hop between two branches is one class):

=================================  ======  ==========  ==========  =======  ================  ===========
Release 1.1 tile, by branches      Hops    With cells  Hold cells  Capture  Skew, FF (ps)     Wire (um)
                                                                   later    min / max
=================================  ======  ==========  ==========  =======  ================  ===========
scan input port to first flop      2       2           4           -        -                 -
same clock gate                    11,916  0           0           6,095    -4.6 / 6.4        40,716
same leaf, no gate                 406     0           0           186      -1.6 / 1.1        890
different branches                 830     177         185         404      -7.5 / 7.5        13,626
total                              13,154  179         189         6,685                      55,232
=================================  ======  ==========  ==========  =======  ================  ===========

The tile already keeps each gate's flops together (runs/tile_place_5.rst).
Its 446 gates and 79 leaves of ungated flops are cut into two chains, so
at least 523 of its 830 branch crossings stay under any group order,
and its skews across branches are a quarter of the top's. The tile carries
189 shift-path hold cells, 1,323 in seven copies.

2. Stitch by clock branch (run 7a)
==================================

The rule is written in doc/plan.rst, section 7, and implemented in
``flow/galago_pea/scan_stitch.tcl``: flops of one clock gate, or of the
register tree of one column's part of the band, or of ``hclk``, follow one
another in the shortest of seven strip snakes, and the groups follow one
another west to east. The stitch log of run 7a::

  FLOW: scan stitch: clk has 36 clock groups for 2 chains
  FLOW: scan stitch: hclk has 1 clock groups for 1 chains
  FLOW: scan stitch: chain 14 has 19 group crossings and 10614 um between flops
  FLOW: scan stitch: chain 15 has 16 group crossings and 9429 um between flops
  FLOW: scan stitch: chain 16 has 0 group crossings and 266 um between flops

The two ``clk`` chains hold 3,524 and 3,525 flops. The routed top of run
7a by the same classes:

=================================  =====  ==========  ==========  =======  ==============  ===========
Run 7a top, by branches            Hops   With cells  Hold cells  Capture  Skew, FF (ps)    Wire (um)
                                                                  later    min / max
=================================  =====  ==========  ==========  =======  ==============  ===========
scan input port to first flop      3      2           4           -        -               -
same clock gate                    5,926  151         151         2,954    -2.8 / 2.5      13,880
same leaf, no gate                 763    0           0           390      -1.1 / 1.1      1,503
gates or leaves on one column tap  353    104         105         185      -22.6 / 28.0    5,697
different columns                  5      3           4           1        -11.1 / 0.1     176
``hclk`` chain                     182    1           1           90       -1.3 / 1.6      284
total                              7,232  261         265         3,620                    21,540
=================================  =====  ==========  ==========  =======  ==============  ===========

Of the 37 crossings between the stitch's groups, 18 have the capture
earlier and carry 7 hold cells, and 19 have it later and carry 19. The
other cells stand on hops between leaves of one gate's or one column's
tree. Most of the 151 on hops behind one gate stand where the ECO stage's
12 ps margin, which it keeps for the scan input ports (doc/plan.rst,
section 8), is more than such a hop has. The scan wire grows by 10%
(19,643 to 21,540 um between flops), three links of about 280 um among
it, where a column's group ends at the north of the west band or a
channel and the next group starts in the south band.

The hold cells of the routed top by interface (``scripts/hold_cells.py``):

==================  =============  ======
Paths               Release 1.1    Run 7a
==================  =============  ======
Scan shift          3,904          265
Lanes               1,026          1,044
Internal            463            588
Weights             133            131
AHB                 73             67
Scan ports          18             18
Drain               13             12
Tile outputs        0              1
Total               5,630          2,126
==================  =============  ======

The top falls from 33,715 to 29,205 cells in the flow's final count. The
sign-off command on run 7a's layout (``--only
slack,electrical,sdc,corners,power,clocks``) passed all six checks with
setup +37.6 ps at SS (1.1: +26.8 ps) and hold +12.0 ps at FF (1.1: +12.0
ps). The block's power at TT on the sustained workload was 144.598 mW,
0.030 mW above 1.1's 144.568 mW; section 3 gives the cause.

3. Power and the clock tree's delay buffers (runs 7b to 7d)
===========================================================

The sign-off's power report gives each instance's power. Summed by kind of
cell over the top's own cells (the tiles count 134.696 mW in every run,
from the tile's own run):

=====================  ================  ================  ================  ================  ==================
Cells (count / mW)     Release 1.1       Run 7a            Run 7b            Run 7c            Run 7d
=====================  ================  ================  ================  ================  ==================
Scan flops             7,232 / 3.324     7,232 / 3.328     7,232 / 3.328     7,232 / 3.328     7,232 / 3.327
Clock tree buffers     573 / 2.698       585 / 2.595       585 / 2.596       585 / 2.594       584 / 2.644
Clock delay buffers    214 / 0.726       299 / 0.959       599 / 1.088       252 / 0.822       230 / 0.753
Hold cells             5,630 / 0.242     2,126 / 0.212     2,534 / 0.200     2,327 / 0.192     1,849 / 0.204
Other cells            2.882             2.808             2.801             2.786             2.790
Top's own cells        9.872             9.902             10.013            9.723             9.718
Block (sign-off)       144.568           144.598           144.709           144.419           144.414
=====================  ================  ================  ================  ================  ==================

The shift-path hold cells sit on QN nets whose flops toggle with the data,
but their 3,600 fewer cells saved only 0.03 mW. Run 7a lost more than
that in the clock: with the new scan nets, repair and legalization after
the stitch left the flops a little apart from 1.1's, the tree builder's
leaves then made 125 sink groups instead of 112, and the tap balance
(section 10.1 of doc/plan.rst) padded 132 chains of delay buffers, 299
buffers in all, each carrying the clock at 1.2 GHz. Three changes were
tried from run 7a's placement:

* Run 7b: ``BUFx2`` in place of ``BUFx4`` as the delay cell. Each gave
  half the delay, the balance took 599, and the block rose to 144.709 mW.
  Hold at FF fell to +3.4 ps. Not taken.
* Run 7c: the balance rounds after the first padded every group that lacked
  more than 5 ps by at least one buffer (``max(1, ...)``), so a group 6 ps
  early ended about 18 ps late. Rounded to the nearest whole buffer, such a
  group is left as it is: 252 delay buffers, 144.419 mW, setup +29.5 ps,
  hold +12.0 ps at sign-off.
* Run 7d: run 7c with leaves of up to 32 sinks instead of 24
  (``clock_cluster_size``). Each leaf is a group of its own in the balance,
  and 112 groups took 230 delay buffers: 144.414 mW, setup +51.5 ps,
  hold +8.8 ps at sign-off, 28,905 cells in the flow's final count, 1,849
  hold cells, 212 of them on shift paths.

Run 7d was taken. On its layout the sign-off command passed slack, power,
electrical, clocks, sdc and corners (two partial runs), and flat timing at
FF with the release 1.1 tile passed with setup +209.9 ps and hold +8.7 ps,
skew 65.6 ps across the block and 16.5 ps in each tile (run 7c: +217.4
and +8.7 ps). Its hold at the top's sign-off is 3.2 ps below 1.1's; the
flat hold, which the tiles set, is the same.

4. The tile (run 7t)
====================

Run 7t took the release 1.1 tile from its placement with its ungated flops
grouped by 20 um bins instead of one unit each, so that they too follow one
another on a chain. The stitch formed 484 groups (446 gates and 38 bins).
The routed tile held 286 shift-path hold cells against 189, 938 hold cells
in all against 716, and the flow's final report read hold at FF of -6.7 ps
against +1.7 ps. The hops between branches fell from 830 to 700 but carried
261 cells against 185: the new order moved flops, the tree builder formed
other leaves, and more crossings landed on leaves with a later capture.
The tile's stitch is therefore left as in release 1.1, and its layout is
unchanged.
