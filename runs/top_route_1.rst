==========================================
Top clock trunk and routing 1: seven tiles
==========================================

1. Setup
========

The placements of top placement 6 were taken through the scripted clock
trunk, routing and fill of ``flow/galago_pea/cts.tcl``, ``route.tcl`` and
``final.tcl``. The clock network is built in three parts:

* A root buffer beside the ``clk`` pin and trunk buffers along the middle
  of the south band, one at each spine and none more than 100 um apart.
* A spine per column, in the west band for column 0 and in the channel
  west of the column for the others, with a tap buffer beside each tile's
  clock pin.
* A register tap per column at the trunk node of its spine. The register
  trees below the taps, behind every clock gate and on ``hclk`` are left to
  the tree builder.

The tree builder balances each listed net on its own, so the registers
behind a clock gate arrive later than the others by the gate and its tree.
The script therefore balances groups of sinks (a tile pin, the registers
behind one gate, the registers of one leaf buffer) with delay buffers ahead
of each early group. A tile pin counts with the tile's own insertion delay,
which the script reads from the clock tree paths of the tile's SS view.

The four variants are listed below.

=======  ==========================  ===================  ======================
Variant  Tile views                  Balance judged on    Tile chain ports
=======  ==========================  ===================  ======================
1a       placed tile, no tree        placement estimate   west edge (run 6a)
1b       placed tile, no tree        global routes        west edge (run 6a)
1c       routed tile, own tree       global routes        west edge (run 6b)
1d       routed tile, own tree       global routes        beside the tiles (6c)
=======  ==========================  ===================  ======================

Variant 1d is the committed flow. Its tile views were written in a scratch
folder by the tile's own view script from an intermediate routed tile, so
its figures are estimates until the tile is final.

2. Result
=========

The table below gives the four variants. Arrivals are read from the
extracted routed layout at SS, as the mean of early and late arrival.

=================================  ==========  ==========  ==========  ==========
Figure                             1a          1b          1c          1d
=================================  ==========  ==========  ==========  ==========
Delay buffers                             902         621         577         603
Hold buffers after the tree             7,751       7,616       7,332       7,199
Tile pins, routed (ps)             641 to 710  636 to 674    not read  322 to 341
Top registers, routed (ps)         693 to 729  588 to 661    not read  482 to 518
WNS, routed (ps)                        +87.1       +57.1      -135.0       +14.5
TNS, routed (ps)                            0           0      -898.2           0
Hold, routed (ps)                      -152.5       -90.7        +5.5        +1.8
Gcell edges over capacity                   0           0           0           0
Router DRC violations                       0           0           0           0
=================================  ==========  ==========  ==========  ==========

In variant 1d the insertion delay to the far north-east tile's pin (tile 6,
row 1, column 2) is 336.9 ps (314.1 ps early, 359.8 ps late), against the
380 ps budget. The seven tile pins lie within 19.2 ps of each other. The
top's registers lie within 36 ps, and their mean (497.4 ps) is 16 ps ahead
of the tile pins' mean plus the tile's own 178 ps. The antenna check found
no violations. Its summary lines were these::

  FLOW: tile clock latency 178.0 ps from its view
  FLOW: groups from 515.1 to 541.3 ps
  FLOW: 603 delay buffers
  FLOW: 4_cts wns_ps 24.5 tns_ps 0.0 hold_ps 5.1
  FLOW: 5_route drc_markers 0
  FLOW: 5_route wns_ps 14.5 tns_ps 0.0 hold_ps 1.8
  FLOW: 6_final antenna_nets 0

3. Diagnosis
============

With the placed tile's views (1a, 1b) the tile's clock pin carries
1,318.8 fF and no clock tree path. The tap buffer takes about 200 ps to
drive it, early and late arrival at the pin differ by about 200 ps, and
every other group is padded up to the taps. The insertion delay came to
about 660 ps, and hold failed by up to 152.5 ps on the tile interfaces and
the ports. Those views cannot judge the top's tree.

Placement estimates put the tile taps up to 70 ps from their routed
arrival (1a), so the committed flow judges the balance on global routes.

With the routed tile's views the tree meets hold, and the only setup
failures of 1c were the tile chain ports on the west edge. A tile's
``scan_out`` leaves it about 500 ps after the clock pin, and the far tiles'
ports were 250 ps of wire away. Run 6c moved each chain's ports beside its
tile, and 1d meets setup and hold at SS.

About 7,200 hold buffers are added after the tree in every variant, most of
them on port inputs. An input delay of 0 against the mean register arrival
gets no common path credit, so every lane and weight input bit needs hold
delay for the 5% derate on both clock paths. In 1d the tree, the delay
buffers and the hold buffers add 755 um2 to the 3,818 um2 of placed cells.

4. Open items
=============

* The figures of 1d rest on views of an intermediate tile. The flow must be
  run again on the tile's final views.
* Hold and setup were analyzed at SS only. The fast corner was not
  analyzed.
* The port hold budget needs a decision in the constraints, for example a
  minimum input delay that allows for the derate.
* Not run: the sign-off command, static IR analysis, the GDS merge (the
  tile's GDS and the merge rule for the top are not in place) and scan
  stitching of the top's flops.
