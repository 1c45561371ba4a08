===========================================
Top placement 2: outline for the final tile
===========================================

1. Setup
========

The netlist was ``synth-4`` (21,221 cells, 3,813 um2, the tile timed by its
SS view). The tile views were those of tile placement 4 (124.2 x 118.8 um).
The block outline became 561.6 x 432.0 um (1.30:1), the array was placed
against the north edge, and the south band took the remaining 49.5 um.
Channels, blockages and straps were as in run 1.

2. Result
=========

The summary lines of the run were these::

  FLOW: 3_global_place wns_ps -1665.5 tns_ps -139953.5 hold_ps -18.8
  FLOW: 3_place wns_ps -20.8 tns_ps -106.8 hold_ps -19.0
  FLOW: 3_place cells 39123 taps 14032
  Design area 183200 um^2 76% utilization.

Two registers failed, as listed below.

=============================================  =========  ====  =======  ===========
Register (start)                               Slack ps   Ends  Buffers  Distance um
=============================================  =========  ====  =======  ===========
``g_input[11].input_data`` (tile 11 clock)       -20.8       3       19          479
``g_group[2].held_data`` (``beat_valid[8]``)     -20.5       5       24          314
=============================================  =========  ====  =======  ===========

The global-route estimate ended with 7,466 gcell edges over capacity, 5.9%
of the die above 100%, and the tightest area at (434.3, 51.3) um, the
south-west corner of tile 3. The overflow was on the horizontal layers::

  M4    2176860   536459   24.64%   1 / 0 / 1575
  M6    1476712   335330   22.71%   3 / 0 / 5697

3. Diagnosis
============

Timing met the placement goal of -42 ps, on the same drain paths as run 1.
Tile 11's drain reaches its top input register over 479 um in one cycle,
which takes 588 ps of buffers. The overflow lies where the drains of column 3
turn west in the band. The band's M6 straps at the tile's 4.32 um pitch take
18% of the M6 tracks there.

4. Follow-up
============

Run 3 removed the rows in the channels between columns, and run 4 thinned
the band straps.
