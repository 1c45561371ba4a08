======================================
Tile placement 2: multiplier region
======================================

1. Change
=========

The multiplier output slices were moved from the full height of the west
strip (core fractions 0.27 to 1.00) to its lower part (0.27 to 0.62), next to
the index generator, to shorten the operand wires into the sixteen
multipliers. The netlist and every other setting were those of run 1.

2. Result
=========

The multiplier paths improved, and the rest of the tile did not follow. The
table below compares the two runs before setup repair.

============================================  ==========  ==========
Figure                                         Full strip  Lower part
============================================  ==========  ==========
WNS (ps)                                          -277.4      -293.6
TNS (ps)                                        -178,933    -209,348
Accumulate loop slack (ps)                         -63.9       -75.0
``operand_weight_q`` to ``product_q`` (ps)         -93.5   above -66
``product_valid_q`` to ``head_hit_q`` (ps)        -194.5      -141.0
============================================  ==========  ==========

With setup repair in the placement stage (run 3) the two came out within
5 ps of each other (+35.1 ps for the lower part, +39.8 ps for the full strip),
and the full strip left less of the die above the router's capacity (3.8%
against 4.7%).

3. Decision
===========

The full-height strip was kept. The multiplier operand paths are short of
neither placement, once setup repair runs.
