.. ----------------------------------------------------------------------------
.. make_signoff_2.rst : make signoff from a clean checkout beside the lock
.. ----------------------------------------------------------------------------

==========================================
make signoff 2: clean checkout, lock judged
==========================================

1. Run
======

Commit ``734dbe4`` was cloned into a folder beside the project's own
checkout, so that the locked limits stand where the sign-off command looks
for them, with ``build/`` a link to an empty folder. ``make -k signoff
SIGNOFF_JOBS=6`` then built both levels from the RTL, ran the sign-off
command whole on the tile and on the top with the tile's report, and ran
the project's own checks. It started at 20:06 and ended at 21:41 with exit
status 0. The checkout was moved on to ``1a75f7e`` while the tile's run
went on; the commits between change only records, documents and
``signoff/pending``.

2. Verdicts
===========

The verdicts are listed below.

===============================  ==============================================================
Check                            Verdict
===============================  ==============================================================
Tile sign-off, whole             ``SIGNOFF PASS galago_tile: 27 passed`` (lock passed)
Top sign-off, whole              ``SIGNOFF PASS galago_pea: 29 passed`` (lock, levels, goals)
Feed points                      PASS, 567 VDD and 546 VSS points as the grid stage wrote them
Scan shift, tile and top         ``SCAN PASS``, and 3 top chains shift 128 bits
Equivalence, tile and top        PASS, both final netlists proved equal in 10 s and 4 s
Flat timing, SS                  ``FLAT TIMING PASS``, setup +22.4 ps, hold +18.1 ps
Flat timing, FF                  ``FLAT TIMING PASS``, setup +208.5 ps, hold +8.3 ps
Vt mix                           PASS, 7.2% SLVT in the tile, 7.4% in the top
Four-state reset check           ``XPROP PASS`` at both levels
===============================  ==============================================================

N/A items were frozen, antenna (the kit has no antenna rules), rebuilt and
faults (none listed) at both levels, macros and levels in the tile, and
record, whose figures the run wrote (``--record``).

3. Figures
==========

The main figures of both runs are given below.

==================================  ============  ============
Figure                              Tile          Top
==================================  ============  ============
Setup slack, SS (ps)                +39.4         +19.4
Hold slack, FF (ps)                 +8.8          +8.1
Static IR drop, VDD / VSS           0.36 / 0.38%  0.77 / 0.81%
Power, sustained workload, TT (mW)  19.24         145.19
Line / branch coverage              99.37 / 99.22%  99.45 / 99.14%
Mutants caught, all / control       29 of 30 / 20 of 20  29 of 30 / 18 of 20
Die area (um2)                      14,171.8      156,764.2
Die aspect                          n/a           1.3125
Placed cells                        52,196        34,963
Mean clock arrival, SS / FF (ps)    186.0 / 118.9  517.4 / 310.2
==================================  ============  ============

Both outline goals of the locked limits pass: the tile's die area is at
most 14,172 um2, and the block's is at most 156,765 um2 with an aspect of
1.3125 within 1.25 to 1.35. The flat run took the top's own mean as its
reference (517.4 ps at SS, ``u_drain_merge.g_input[1].input_data[153]``),
and its largest insertion delay was 608.3 ps, with 20.9 ps of skew within
each tile and 80.8 ps across the block at SS.

The routed top's DEF equals the one of runs/top_route_4.rst byte for byte.
The sign-off DRC deck ran on 36 of 150 windows of the tile and 322 of 1,610
of the top, as in earlier runs.
