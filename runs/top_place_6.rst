=================================================
Top placement 6: seven tiles, column drain merge
=================================================

Run 6a placed the seven-tile floorplan with the tile's views of its
placement. Runs 6b and 6c placed it with the views of the routed tile,
which has its own clock tree.

1. Setup
========

The RTL was changed in the top's own units before these runs:

* ``drain_merge`` takes its first select level by column. Tiles ``c``,
  ``c + 4`` and ``c + 8`` share one register at the foot of column ``c``,
  and the second level selects among the four columns.
* ``drain_arbiter`` counts grants from the grant register instead of the
  grant decision, so no path runs from the 12-way owner ready into the grant
  adders. The outstanding flags lag by one more grant, and a tile needs one,
  two or three outstanding beats for the next grant depending on the grants
  in flight.
* Each top unit takes its own registered copy of the synchronized compute
  reset. The readies and ``drain_valid`` still fall at the first edge of the
  synchronized reset, from the synchronizer's output.
* ``weight_bcast`` passes the weight credit pulses of rows 1 and 2 through a
  register at the column's foot, and ``sequencer`` passes every tile's
  ``bank_update`` through one, with the accept flag delayed to match.
* ``drain_skid`` resets its output control fields (``drain_last`` and
  ``drain_tile``).

The netlist was synthesized with ``N_TILES`` = 7 by the project's synthesis
script, with the tile timed by its SS view of 97.2 x 145.8 um. The table
below compares it with the sizing run of the earlier RTL, which had the tile
as a black box.

=========================  ============  ============
Figure                     synth-n7      synth-n7b
=========================  ============  ============
Cells (top's own)                15,062        16,141
Cell area (um2)                 2,758.3       2,989.1
Registers                         6,679         7,232
WNS at synthesis (ps)               0.0         -25.5
=========================  ============  ============

The four column registers replace two row groups at this size (522
registers), and the reset copies, foot registers and arbiter flags add 31.
The synthesis WNS is the sequencer's reset copy, whose fanout the placement
buffers.

The floorplan holds two rows of four tiles, and the north-east slot stays
empty and has no rows. Its figures are these:

==========================  ==========================================
Item                        Value
==========================  ==========================================
Die                         453.6 x 345.6 um (1.31:1)
Tile pitch                  108.864 x 157.632 um
Channels                    11.664 um between columns, 11.832 um
                            between rows
South band                  38.9 um from the die edge to the tile halo
West band                   14.3 um to the channel of column 0
Rows for the top's cells    36,892 um2
Top cells and taps          4,343 um2 (11.8% of the rows)
Bump pads                   126 per rail, 567 VDD and 546 VSS feed points
==========================  ==========================================

The die is the tile array, the two bands and the core margins. The top's
cells take 4,030 um2 after placement, against 36,892 um2 of rows, so the
area margin is far above 5%.

2. Result
=========

The summary lines of run 6a were these::

  FLOW: 3_global_place wns_ps -1486.2 tns_ps -13866.0 hold_ps -18.4
  FLOW: 3_repair_design wns_ps -291.8 tns_ps -4545.0 hold_ps -18.5
  FLOW: 3_place wns_ps 135.6 tns_ps 0.0 hold_ps -18.5
  FLOW: 3_place cells 26088 taps 10738
  FLOW: 3_place congestion_markers 0

The global route estimate began with 7,944 gcell edges short of tracks and
ended with none. The table below compares run 6a with runs 4 and 5.

==============================  ========  ========  ========
Figure                          Run 4     Run 5c    Run 6a
==============================  ========  ========  ========
Tiles                                 12        12         7
WNS (ps)                           -56.1     -50.7    +135.6
TNS (ps)                          -241.1     -70.9         0
Hold at ideal clocks (ps)          -18.8     -18.7     -18.5
Gcell edges over capacity          2,558         3         0
==============================  ========  ========  ========

The worst path now runs from the drain merge's reset copy
(``drain_rst_n``) through 22 buffers to the arbiter's grant counts, with
135.6 ps to spare.

3. Diagnosis
============

The column grouping keeps every tile's 256-bit drain within its own column
up to the column register, so only four buses cross the band. With two rows
the longest tile-to-band path is about 150 um shorter than before, and the
registered grant count and the per-unit reset copies take away the two
paths that remained in run 5.

4. Views of the routed tile
===========================

The tile's routed layout gives views with a clock pin of 2.5 fF and a
clock tree path of 163 to 243 ps at SS. They were written in a scratch
folder by the tile's own view script, from an intermediate routed tile. Its
outputs now leave about 180 ps later than its clock pin, so every path that
leaves a tile is that much longer at ideal clocks. The table below gives the
two placements with these views.

==============================  ========  ========
Figure                          Run 6b    Run 6c
==============================  ========  ========
WNS (ps)                          -149.3     +92.8
TNS (ps)                         -1044.3         0
Gcell edges over capacity              0         0
Cells (without taps)              24,922    24,145
==============================  ========  ========

In run 6b every failing end was a tile chain's ``scan_in`` or ``scan_out``
port, which the floorplan of run 6a put on the west edge near the corner.
The tile's ``scan_out`` leaves it about 500 ps after its clock pin, and the
far tiles' ports were 250 ps of wire away, against the 40% port budget that
the functional mode gives scan ports too. Run 6c places each tile's chain
ports on the edge nearest the tile's own scan pins, at the channel west of
its column: the north edge for the top row and the south edge for the rows
below it, with column 0's lower tiles kept on the west edge. This is the
committed floorplan.

5. Not run
==========

The sign-off command's early check, static IR analysis and DRC were not run
on this placement. ``check_placement`` passed. The floorplan target check
of the project fails on this DEF, because it expects 12 tiles in three rows
of four. The top's flops are not yet swapped to their scan twins.
