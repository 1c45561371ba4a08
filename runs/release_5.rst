.. ----------------------------------------------------------------------------
.. release_5.rst : release 2.0, new base layout with spare cells
.. ----------------------------------------------------------------------------

=====================================
Release 5: Galago-PEA 2.0
=====================================

1. Runs
=======

Release 2.0 is commit ``75bb80f``, the function of release 1.3 on a new
base layout of both levels with spare cells (runs/spares_1.rst). DRAIN_STALLS is part of the
RTL and the testbench (runs/bench_4.rst). Commit ``84cc76c`` was cloned
into a folder beside the project's own checkout, so that the locked limits
stand where the sign-off command looks for them, with ``build/`` a link to
an empty folder, and ``make -k -j2 signoff SIGNOFF_JOBS=6`` was started at
01:02. It built both levels and passed the tile's sign-off (27 checks).
While the top's sign-off ran, the review draw's survivor 102 got a better
test (``bfcd7a7``, testbench and runs/bench_4.rst only), so that make was
stopped, the checkout moved to ``bfcd7a7``, and ``make -k -j2 signoff
SIGNOFF_JOBS=6`` started again at 01:37. The layouts, which do not depend
on the testbench, stood as built. The make ran the sign-off command whole
on the tile and then on the top with the tile's report, and the project's
own checks, and ended at 02:50 with exit status 0. It wrote the figures
of ``runs/signoff.csv``, which ``3abba28`` commits.

In the same checkout the following ran, the release runs beside each other
and the hand-off beside the top's release run::

  signoff run signoff/galago_tile.toml --release -j 3 --out build/tile_release
  signoff run signoff/galago_pea.toml  --release -j 4 --out build/top_release
  make handoff HANDOFF_RUN=release_5
  make integrator-timing handoff-sdc-check

The release runs read ``runs/signoff.csv`` as the make had written it, the
same figures that ``3abba28`` commits. Between ``bfcd7a7`` and the release
commit ``75bb80f`` only ``runs/signoff.csv``, doc/plan.rst and
``signoff/pending`` changed. The build reads none of them. The sign-off
command reads the pending list. Its one row (section 5) was committed while
the top's release run went on, and the release checkout's list stayed
empty through both release runs. The row names a check of the project's
own, which the command does not judge. The top's release run read the
tile's report of the ``make signoff`` run, on the same GDS. The final DEF
of both levels equals byte for byte the one that the project's own
checkout built from the same scripts during the work (runs/spares_1.rst).

2. Verdicts
===========

The verdicts of every run are listed below.

=====================================  ==========================================================
Run                                    Verdict
=====================================  ==========================================================
Sign-off, tile (``make signoff``)      SIGNOFF PASS galago_tile: 27 passed
Sign-off, top (``make signoff``)       SIGNOFF PASS galago_pea: 29 passed
Scan shift, tile                       SCAN PASS, chains of 6,577 and 6,577 flops, 60 spare
                                       flops apart
Scan shift, top                        SCAN PASS, chains of 3,557, 3,558 and 215 flops, 32
                                       spare flops apart
Equivalence, tile / top                PASS, equivalent (15 s / 4 s)
Flat timing, SS / FF                   FLAT TIMING PASS: setup +24.8 / +224.7 ps, hold
                                       +16.8 / +9.0 ps
Vt mix                                 PASS: tile 8.4% of 52,781, top 6.3% of 30,742 SLVT
Four-state reset, tile / top           XPROP PASS at each
Floorplan check, tile / top            PASS, 23 and 36 lines (spare lines included)
Release run, tile                      SIGNOFF PASS galago_tile: 28 passed, record 16 of 16
Release run, top                       SIGNOFF PASS galago_pea: 30 passed, record 18 of 18
Hand-off (``make handoff``)            PASS: manifest of 36 files, 0 failures
Hand-off SDC check                     PASS: every port within 0.01 ps (largest 0.0002 ps)
Integrator timing                      PASS at both levels: views at most +0.1 ps (tile) and
                                       +0.2 ps (top) optimistic; AHB-Lite outputs 7.9 ps
                                       pessimistic at SS
CI on ``75bb80f``                      24 passed, 0 failed, 1 listed miss (``gate_tile``), 1,504 s
=====================================  ==========================================================

3. Figures
==========

The main figures of each level from the ``make signoff`` run are compared
below with release 1.3 (runs/release_4.rst). Slack and drop are the
sign-off command's, on its own extraction with 5% OCV, slack and skew in
ps. Cells are placed cells without fill and taps, spare cells apart.

=================================  =================  =================  =================  =================
Figure                             Tile 1.3           Tile 2.0           Top 1.3            Top 2.0
=================================  =================  =================  =================  =================
Setup slack, SS, func / shift      +39.4 / +2670.2    +36.8 / +2683.5    +52.1 / +557.1     +24.1 / +575.4
Setup slack, TT / FF, func         +188.5 / +237.8    +200.7 / +248.9    +151.0 / +210.0    +162.4 / +224.0
Hold slack, FF / SS                +8.8 / +29.2       +9.0 / +28.4       +9.0 / +17.7       +11.9 / +16.9
Clock latency (mean) / skew, SS    186.0 / 18.2       193.5 / 16.3       506.6 / 49.5       510.7 / 49.3
Flat insertion, max / skew         n/a                n/a                600.1 / 77.8       610.8 / 95.1
Static IR drop, worst rail         0.38%              0.41%              0.81%              0.83%
Power at TT, sustained workload    19.24 mW           19.59 mW           144.59 mW          147.35 mW
Design cells                       52,196             52,781             29,488             30,742
Spare cells                        0                  525                0                  280
Cell area, spares included         9,180.4 um2        9,284.3 um2        4,958.9 um2        5,194.1 um2
Utilization (tile, routed)         67.6%              68.0%              n/a                n/a
Hold cells (top)                   n/a                n/a                1,882              2,278
Wire length                        418,493 um         417,803 um         592,698 um         604,745 um
Line / branch coverage             99.37 / 99.22%     99.37 / 99.22%     99.25 / 98.89%     99.25 / 98.89%
Mutants caught, all / control      96.7 / 100%        96.7 / 100%        96.7 / 95%         96.7 / 95%
Crossings judged                   0                  0                  135                135
=================================  =================  =================  =================  =================

The power of the top includes its seven tiles. The block holds
7 x 53,306 + 31,022 = 404,164 placed cells, 3,955 of them spare. The
tile's power rises by 0.35 mW, 0.19 mW of it in the clock network, which
now also drives the 60 spare flops, and the block's by 2.76 mW.

Two slacks fall by more than 5 ps against 1.3. The top's SS setup falls by
28.0 ps, on bit 234 of tile 5's drain, whose repair chain on the new
placement takes a detour through the channel between the rows
(runs/spares_1.rst, section 3). The same detour shows in the top laid out
without spare cells. The flat SS setup falls from +39.4 to +24.8 ps on the
same path. The flat skew across the block rises from 77.8 to 95.1 ps and
the largest insertion from 600.1 to 610.8 ps, both within their limits.

4. CI
=====

The release commit ``75bb80f`` was cloned into an empty folder with no
sibling folders, and ``.ci/run`` ran with an empty ``HOME``. ``make ci``
ran the steps of 1.3 less ``bench_eco``, whose configuration left with
ECO 1, and two more, the floorplan check's spare test at each level. It
ended::

  MISS gate_tile: listed in signoff/pending (0 s)
  1 listed misses
  24 passed, 0 failed
  real    25m3.882s

Its final DEF and GDS of both levels equal those of the release checkout
byte for byte. The first CI run, on ``bfcd7a7`` (the release's sources
with an empty pending list), failed ``gate_tile`` on the tile's hold in
the flow's own report, as section 5 gives, and passed the other 24 steps
in 24 min 30 s.

5. Skipped, unmet and open
==========================

* frozen, rebuilt and faults are not applicable: the configurations freeze
  nothing, and no view and no project fault is listed. antenna: the kit has
  no antenna rules. macros and levels in the tile, which holds no macro.
* drc: the deck ran on 36 of 150 windows of the tile and 322 of 1,610 of
  the top. The full deck was not run.
* rtl: 126 of 39,729 compare points of the tile rest on random cycles.
* equiv and rtl compare with ``scan_en`` at 0, without the scan outputs.
* The sign-off's mutant draw holds no mutant in the drain stall logic. The
  review draw with seed 2, run outside ``make``, caught its one mutant there,
  and all 30 and 20 after the better test; 18 hand-made mutants of that
  logic were run on the bench (runs/bench_4.rst). No run reaches the upper
  halves of the CYCLES and DRAIN_STALLS counters.
* The AHB-Lite outputs' views read up to 7.9 ps less setup slack at SS than
  the layout (10.3 ps at 1.3); the cause is not traced.
* The hand-off SDC check ran at SS and FF, not at TT, and the integrator's
  check at SS setup, FF hold and TT setup.
* No metal-only ECO has been made with the spare cells yet, so the plan's
  account of how a spare flop is connected (doc/plan.rst, section 12.4) is
  not yet tried on a layout.
* ``signoff/pending`` lists ``gate_tile``. CI's gate on the routed tile
  (``scripts/route_gate.py``) reads the flow's own final report, which
  gives -1.4 ps of hold at FF on the scan hop from
  ``u_drain.drain_data_q[190]`` to the ``SI`` of
  ``g_bank[26].u_bank.evict_valid_q``. That report times the routed tile on
  the router's extraction with ``scan_en`` free. The route stage's repair
  had read +9.5 ps there and added no hold cell, and the sign-off's
  extraction reads every hold path at FF at +9.0 ps or more in both modes.
  1.3's tile read +1.7 ps in the same report. The first CI run on the
  sources of this release failed on it, and the row was added in
  ``75bb80f``. Raising the tile's hold margin would clear it, at the cost
  of laying the tile out again, which is left to the next base layout.
* No locked limit was found to misstate the requirements.
