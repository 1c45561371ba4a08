=========================================
Top placement 4: sparser straps in bands
=========================================

1. Setup
========

Run 2 was repeated with the band and channel straps thinned: M5 at 4.32 um
instead of 2.16 um, and M6 at the 10.8 um mesh pitch instead of 4.32 um. The
tiles are fed through M7 straps onto their own M6 pins, so the band straps
carry only the current of the top's cells. This is the flow as committed.

2. Result
=========

The summary lines of the run were these::

  FLOW: 3_place wns_ps -56.1 tns_ps -241.1 hold_ps -18.8
  FLOW: 3_place cells 39536 taps 14032
  FLOW: 3_place vt_SL_pct 6.7
  Design area 183275 um^2 76% utilization.

The table below compares the run with run 2.

==============================  ========  ========
Figure                          Run 2     Run 4
==============================  ========  ========
WNS (ps)                          -20.8     -56.1
TNS (ps)                         -106.8    -241.1
Hold at ideal clocks (ps)         -19.0     -18.8
Gcell edges over capacity         7,466     2,558
Overflow edges on M6              5,697     1,905
Overflow edges on M4              1,575       514
Die above capacity (%)              5.9       4.9
==============================  ========  ========

The failing registers are those of run 2: ``g_group[2].held_data`` at
-56.1 ps (12 ends, 25 buffers, 986 um of wire for 214 um of distance),
``g_input[11].input_data`` at -37.9 ps and ``g_group[2].held_last`` at
-14.0 ps.

3. Diagnosis
============

The thinner straps cut the overflow to a third. The slack moved by 35 ps on
the same two drain paths, which is the spread of placement on paths that run
at the limit of one cycle, not an effect of the straps. A second round of
setup repair left the slack at -56.1 ps, and a repair that traded more area
for speed ended at -182.7 ps, so neither was kept.

4. Open items
=============

Placed WNS misses the -42 ps goal by 14 ps, and the estimate still
overflows. Both rest on the drain merge's row grouping (run 5). Hold is
repaired after the clock tree. The top's flops are not yet swapped to their
scan twins, which will cost about 18 ps a path and some area.

Not run on this placement: the sign-off command's early check (the design
description it reads did not exist yet), a static IR analysis of the grid,
and any DRC. ``check_power_grid`` passed on VDD and VSS, and
``check_placement`` passed.
