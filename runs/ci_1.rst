.. ----------------------------------------------------------------------------
.. ci_1.rst : CI from a clean clone
.. ----------------------------------------------------------------------------

==============================
CI 1: clean clone, empty HOME
==============================

1. Run
======

The repository at commit ``9c9a6dd`` was cloned into an empty folder with no
``build/`` and no sibling folders, and ``.ci/run`` was started with an empty
``HOME``. It installed the model's Python package and ran ``make ci``,
which ended::

  0 listed misses
  21 passed, 0 failed
  real    29m55.491s

The lock comparison of the sign-off runs reported N/A, because the clone
has no lock folder beside it, and the bench, coverage and mutant checks
passed on both configurations.

2. Steps
========

The steps and their times are listed below, with the names that the
equivalence steps carry since release 1.2.

================  ========  ====================================================
Step              Time (s)  Content
================  ========  ====================================================
model             8         reference model against a plain convolution
bench_top         89        testbench at the top, twelve runs
bench_tile        86        testbench through the tile's configuration
coverage          113       line and branch coverage at the top
mutants           814       mutant draws at the top, eight jobs
xprop             1         four-state reset check of both levels
synth             11        both levels
place_tile        13        tile floorplan to placement
floorplan_tile    2         placed tile against the floorplan and scan targets
early_tile        250       early sign-off on the placed tile
route_tile        103       tile routing, GDS and views
gate_tile         1         routed tile: slack, router, unrouted nets, supplies
scan_tile         5         shift through both tile chains
equivalence_tile  19        tile's final netlist against the RTL
place_top         19        top floorplan to placement
floorplan_top     1         placed top against the floorplan and scan targets
early_top         88        early sign-off on the placed top
route_top         163       top routing and GDS
gate_top          0         routed top: slack, router, unrouted nets, supplies
scan_top          2         shift through the top's own chains
equivalence_top   6         top's final netlist against the RTL
================  ========  ====================================================

3. Reproducibility
==================

The final DEF of each level built by CI is byte for byte the one that
sign-off judged in runs/tile_signoff_3.rst (run 3b) and
runs/top_signoff_2.rst::

  cee80eca8b9dc31e6e482e27f6d6d306  galago_tile/final.def
  6c66331e5f4cf27666185704fd9dd1e4  galago_pea/final.def
