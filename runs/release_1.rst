.. ----------------------------------------------------------------------------
.. release_1.rst : release 1.0, the release runs of both levels
.. ----------------------------------------------------------------------------

=====================================
Release 1: Galago-PEA 1.0
=====================================

1. Runs
=======

Release 1.0 is commit ``b7a46b4``. Its tree is the one on which
``make -k signoff`` ran from a clean checkout beside the locked limits
(runs/make_signoff_2.rst, started at ``734dbe4``; the commits between
change records, documents, the layout picture and ``signoff/pending``),
with the figures that run wrote into ``runs/signoff.csv``. In that
checkout the sign-off command then ran with the release bars on both
levels, with an empty ``signoff/pending``::

  signoff run signoff/galago_tile.toml --release -j 6 --out build/tile_release
  signoff run signoff/galago_pea.toml  --release -j 6 --out build/top_release

The top's run read the tile's report of the ``make signoff`` run, on the
same GDS.

2. Verdicts
===========

The verdicts are listed below.

=====================  ============================================================  ========
Run                    Verdict                                                       Time
=====================  ============================================================  ========
Tile, release          ``SIGNOFF PASS galago_tile: 28 passed``                       22 min
Top, release           ``SIGNOFF PASS galago_pea: 30 passed``                        46 min
=====================  ============================================================  ========

In both runs lock, goals and record passed: the project's copies equal the
locked files, the outline goals hold, and every main figure lies within 2%
of ``runs/signoff.csv``. The figures are those of runs/make_signoff_2.rst.

=====================================  ==============  ==============
Figure                                 Tile            Top
=====================================  ==============  ==============
Setup slack, SS (ps)                   +39.4           +19.4
Hold slack, FF (ps)                    +8.8            +8.1
Static IR drop, VDD / VSS              0.36 / 0.38%    0.77 / 0.81%
Power, sustained workload, TT (mW)     19.24           145.19
Die area (um2) and aspect              14,171.8        156,764.2, 1.3125
Mutants caught, all / control          29/30, 20/20    29/30, 18/20
Line / branch coverage                 99.37 / 99.22%  99.45 / 99.14%
=====================================  ==============  ==============

The tile's bank accumulation loop, as its placement stage reports it,
had a worst slack of +9.4 ps and a longest net of 13.1 um (``_006819_``)
after placement, and +77.2 ps and 14.1 um after routing.

3. Skipped and unmet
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

4. Hand-off and the integrator's timing
=======================================

``make handoff HANDOFF_RUN=release_1`` in the same checkout wrote 30 files
and its manifest::

  PASS handoff manifest: 30 files, 0 failures, build/handoff/MANIFEST.txt

The manifest held the tile's LEF and Liberty views to the files that the
top's sign-off read, by their SHA-256.

``make integrator-timing`` read the top's LEF and Liberty into a wrapper
with the budgets of doc/integration.rst and compared each port group with
a session set up as the top's sign-off, at a tolerance of 2 ps. It failed
on all 20 group checks, which stands as a listed miss of the hand-off::

  Group   Dir    Setup SS views    layout     diff   Hold FF views    layout     diff
  act     in              157.4     130.2   +27.2*            34.9       8.5   +26.4*
  act     out             178.7     160.5   +18.2*            58.1      64.3    -6.2*
  drain   in               83.8      56.6   +27.2*            42.3      15.9   +26.4*
  ahb     out             917.7     880.1   +37.6*            44.2      52.8    -8.6*
  scan    out              73.7      51.4   +22.3*            48.0      56.4    -8.4*

The inputs read 24 to 27 ps more slack from the views at both corners.
The sign-off times each budget from the reference register's derated
arrival, and the wrapper's driving clock is ideal, so the derate on that
clock path is left out. The outputs read more setup and less hold slack,
because the views carry no OCV derate on their clock-to-output arcs.
doc/integration.rst gives the sign-off's port slack as the margin at the
boundary.

5. CI
=====

The release commit ``b7a46b4`` was cloned into an empty folder with no
sibling folders, and ``.ci/run`` ran with an empty ``HOME``. ``make ci``
ended::

  0 listed misses
  21 passed, 0 failed
  real    22m4.188s

Its final DEF and GDS of both levels equal those of the release checkout
byte for byte, the GDS too now that it is streamed without time stamps.
