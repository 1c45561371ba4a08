.. ----------------------------------------------------------------------------
.. make_signoff_1.rst : make signoff in the clean clone of CI 1
.. ----------------------------------------------------------------------------

=====================================
make signoff 1: clean clone
=====================================

1. Run
======

In the clone of runs/ci_1.rst, whose ``build/`` CI had filled from an empty
folder, ``make -j2 signoff SIGNOFF_JOBS=8`` ran the tile's sign-off and the
project's own checks, and stopped after the tile's run on the flat timing
miss. ``make -k -j2 signoff SIGNOFF_JOBS=8`` then ran the top's sign-off and
the rest. ``-k`` lets every check run past a failure, so that one call
gives every verdict.

2. Verdicts
===========

The verdicts are listed below.

===============================  ===============================================
Check                            Verdict
===============================  ===============================================
Tile sign-off, whole             ``SIGNOFF PASS galago_tile: 25 passed`` (26 min)
Top sign-off, whole              ``SIGNOFF PASS galago_pea: 28 passed`` (49 min)
Flat timing, SS                  FAIL, setup -3.3 ps (listed in signoff/pending)
Flat timing, FF                  PASS
Equivalence, tile and top        PASS, PASS
Scan shift, tile and top         PASS, PASS (from the CI run, up to date)
Vt mix                           PASS, 7.2% and 5.4% SLVT
Four-state reset check           PASS at both levels
===============================  ===============================================

The lock item was N/A in both sign-off runs, because the clone has no lock
folder beside it. In the project's own checkout it passes
(runs/tile_signoff_3.rst, runs/top_signoff_2.rst), and the layouts are the
same byte for byte (runs/ci_1.rst, section 3).
