.. ----------------------------------------------------------------------------
.. release_4.rst : release 1.3, ECO 1 on the 1.2 layout
.. ----------------------------------------------------------------------------

=====================================
Release 4: Galago-PEA 1.3
=====================================

1. Runs
=======

Release 1.3 is the 1.2 layout with ECO 1 applied (runs/eco_1.rst). Commit
``6f7decc`` was cloned into a folder beside the project's own checkout, so
that the locked limits and the locked testbench stand where the sign-off
command looks for them, with ``build/`` a link to an empty folder, and
``make -k signoff SIGNOFF_JOBS=6`` was started at 20:22. It built the
tile and the 1.2 top from the RTL and ran the sign-off command on the
tile. Once the 1.2 top's GDS stood and its sign-off had started, that make
was stopped, with the sign-off run left to end, and the rest of the
targets of ``make signoff`` ran as two makes side by side, so that the ECO
top's sign-off did not wait for the 1.2 top's::

  make -k signoff-eco signoff-own-eco SIGNOFF_JOBS=6
  make -k signoff-top signoff-own SIGNOFF_JOBS=6     (after the 1.2 top's sign-off ended)

These are the targets of ``make signoff``. The first make's stop made
``make signoff-top`` in the second command start the 1.2 top's sign-off
again while the first one still ran, which the sign-off command refused
(``another run is using .../top_signoff``), so that make also skipped the
1.2 top's flat timing; ``make -k signoff-top signoff-own`` was run again
once the first sign-off had ended, found the top's report up to date and
ran the own checks. The tile's sign-off ended at 20:46, the ECO top's at
21:44 and the 1.2 top's at 21:37.

Between ``6f7decc`` and ``863b088`` only tools/README.rst,
the README, doc/plan.rst, ``runs/`` and ``runs/signoff.csv`` changed, which
the build and the sign-off do not read apart from the record. In the same
checkout, moved on to ``863b088``, the following ran::

  signoff run signoff/galago_tile.toml    --release -j 4 --out build/tile_release
  signoff run signoff/galago_pea_eco.toml --release -j 6 --out build/eco_release
  make eco-handoff HANDOFF_RUN=release_4
  make eco-integrator-timing eco-handoff-sdc-check

The first hand-off failed its manifest: ``build/galago_pea/final.def as
the galago_pea sign-off read it has no equal in the hand-off``. That file
is the 1.2 top's DEF, which the ECO's sign-off reads as its ``[frozen]``
start and which is no deliverable. Commit ``2fe87ea`` lets the manifest
take such a reference input as a note, named by ``make eco-handoff``, and
the hand-off and its checks were run again at ``2fe87ea``.

The ECO top's first release run, started with ``-j 6`` beside the tile's
release run and the flat timing of both tops, was ended by the machine's
out-of-memory killer after its ``macros`` check and gave no verdict. It
was run again with ``-j 4``. That run had started at ``863b088`` and the checkout moved to
``2fe87ea`` while it ran; the two commits differ only in
``scripts/handoff_manifest.py`` and ``eco/eco.mk``, which the sign-off
does not read.

The ECO top's release run read the tile's report of the ``make signoff``
run, on the same GDS.

The final DEF and GDS of the tile, the 1.2 top and the ECO top from this
run equal byte for byte those that the same commands built in the
project's own checkout on this machine (runs/eco_1.rst). The sources of
the 1.2 database (``rtl/``, ``tb/``, ``constraints/``, ``flow/`` and
``design.json``) are unchanged since ``74882cb`` (``git diff v1.2`` shows
no change in them). The SHA-256 of the GDS files begin as below.

==================  ====================
GDS                 SHA-256
==================  ====================
Tile                ``a3073ec6e145b67b``
1.2 top             ``08c3582e2cc889b4``
ECO top             ``051b81bf32432c43``
==================  ====================

Release 1.3 is commit ``50d5ae2``, which adds this record's first part to
``2fe87ea`` and changes nothing that the build reads. CI (``.ci/run`` in a
fresh clone of ``50d5ae2`` with an empty HOME) passed 24 checks with 0
failed and no listed miss in 1,593 s. On ``863b088`` it had passed 24 in
1,582 s, and on ``c90561a`` 24 in 1,753 s, beside other runs.

2. Verdicts
===========

The verdicts of every run are listed below.

=====================================  ==========================================================
Run                                    Verdict
=====================================  ==========================================================
Sign-off, tile (``make signoff``)      SIGNOFF PASS galago_tile: 27 passed
Sign-off, 1.2 top (``make signoff``)   SIGNOFF PASS galago_pea: 29 passed
Sign-off, ECO top (``make signoff``)   SIGNOFF PASS galago_pea_eco: 30 passed, ``[frozen]`` 6 of 6
Scan shift, tile                       SCAN PASS, chains of 6,577 and 6,577 flops
Scan shift, 1.2 top / ECO top          SCAN PASS, chains of 3,524, 3,525, 183 / 3,590, 3,525, 215
Equivalence, tile / 1.2 top            PASS, equivalent (22 s / 5 s)
Equivalence, ECO top, patched RTL      PASS, equivalent (6 s)
Flat timing, 1.2 top, SS / FF          FLAT TIMING PASS: setup +39.4 / +209.9 ps, hold +18.4 / +8.7 ps
Flat timing, ECO top, SS / FF          FLAT TIMING PASS: setup +39.4 / +210.1 ps, hold +17.6 / +8.7 ps
Vt mix                                 PASS: tile 7.2%, 1.2 top 4.6%, ECO top 4.5% SLVT
Four-state reset, tile / 1.2 / ECO     XPROP PASS at each
Release run, tile                      SIGNOFF PASS galago_tile: 28 passed, record 16 of 16
Release run, ECO top                   SIGNOFF PASS galago_pea_eco: 31 passed, record 18 of 18
Hand-off (``make eco-handoff``)        PASS: manifest of 34 files, 0 failures (second run, ``2fe87ea``)
Hand-off SDC check                     PASS: every port within 0.01 ps (largest 0.0003 ps)
CI on ``50d5ae2``                      24 passed, 0 failed, 1,593 s
Integrator timing                      PASS at both levels: views at most +0.1 ps (tile) and +0.2 ps
                                       (ECO top) optimistic; AHB-Lite outputs 10.3 ps pessimistic at SS
=====================================  ==========================================================

3. Figures
==========

The main figures of each level from the ``make signoff`` run are given
below. Slack and drop are the sign-off command's, on its own extraction
with 5% OCV.

=================================  =================  =================  =================
Figure                             Tile               1.2 top            ECO top
=================================  =================  =================  =================
Setup slack, SS, func / shift      +39.4 / +2670.2    +51.5 / +561.5     +52.1 / +557.1
Setup slack, TT / FF, func         +188.5 / +237.8    +150.6 / +209.7    +151.0 / +210.0
Hold slack, FF / SS                +8.8 / +29.2       +8.8 / +18.4       +9.0 / +17.7
Clock skew, SS                     18.2               49.3               49.5
Static IR drop, worst rail         0.38%              0.81%              0.81%
Power at TT, sustained workload    19.24 mW           144.41 mW          144.59 mW
Placed cells                       52,196             28,898             29,488
Cell area                          9,180.4 um2        4,884.4 um2        4,958.9 um2
Line / branch coverage             99.37 / 99.22%     99.45 / 99.14%     99.25 / 98.89%
Mutants caught, all / control      96.7 / 100%        96.7 / 90%         96.7 / 95%
Crossings judged                   0                  103                135
=================================  =================  =================  =================

Slack and skew are in ps, and the power of a top includes its seven
tiles. The ECO's ``[frozen]`` figures were 692 cells
added (goal at most 1,114), 102 removed (at most 102), 0 moved (0), 0
resized and 1,493 nets rerouted. No setup or hold slack of the ECO top
falls by more than 5 ps against the 1.2 top; the largest fall is 4.4 ps of
shift-mode setup at SS, on paths with over 550 ps to spare.

4. Skipped, unmet and open
==========================

* The DRC deck ran on sampled windows only (36 of 150 in the tile, 322 of
  1,610 in each top), as in every earlier release. The full deck was not
  run.
* The sign-off's mutant draw of the patched RTL holds no mutant in ECO 1's
  logic. The patched testbench was run by hand on eleven mutants of the
  new logic (runs/eco_1.rst); those runs are not part of ``make``. Two
  mutants of the ECO top's draw survive, 26 and 107, two of the three
  survivors of the 1.2 draw that runs/bench_2.rst shows equivalent at the
  ports.
* The ECO's layout stage and the equivalence of its final netlist are not
  in CI, which would exceed its 30 minutes; they run in ``make signoff``.
* The AHB-Lite outputs' views read up to 10.3 ps less setup slack at SS
  than the layout (8.5 ps at 1.2); the cause is not traced.
* ECO 1 added 33 hold cells, 30 of them on scan shift paths.
* ``signoff/pending`` is empty. No locked limit was found to misstate the
  requirements.
