=====================================
Tile placement 3: setup repair placed
=====================================

1. Change
=========

Setup repair (``repair_timing -setup``) was added to the placement stage,
between design repair and detailed placement. The scripted registers are
FIRM, so the repair sizes, buffers and restructures the logic between them
and leaves the registers on their sites. The netlist was the quick synthesis
of run 1.

2. Result
=========

Repair closed every path of run 1, the flush read and the slot-ready round
trip included. The summary lines of the full-strip run were these::

  FLOW: 4_place wns_ps 39.8 tns_ps 0.0 hold_ps -5.5
  FLOW: 4_place loop_slack_ps 44.3 longest_net_um 65.6 net _013381_
  FLOW: 4_place cells 50743 taps 1652

The table below compares the placement stage before and after the change.

============================  ==========  ==========
Figure                         Run 1       Run 3
============================  ==========  ==========
WNS (ps)                          -277.4       +39.8
TNS (ps)                        -178,933           0
Accumulate loop slack (ps)         -63.9       +44.3
Cells (without taps)              49,642      50,743
SLVT share (%)                         -         6.6
Die above routing capacity (%)       3.7         3.8
============================  ==========  ==========

Every one of the 4,688 scripted registers kept its site and orientation,
which was checked against the generated placement in the DEF.

3. Notes
========

The repair rebuilt 212 logic cones, so equivalence of the placed netlist
takes longer to prove. Hold at SS is not meaningful before the clock tree and
was not repaired. The slack rests on estimated parasitics and ideal clocks,
so the paths of run 1 stay the first to watch after the clock tree and
routing.
