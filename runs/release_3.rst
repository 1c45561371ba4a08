.. ----------------------------------------------------------------------------
.. release_3.rst : release 1.2, scan chains ordered by clock branch
.. ----------------------------------------------------------------------------

=====================================
Release 3: Galago-PEA 1.2
=====================================

1. Runs
=======

Release 1.2 is commit ``74882cb``. Commit ``c69ba34`` was cloned into a
folder beside the project's own checkout, so that the locked limits and
the locked testbench stand where the sign-off command looks for them, with
``build/`` a link to an empty folder. ``make -k signoff SIGNOFF_JOBS=6``
then built both levels from the RTL, ran the sign-off command whole on the
tile and on the top with the tile's report, and ran the project's own
checks. It started at 05:16 and ended at 06:32 with exit status 0, and
wrote the figures of ``runs/signoff.csv``, which ``74882cb`` commits.
Between ``c69ba34`` and ``74882cb`` only the README, doc/plan.rst and
``runs/signoff.csv`` changed, which the build and the sign-off do not read.
In that checkout, moved on to ``74882cb``, the following ran::

  signoff run signoff/galago_pea.toml  --release -j 6 --out build/top_release
  signoff run signoff/galago_tile.toml --release -j 4 --out build/tile_release
  make handoff HANDOFF_RUN=release_3
  make integrator-timing handoff-sdc-check
  make scan-hops

The top's release run read the tile's report of the ``make signoff`` run,
on the same GDS.

2. Changes from 1.1
===================

The RTL and the testbench are unchanged, and so is the tile's layout: its
final DEF and GDS equal those of release 1.1 byte for byte. The top was
laid out again from its placement stage with three changes, whose runs are
recorded in runs/top_place_7.rst:

* The top's scan chains are stitched by clock branch (doc/plan.rst,
  section 7): the flops of one clock gate, of one column's register tree
  or of ``hclk`` follow one another, each group in the shortest of seven
  strip snakes, and the groups follow one another west to east.
* The tree stage's tap balance pads a group by the nearest whole number of
  delay buffers, and leaves one that lacks less than half a buffer, where
  it used to add at least one.
* The register and gate trees have leaves of up to 32 sinks instead of 24,
  since each leaf is a group of the balance (doc/plan.rst, section 10.1).

The top's final layout equals that of run 7d in runs/top_place_7.rst byte
for byte (its DEF). The figures of the top against release 1.1, each from
the ``make signoff`` run of its release:

=================================  ===================  ===================
Top figure                         1.1                  1.2
=================================  ===================  ===================
Placed cells (sign-off)            33,708               28,898
Cell area                          5,276.2 um2          4,884.4 um2
Hold cells                         5,630                1,849
Hold cells on scan shift paths     3,904                212
Lockup latches                     0                    0
Clock delay buffers                214                  230
Scan wire between flops            19,643 um            21,541 um
Group crossings in the chains      3,611                37
Chain lengths, ``clk``, ``hclk``   3,524, 3,525, 183    3,524, 3,525, 183
Wire length, routed                595,579 um           585,231 um
Power, block at TT                 144.568 mW           144.414 mW
Power, the top's own cells         9.872 mW             9.718 mW
Setup slack, SS (func / shift)     +26.8 / +551.4 ps    +51.5 / +561.5 ps
Setup slack, TT (func)             +161.5 ps            +150.6 ps
Setup slack, FF (func)             +214.8 ps            +209.7 ps
Hold slack, FF (both modes)        +12.0 ps             +8.8 ps
Hold slack, SS                     +16.6 ps             +18.4 ps
Flat timing, SS setup / hold       +26.8 / +16.6 ps     +39.4 / +18.4 ps
Flat timing, FF setup / hold       +214.9 / +8.7 ps     +209.9 / +8.7 ps
Insertion delay, any flop, SS      600.5 ps (tile 6)    599.9 ps (tile 5)
Skew across the block, SS          89.1 ps              77.8 ps
SLVT share (``make vt-mix``)       5.4%                 4.6%
Static IR drop, worst rail         0.81%                0.81%
=================================  ===================  ===================

The hold cells were counted by ``scripts/hold_cells.py`` and the hops,
scan wire and group crossings by ``make scan-hops`` on the final netlist
and database. The scan wire is the Manhattan distance between consecutive
flops; the new order takes 10% more, three links of about 280 um among it,
where a column's group ends in the north of a band and the next group
starts in the south. The block's power is the tiles' 134.696 mW, which is
the same in both, and the top's own cells. The tile's figures are those of
1.1: setup +39.4 ps, hold +8.8 ps, 19.24 mW, 52,196 cells.

The hold cells of the top by path:

==================  ======  ======
Paths               1.1     1.2
==================  ======  ======
Scan shift          3,904   212
Lanes               1,026   1,000
Internal            463     411
Weights             133     129
AHB                 73      77
Scan ports          18      15
Drain               13      5
Tile outputs        0       0
Total               5,630   1,849
==================  ======  ======

The top's shift hops by the clock branches they join (``make scan-hops``,
skews at FF):

=================================  =====  ==========  ==========  ==============
Class                              Hops   With cells  Hold cells  Skew min / max
=================================  =====  ==========  ==========  ==============
scan input port to first flop      3      2           4           -
same clock gate                    5,926  149         149         -2.6 / 2.5 ps
same leaf, no gate                 801    0           0           -1.7 / 2.8 ps
gates or leaves on one column tap  315    51          51          -12.3 / 13.6 ps
different columns                  5      4           7           -8.9 / 8.3 ps
``hclk`` chain                     182    1           1           -1.7 / 1.7 ps
total                              7,232  207         212
=================================  =====  ==========  ==========  ==============

Of the 37 crossings between groups, 16 have the capture's clock earlier
and carry 7 hold cells, and 21 have it later and carry 19. The group order
is chosen for wire, not for arrival, because the stitch runs before the
tree exists (doc/plan.rst, section 7). No lockup latch is used.

The top's setup slack rose by 24.7 ps and its hold slack at FF fell by
3.2 ps, under the 5 ps that would need a cause here. The worst hold end
moved from a register-to-register path of the drain skid to the lane 6
inputs (``act_data[424]`` into ``u_act_dist.g_lane[6].port_data[40]``),
which the ECO stage repairs to its own 12 ps margin on its own port
reference (doc/plan.rst, section 8). The flat hold at FF, which a path in
the tiles sets, is unchanged.

The top's setup slack fell by 10.9 ps at TT, from +161.5 to +150.6 ps,
and by 5.1 ps at FF, from +214.8 to +209.7 ps. At both releases the worst
end at TT and FF is a tile's ``scan_out[1]`` to its top port, timed
against the port's output budget. In 1.2 it is tile 5's (``scan_out[11]``,
+178.4 and +230.3 ps at TT and FF in 1.1, +150.6 and +209.7 ps now),
because the tree stage's balance gave tile 5's tap one more delay buffer
and tile 6's one fewer: on the global routes tile 5's tap arrives at 543.9 ps against
522.6 ps in 1.1 and tile 6's at 523.0 against 542.0 ps (the tree stage's
logs), and flat timing at SS puts tile 5's earliest flop 22.1 ps later.
The tap delays are whole buffers of about 24 ps. Tile 5's tap took the
extra buffer already in run 7a of runs/top_place_7.rst (541.3 ps), with the
new stitch and the 1.1 balance, so it came with the placement that the new
scan nets gave and not with the balance changes; tile 6's came down with
the rounding change (550.3 ps in run 7a, 521.9 ps in run 7c).

3. Verdicts
===========

3.1 Sign-off
------------

=============================  ===============================================================  ========
Run                            Verdict                                                          Time
=============================  ===============================================================  ========
Tile, ``make signoff``         ``SIGNOFF PASS galago_tile: 27 passed`` (lock passed)            19 min
Top, ``make signoff``          ``SIGNOFF PASS galago_pea: 29 passed`` (lock, levels, goals)     40 min
Tile, release                  ``SIGNOFF PASS galago_tile: 28 passed``                          25 min
Top, release                   ``SIGNOFF PASS galago_pea: 30 passed``                           40 min
=============================  ===============================================================  ========

The lock check passed in every run: none of the 8 locked files (the two
limits files and the testbench) was missing or changed. In both release
runs goals and record passed as well: the outline goals hold, and every
main figure lies within 2% of ``runs/signoff.csv``. The top's release run
gave setup +51.5 ps at SS and hold +8.8 ps at FF, as in the ``make
signoff`` run. The project's own checks of ``make signoff`` passed:

===============================  ==============================================================
Check                            Result
===============================  ==============================================================
Feed points                      PASS, 567 VDD and 546 VSS points as the grid stage wrote them
Scan shift, tile and top         ``SCAN PASS``, 2 tile chains and 3 top chains shift 128 bits
Equivalence, tile and top        PASS, both final netlists proved equal in 11 s and 4 s
Flat timing, SS                  ``FLAT TIMING PASS``, setup +39.4 ps, hold +18.4 ps
Flat timing, FF                  ``FLAT TIMING PASS``, setup +209.9 ps, hold +8.7 ps
Vt mix                           PASS, 7.2% SLVT in the tile, 4.6% in the top
Four-state reset check           ``XPROP PASS`` at both levels
===============================  ==============================================================

Flat timing took the top's own mean arrival as its reference (505.9 ps at
SS, 302.1 ps at FF). Its largest insertion delay was 599.9 ps (tile 5),
with 20.9 ps of skew within each tile and 77.8 ps across the block at SS.
Three mutants of the top survive, as in 1.1, and the coverage figures are
those of 1.1.

3.2 Hand-off SDC
----------------

``make handoff-sdc-check`` compared every port's arrival at inputs and
required time at outputs, by clock, side and edge, between the standalone
hand-off SDC and the sign-off SDC on the routed layout (largest
differences in ps)::

  Level        Mode   Corner    Ports   Times    Inputs   Outputs  Result
  galago_tile  func   SS          425    2228    0.0001    0.0001  pass
  galago_tile  func   FF          425    2228    0.0001    0.0000  pass
  galago_tile  shift  SS          425    2228    0.0001    0.0002  pass
  galago_tile  shift  FF          425    2228    0.0001    0.0000  pass
  galago_pea   func   SS          916    6008    0.0001    0.0003  pass
  galago_pea   func   FF          916    6008    0.0002    0.0001  pass
  galago_pea   shift  SS          916    6008    0.0001    0.0000  pass
  galago_pea   shift  FF          916    6008    0.0001    0.0002  pass
  PASS the hand-off SDC puts the sign-off's delays on every port within 0.01 ps

3.3 Integrator's timing
-----------------------

``make integrator-timing`` passed at both levels. The largest differences,
views less layout, over every group of both modes:

==========  ===========  =================  ===========================
Level       Check        Most optimistic    Most pessimistic
==========  ===========  =================  ===========================
Block       SS setup     +0.2 ps            -8.5 ps (AHB-Lite outputs)
Block       FF hold      +0.2 ps            -0.3 ps
Block       TT setup     +0.2 ps            -6.4 ps (AHB-Lite outputs)
Tile        SS setup     +0.0 ps            -0.5 ps
Tile        FF hold      +0.1 ps            -0.2 ps
Tile        TT setup     +0.0 ps            -0.5 ps
==========  ===========  =================  ===========================

The pin times of the two sessions agreed within 2.2 ps on every port and
within 0.9 ps on all but ``scan_in[0]``, as in 1.1. The layout sessions
agreed with the sign-off's own path list within 0.5 ps wherever it lists
the path. The AHB-Lite outputs stay the one group beyond 2 ps, pessimistic
by 8.5 ps at SS, with the cause not traced further (runs/release_2.rst,
section 3.3).

The views' slack of each group, which doc/integration.rst gives the
integrator:

=========  ==================  ==================  ==================  ==================
Group      Setup SS, in        Setup SS, out       Hold FF, in         Hold FF, out
=========  ==================  ==================  ==================  ==================
``act``    192.9 ps            171.2 ps            8.7 ps              69.3 ps
``wgt``    233.1 ps            266.0 ps            12.7 ps             96.5 ps
``drain``  82.1 ps             291.4 ps            11.2 ps             42.0 ps
AHB-Lite   1049.7 ps           876.7 ps            12.6 ps             57.1 ps
``scan``   171.9 ps            51.2 ps             14.4 ps             64.4 ps
=========  ==================  ==================  ==================  ==================

3.4 Manifest
------------

``make handoff HANDOFF_RUN=release_3`` wrote 34 files and their manifest::

  PASS handoff manifest: 34 files, 0 failures, build/handoff/MANIFEST.txt

4. Skipped and unmet
====================

The following items were not judged, or were judged on a part only.

* frozen: the configurations freeze nothing.
* antenna: the kit has no antenna rules.
* rebuilt: no committed view is listed, since no view is committed.
* faults: no project fault is listed.
* macros and levels in the tile, which holds no macro.
* drc: the deck ran on 36 of 150 windows of the tile and 322 of 1,610 of
  the top, and the full deck was not run.
* equiv: compared with ``scan_en`` at 0, and without the scan outputs.
* The hand-off SDC check ran at SS and FF, not at TT. The integrator's
  check ran at SS setup, FF hold and TT setup, not at SS hold or FF setup.
* The views are written in the functional mode alone, and the shift mode
  is timed from them as well.
* The group order of the top's chains does not follow the groups' clock
  arrivals, which are not known when the stitch runs. Its 37 crossings
  carry 26 hold cells.
* The tile's stitch was not changed: a tile run with its ungated flops
  grouped gave more shift-path hold cells (runs/top_place_7.rst, section
  4). The tile's 189 shift-path hold cells, 1,323 in the block, stay.
* 149 hold cells stand on hops behind one clock gate, where the ECO
  stage's 12 ps margin, kept for the port reference, is more than such a
  hop has.

5. CI
=====

The release commit ``74882cb`` was cloned into an empty folder with no
sibling folders, and ``.ci/run`` ran with an empty ``HOME``. ``make ci``
ran one step more than for 1.1, the test of the scan hop classifier, and
the equivalence steps under their new names, and ended::

  0 listed misses
  23 passed, 0 failed
  real    21m30.846s

Its final DEF and GDS of both levels equal those of the release checkout
byte for byte. An earlier CI run on ``be50a16`` (before the figures
commit) also passed 23 of 23, in 21 minutes.

6. Repeat on a new machine
==========================

Commit ``60221b5`` (the release's build inputs unchanged since
``74882cb``) was checked out beside the locked limits and testbench on a
new machine, with sign-off command 1.6d and ``build/`` a link to an empty
folder. ``make -k signoff SIGNOFF_JOBS=6`` ran from 15:19 to 16:48 with
exit status 0: ``SIGNOFF PASS galago_tile: 27 passed`` and ``SIGNOFF PASS
galago_pea: 29 passed``, the lock passing; ``SCAN PASS`` on the 2 tile and
3 top chains, equivalence PASS, ``FLAT TIMING PASS`` at SS and FF (FF
setup +209.9 ps, hold +8.7 ps), Vt mix 7.2% and 4.6%, ``XPROP PASS`` at
both levels. ``--record`` left ``runs/signoff.csv`` unchanged. Beside it,
``.ci/run`` on a fresh clone of ``60221b5`` with an empty ``HOME`` ended
``23 passed, 0 failed`` in 24 minutes, and its final GDS of both levels
equals that of the ``make signoff`` run byte for byte.

Each level's timing views are written one corner a session, from an SDC
without ``set_driving_cell`` (``flow/galago_tile/abstract.tcl``,
``flow/galago_pea/views.tcl``), as the sign-off command's notes now ask.
