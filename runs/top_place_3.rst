============================================
Top placement 3: column channels without rows
============================================

1. Setup
========

Run 2 was repeated with the rows removed in the three channels between the
columns, so that no repeater could stand there.

2. Result
=========

The table below compares the two runs.

==============================  ========  ========
Figure                          Run 2     Run 3
==============================  ========  ========
WNS (ps)                          -20.8    -589.5
TNS (ps)                         -106.8   -59,544
Cells (without taps)             39,123    47,443
Taps                             14,032     5,962
Gcell edges over capacity         7,466     1,032
Die above capacity (%)              5.9       5.2
==============================  ========  ========

The worst register was again ``u_drain_merge.g_group[2].held_data``, now
with 36 buffers and 840 ps of buffer delay. The tightest area moved to
column 0's channel beside the west band, at (27.4, 308.9) um.

3. Diagnosis
============

Repeaters in the column channels cause part of the overflow, because a
repeater there reaches the M7 buses over the tiles only through horizontal
jogs that the tiles leave no layer for. Without them, repair places the
repeaters of the long drain, credit and status nets in the bands and the row
channels, far from the straight line, and timing is lost by far.

4. Decision
===========

The channels between columns keep their rows under a soft blockage.
