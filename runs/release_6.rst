.. ----------------------------------------------------------------------------
.. release_6.rst : release 2.1, release 2.0 with ECO 2 in the metal layers
.. ----------------------------------------------------------------------------

=====================================
Release 6: Galago-PEA 2.1
=====================================

1. Runs
=======

Release 2.1 is release 2.0 with ECO 2 in the top's metal layers
(runs/eco_2.rst). It is commit ``4ff4e2a``. The build and sign-off runs
ran on ``7301151``, which differs from it only in the hand-off's make
variables (below). That commit was
cloned into a folder beside the project's own checkout, so that the locked
limits stand where the sign-off command looks for them, with ``build/`` a
link to an empty folder. The runs below started at 05:53 and are listed in
the order in which they ran::

  make -j2 tile_final tile_gds tile_views top_final top_gds
  make eco eco-views
  make -k signoff SIGNOFF_JOBS=5
  signoff run signoff/galago_tile.toml --release -j 5 --out build/tile_release
  make signoff-eco SIGNOFF_JOBS=5
  signoff run signoff/galago_pea_eco.toml --release -j 5 --out build/eco_release
  make signoff-own-eco
  make eco-bench eco-irq-probe
  make handoff HANDOFF_RUN=release_6
  make integrator-timing
  make handoff-sdc-check

The first ``make signoff-eco``, started beside the top's sign-off and the
tile's release run, was stopped after 8 minutes by the machine's
out-of-memory killer (``Out of memory: Killed process 22067 (python3)``,
12.5 GB resident), with three sign-off runs of 11 to 15 GB each at once. It
ran again once the tile's release run had ended, beside the top's
sign-off, and passed. The make that runs the sign-off whole with
``--record`` wrote the ECO top's figures into ``runs/signoff.csv``, which
the release run read and the record commit after ``4ff4e2a`` commits.

The first ``make handoff`` failed its manifest with 5 failures: the
manifest looked for the ECO top's report under the name ``galago_pea``
rather than ``galago_pea_eco``, and asked for the 2.0 top's DEF, which the
ECO top's sign-off reads only as its ``[frozen]`` start, in the hand-off.
``4ff4e2a`` passes the report under its configuration's name and that DEF as
a reference (``HANDOFF_REFERENCE``). The checkout was moved to it, and
``make handoff HANDOFF_RUN=release_6`` ran again and passed. The layouts,
views and sign-off reports stood as built, since the change touches no
input of theirs.

The final DEF and GDS of the tile and of the 2.0 top equal those of
release 2.0 byte for byte (the checksums of the 2.0 hand-off's manifest,
``cc629ada8d1a`` for the top's DEF, ``c5dee6b52faf`` for its GDS,
``5049d8bdc2a3`` and ``c3daf799e6d8`` for the tile's). The ECO top's DEF and
GDS equal those that the project's own checkout and CI built from the same
commit.

2. Verdicts
===========

The verdicts of every run are listed below.

=====================================  ==========================================================
Run                                    Verdict
=====================================  ==========================================================
Sign-off, tile (``make signoff``)      SIGNOFF PASS galago_tile: 27 passed
Sign-off, 2.0 top (``make signoff``)   SIGNOFF PASS galago_pea: 29 passed
Own checks of ``make signoff``         scan shift, equivalence (18 s / 5 s), flat timing at SS
                                       and FF, Vt mix and four-state reset all PASS, as in 2.0
Release run, tile                      SIGNOFF PASS galago_tile: 28 passed, record 16 of 16
Sign-off, ECO top (whole)              SIGNOFF PASS galago_pea_eco: 30 passed, ``frozen`` 17 of
                                       17, goals 8 of 8
Release run, ECO top                   SIGNOFF PASS galago_pea_eco: 31 passed, record 19 of 19,
                                       ``frozen`` 17 of 17
Scan shift, ECO top                    SCAN PASS, chains of 3,557, 3,558 and 216 flops
Equivalence, ECO top                   PASS, equivalent in 4 s, with the spare flop named after
                                       ``u_ahb_regs.irq_q``
Flat timing, ECO top, SS / FF          FLAT TIMING PASS: setup +24.8 / +224.7 ps, hold
                                       +16.7 / +9.0 ps
Vt mix, ECO top                        PASS: 6.3% of 30,742 SLVT
Four-state reset, ECO top              XPROP PASS, on the patched sources
Output driver check of ``irq``         PASS on the ECO top (register ``spare_c00_sdfh3``
                                       through 2 buffers), FAIL on the 2.0 top (``NOR2x1``)
Patched testbench, twelve runs         PASS, every run (0.4 to 0.8 s each)
Per-edge ``irq`` probe                 PASS eco-irq-probe: test=ahb fails on the late register
Hand-off (``make handoff``)            PASS: manifest of 36 files, 0 failures; the 2.0 top's DEF noted
                                       as the ECO sign-off's reference only
Hand-off SDC check                     PASS: every port within 0.01 ps (largest 0.0002 ps)
Integrator timing                      PASS at both levels: views at most +0.1 ps (tile) and
                                       +0.2 ps (ECO top) optimistic; AHB-Lite outputs 7.9 ps
                                       pessimistic at SS, as in 2.0
CI on ``4ff4e2a``                      32 passed, 0 failed, 0 listed misses, 15 min 55 s
=====================================  ==========================================================

The ECO top's release run ended as below (lines of its log)::

  PASS  frozen       17 of 17 items passed, 207 s
  PASS  slack        36 of 36 items passed, 534 s
  PASS  drc          3 of 3 items passed, 2974 s
  PASS  goals        8 of 8 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS galago_pea_eco: 31 passed; not applicable: antenna, rebuilt, faults

3. Before and after
===================

The figures of the 2.0 top and of the ECO top from the two whole sign-off
runs of this release are compared below. Slack is the sign-off command's,
on its own extraction with 5% OCV, in ps. Hold cells are counted by
``scripts/hold_cells.py`` on each final netlist.

=================================  ===================  ===================  ============
Figure                             2.0 top              ECO top              Change
=================================  ===================  ===================  ============
Setup slack, SS, func / shift      +24.1 / +575.4       +24.1 / +575.4       0.0
Setup slack, TT / FF, func         +162.4 / +224.0      +162.3 / +224.0      -0.1 / 0.0
Hold slack, FF, func / shift       +11.9 / +11.9        +11.9 / +11.9        0.0
Hold slack, SS                     +16.9                +16.8                -0.1
Flat timing, SS setup / FF hold    +24.8 / +9.0         +24.8 / +9.0         0.0
``irq`` slack, SS / FF setup       +1201.8 / +1285.2    +1203.9 / +1287.5    +2.1 / +2.3
``irq`` slack, SS / FF hold        +140.3 / +69.5       +147.2 / +73.8       +6.9 / +4.3
Clock latency (mean) / skew, SS    510.7 / 49.3         510.8 / 49.3         +0.2 / 0.0
Hold cells                         2,278                2,278                0
Placed cells, spares included      31,022               31,022               0
Wire length                        604,745.2 um         604,808.3 um         +63.1 um
Vias                               384,372              384,413              +41
Power at TT, sustained workload    147.349 mW           147.349 mW           +0.3 uW
Static IR drop, worst rail         0.83%                0.83%                0
Nets routed again                  n/a                  8
Spare cells used                   0 of 280             2 of 280
Line / branch coverage             99.25 / 98.89%       99.26 / 98.90%
Mutants caught, all / control      96.7 / 95%           96.7 / 95%
=================================  ===================  ===================  ============

No slack of the sign-off falls by more than 2 ps. The ``irq`` slack is the
port's against its 1,100 ps output budget, from the layout sessions of
``make integrator-timing`` on each top's sign-off database. In the shift
mode the setup slack is 1,600 ps larger (+2803.9 ps at SS for the ECO top)
and the hold slack is the same. It rises by 2.1 ps of setup and 6.9 ps of
hold at SS, because the port's buffers are now driven by the spare flop's
``QN`` with no gate between, where 2.0 had the ``NOR2`` after the two
registers.

4. Routed tile gate
===================

CI's gate on the routed tile (``scripts/route_gate.py``) reads the hold
slack of the flow's own final report. Release 2.0 listed it in
``signoff/pending`` at -1.4 ps at FF, on the scan hop from
``u_drain.drain_data_q[190]`` ``QN`` to the ``SI`` of
``g_bank[26].u_bank.evict_valid_q``, where the sign-off read +9.0 ps or
more. The tile's final stage wrote the router's SPEF but never read it
back, and the router's timer sees no wire until it does, so the report
timed the tile with no wire on any net (54,461 drivers unannotated). The
mode was not the cause: the hold slack of every endpoint is the same with
``scan_en`` free, at 0 and at 1. Nor were the corners, since the sign-off's
SS, FF and TT SPEF are one file. Both reads of the hop at FF are compared
below, in ps.

==========================  ===============  ======================================  =====================
Element                     Report 2.0       Report 2.1                              Sign-off
==========================  ===============  ======================================  =====================
Parasitics                  none             OpenROAD, kit rules, cut resistances    the same extraction
Launch clock at ``CLK``     79.0             117.95                                  117.9
``QN`` delay (load)         28.0 (1.1 fF)    52.08 (12.6 fF)                         52.1 (12.6 fF)
Wire ``QN`` to ``SI``       0.0              10.16                                   10.2
Capture clock at ``CLK``    101.0            139.07                                  139.1
Uncertainty / CRPR          8.0 / -5.76      8.0 / -7.37                             8.0 / -7.4
Hold time of ``SI``         5.20             1.41                                    1.4
Slack                       -1.41            +39.08                                  +39.04
==========================  ===============  ======================================  =====================

From 2.1 the final report reads OpenROAD's extraction, as the sign-off and
the tile's views do (``read_signoff_extraction`` in
``flow/common/reports.tcl``, commit ``e9ea779``). The tile's layout is
unchanged: its final DEF, netlist, database and GDS equal 2.0's. Over all
26,738 register endpoints, at SS and FF, setup and hold, the report is at
most 0.3 ps more optimistic than the sign-off, which is the bound of the
gate. Worst hold at FF and SS agree to 0.0 ps and worst setup at SS to
0.25 ps. The gate now reads +9.0 ps (sign-off +8.96 ps) and passes, and
``gate_tile`` left ``signoff/pending``. The top's final report already read
its SPEF back and needed no change.

5. CI
=====

The release commit ``4ff4e2a`` was cloned into an empty folder with no
sibling folders, and ``.ci/run`` ran with an empty ``HOME``. ``make ci``
now runs its two groups of steps side by side, the specification's
(model, testbench, coverage, mutants) and the layout's (both levels to
GDS and their checks), and adds the steps of ECO 2: the patched
testbench's test=ahb and its probe, the output driver test, ``make eco``,
the output driver check and equivalence of the ECO top. It ended::

  0 listed misses
  32 passed, 0 failed
  real    15m55.070s

The ECO top's release run shared the machine for the first part of it.
The same steps on ``7301151``, beside the ECO top's first sign-off run,
passed 32 of 32 in 18 min 24 s. Both left 11 minutes or more of CI's 30.
The final DEF of both levels and the ECO top's DEF and GDS equal those of
the release checkout byte for byte. The ECO top's sign-off, views and
hand-off stay outside CI, because one sign-off run of the top takes about
40 minutes alone.

6. Skipped, unmet and open
==========================

* The ``[frozen]`` table of the ECO top lists as ``layers`` the layers that
  ECO 2 leaves unchanged (V4 and M5 to M9), not the layers that its
  routing uses (M1 to M4 and their cuts). The sign-off command holds every
  listed layer unchanged, so a list of the ECO's own layers fails
  ``frozen`` (runs/eco_2.rst, section 5). ``base_layers`` holds every cell
  and fill cell in its place, and the figures ``cells_added``,
  ``cells_removed``, ``cells_moved`` and ``cells_resized`` are each 0.
* antenna: the kit has no antenna rules. rebuilt and faults list nothing.
  record is not applicable in the whole runs that write it.
* drc: the deck ran on sampled windows of each level. The full deck was
  not run.
* equiv and rtl compare with ``scan_en`` at 0, without the scan outputs.
* The project's own equivalence run of the ECO top names the spare flop
  after ``u_ahb_regs.irq_q`` in the checker's copy of the netlist
  (tools/README.rst). The sign-off's checks need no name.
* The ECO stage's spare hold buffers were not needed, so that part of the
  script has not been used on a layout.
* The AHB-Lite outputs' views read less setup slack at SS than the layout,
  as in 2.0; the cause is not traced.
* The hand-off SDC check ran at SS and FF, not at TT, and the integrator's
  check at SS setup, FF hold and TT setup.
* ``signoff/pending`` is empty (section 4).
* Some register endpoints of the tile's flow report read up to 15.6 ps
  (FF) and 27 ps (SS) less slack than the sign-off, because the router's
  timer gives some complex cells smaller delays, and its output ports
  14 to 29 ps less, from one reference pin for both corners. Both are
  pessimistic, so they only make the gate stricter.
* No locked limit was found to misstate the requirements.
