.. ----------------------------------------------------------------------------
.. release_7.rst : release 3.0, two speed grades from one source tree
.. ----------------------------------------------------------------------------

=====================================
Release 7: Galago-PEA 3.0
=====================================

1. Runs
=======

Release 3.0 holds the 1.2 GHz grade and the 1.375 GHz grade
(runs/grade_1375.rst), both built from commit ``8b8e08d``, with the RTL of
ECO 2 in the sources. That commit was cloned into a folder beside the
project's own checkout, so that the locked limits stand where the sign-off
command looks for them, with ``build/`` a link to an empty folder. The
runs below started at 14:55 and are listed in the order in which they
ran::

  make -k -j2 signoff-grades
  signoff run signoff/galago_pea.toml --release -j 6 --out build/top_release
  signoff run signoff/galago_pea_1375.toml --release -j 6 --out build/1375/top_release
  signoff run signoff/galago_tile.toml --release -j 6 --out build/tile_release
  signoff run signoff/galago_tile_1375.toml --release -j 6 --out build/1375/tile_release
  make handoff HANDOFF_RUN=release_7
  make integrator-timing handoff-sdc-check
  make GRADE=1375 handoff HANDOFF_RUN=release_7_1375
  make GRADE=1375 integrator-timing handoff-sdc-check

The first ``make -k -j2 signoff-grades`` ran on ``eaa14d0`` and was
stopped during the tiles' sign-off, because the hand-off rules still read
the 1.2 GHz SDC for the grade (``8b8e08d`` gives each grade its own). The
layouts it had built stood, since that change touches no input of theirs,
and the make ran again on ``8b8e08d`` from the tiles' sign-off. Its own
check of the grade's routed floorplan failed on the listed tile
utilization, so the make ended with an error after every other target had
passed.

The first release run of the 1.375 GHz top, started beside the 1.2 GHz
top's release run while the whole runs' flat timing still ran, was
stopped after 5 minutes by the machine's out-of-memory killer
(``Out of memory: Killed process 28195 (python3)``, 9.6 GB resident). It
ran again once the flat timing had ended, beside the 1.2 GHz top's release
run, and passed.

The 1.2 GHz tile's final DEF and GDS equal those of release 2.0 byte for
byte (``5049d8bdc2a3``, ``c3daf799e6d8``). The other layouts are new:
the 1.2 GHz top's DEF ``ec57b2629591`` and GDS ``e89f54ba52a6``, the
1.375 GHz tile's ``a618ac2047d4`` and ``884c636434e3``, and the 1.375 GHz
top's ``d1ba376e6e07`` and ``c529d4e18e25``.

2. Verdicts
===========

The verdicts of every run are listed below.

=======================================  =======================================================
Run                                      Verdict
=======================================  =======================================================
Sign-off whole, tile 1.2 GHz             SIGNOFF PASS galago_tile: 27 passed
Sign-off whole, top 1.2 GHz              SIGNOFF PASS galago_pea: 29 passed
Sign-off whole, tile 1.375 GHz           SIGNOFF PASS galago_tile_1375: 27 passed
Sign-off whole, top 1.375 GHz            SIGNOFF PASS galago_pea_1375: 29 passed
Release run, tile 1.2 GHz                SIGNOFF PASS galago_tile: 28 passed, record 16 of 16
Release run, top 1.2 GHz                 SIGNOFF PASS galago_pea: 30 passed, record 18 of 18
Release run, tile 1.375 GHz              SIGNOFF PASS galago_tile_1375: 28 passed, record 16 of 16
Release run, top 1.375 GHz               SIGNOFF PASS galago_pea_1375: 30 passed, record 18 of 18
Scan shift, both levels, both grades     SCAN PASS: 128 bits through the tile's 2 chains and
                                         the top's 3 (3,557, 3,558 and 216 flops)
Equivalence with the RTL                 PASS, equivalent: tile 11 s and 13 s, top 5 s and 3 s
                                         (1.2 and 1.375 GHz)
Four-state reset check                   XPROP PASS, tile and top (one RTL for both grades)
Vt mix                                   PASS: 8.4% and 4.1% SLVT (1.2 GHz tile, top),
                                         18.4% and 8.6% (1.375 GHz)
Output driver check of ``irq``           PASS at both grades: ``u_ahb_regs.irq_q`` through
                                         2 buffers
Flat timing, SS and FF                   FLAT TIMING PASS at both corners of both grades
Routed floorplan check                   PASS at both levels of the 1.2 GHz grade and at the
                                         1.375 GHz top; FAIL at the 1.375 GHz tile on
                                         utilization (70.9%, bound 70%), a listed miss
LEF comparison of the grades             PASS at both levels (``make lef-compare``)
Hand-off, 1.2 GHz                        PASS: 36 files; SDC check and integrator timing PASS
Hand-off, 1.375 GHz                      PASS: 36 files; SDC check and integrator timing PASS
CI on ``bd69160`` and ``7e5e0cf``        45 passed, 0 failed, 0 listed misses, 23 min 37 s and
                                         20 min 51 s
=======================================  =======================================================

The 1.375 GHz top's release run ended as below (lines of its log)::

  PASS  slack        36 of 36 items passed, 586 s
  PASS  clocks       16 of 16 items passed, 907 s
  PASS  ir           2 of 2 items passed, 914 s
  PASS  drc          3 of 3 items passed, 2873 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        8 of 8 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS galago_pea_1375: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The whole runs wrote each configuration's figures into ``runs/signoff.csv``
with ``--record``, and the release runs compared their own with them. The
file still holds the rows of ``galago_pea_eco``, the 2.1 ECO top, whose
configuration builds from ``4ff4e2a``. The hand-off manifests name the
tree as not clean for this reason.

3. Figures
==========

The figures of release 2.1 (runs/release_6.rst, its tile and ECO top) and
of both grades of 3.0 are compared below. Slack, the tree's latency and
skew of each level, power and IR drop are the sign-off command's figures
from the whole runs, on its own extraction with 5% OCV, in ps. Flat
timing, insertion and skew across the block come from the project's flat
timing, the loop's figures from the flow's routed report, cells and the
SLVT share from ``scripts/vt_mix.py`` (spare cells apart), hold cells from
``scripts/hold_cells.py`` and utilization from the floorplan check.
Throughput is the workload's utilization of the 112 MAC a cycle at each
grade's clock, and latency is the bench's operand-to-bank figure.

===========================================  ================  ================  ================
Figure                                       2.1               3.0, 1.2 GHz      3.0, 1.375 GHz
===========================================  ================  ================  ================
Tile setup, SS / hold, FF                    +36.8 / +9.0      +36.8 / +9.0      +24.1 / +9.6
Top setup, SS / hold, FF                     +24.1 / +11.9     +60.4 / +12.0     +11.8 / +11.9
Top setup, TT / FF                           +162.3 / +224.0   +165.3 / +221.9   +108.3 / +162.0
Flat timing, SS setup / FF hold              +24.8 / +9.0      +36.8 / +9.0      +11.8 / +9.5
Accumulate loop slack / longest net          +36.5 / 17.8 um   +36.5 / 17.8 um   +22.3 / 18.0 um
Tile tree, mean latency / skew, SS           193.5 / 16.3      193.5 / 16.3      193.8 / 23.5
Top tree, mean latency / skew, SS            510.8 / 49.3      510.1 / 51.9      508.5 / 59.9
Flat insertion / skew in a tile / across     610.8 / 16.4 /    608.1 / 16.4 /    606.5 / 24.3 /
                                             95.1              95.9              103.4
SLVT share, tile / top                       8.4% / 6.3%       8.4% / 4.1%       18.4% / 8.6%
Cells, tile / top                            52,781 / 30,742   52,781 / 29,280   57,450 / 30,025
Hold cells of the top                        2,278             2,117             2,518
Tile utilization, spare cells counted        68.0%             68.0%             70.9%
Wire length, tile / top (um)                 417,803 /         417,803 /         440,950 /
                                             604,808           589,279           602,024
Power at TT on the workload, tile / block    19.59 / 147.35    19.59 / 146.97    23.07 / 173.05
                                             mW                mW                mW
Static IR drop, tile / top                   0.41% / 0.83%     0.41% / 0.83%     0.41% / 0.97%
Throughput on the workload                   113.2 GMAC/s      113.2 GMAC/s      129.8 GMAC/s
Latency, operand to bank update              6 cycles, 5.0 ns  6 cycles, 5.0 ns  6 cycles, 4.4 ns
===========================================  ================  ================  ================

The tile of the 1.2 GHz grade is the 2.0 tile, so its figures do not move.
The 1.2 GHz top moves as follows, each by more than 2 ps or 2%.

* Top setup at SS rises by 36.3 ps. The worst path of 2.1 was tile 5's
  drain bit 234 with its detour (section 5). The worst of 3.0 is the
  functional ``scan_out[3]`` output, from tile 1's ``scan_out[1]`` pin
  (+60.4 ps), and the worst register path is ``u_sequencer.setup[1]`` to
  ``cfg_chunk[57]`` (+67.5 ps).
* Flat setup at SS rises by 12.0 ps, to the tile's own worst path (the
  accumulate loop, +36.8 ps), for the same reason.
* The top's cells fall by 4.8%, its cell area by 6.3% (5,194.1 to
  4,867.3 um2), its hold cells by 7.1% and its wire by 2.6%. The top is
  synthesized from the sources with ECO 2 and placed afresh. Its placement
  left more setup slack for the later repair rounds, as the flow's stage
  reports of the 2.0 top built again (section 5) and the 3.0 top show:
  +88.0 ps against +61.2 ps after placement and +30.5 ps against +15.1 ps
  at global route, where 3.0 added no setup buffer and 2.0 added 421, and
  the route stage's design repair added 995 buffers against 1,372. The
  hold cells fall on internal paths (571 against 685) and lanes (1,053
  against 1,087).
* The SLVT share of the top falls from 6.3% to 4.1%. The placement's
  repair changed the Vt of 2,368 cells in 3.0 against 577 in 2.0, so the
  lower share comes from the later rounds. The stage at which it falls was
  not traced.
* The top tree's skew at SS rises by 2.6 ps and the flat insertion falls
  by 2.7 ps, from the new tree on the new placement.

The 1.375 GHz grade is compared with the 1.2 GHz grade in
runs/grade_1375.rst. Its power is 17.7% higher on the same work, 14.6%
from the clock and the rest mainly from the tile's added cells,
and its IR drop at the top rises with it.

4. The 1.375 GHz grade
======================

The grade's closure is recorded in runs/grade_1375.rst: the first
figures by class at 727 ps, each attempt with its cause, fix and figures,
and every run that failed. Both levels met 727 ps at SS with 5% OCV and
the 20 ps setup uncertainty, with no RTL change, so the skid and credit
depths and the workload figure stand. The tile fills 70.9% of its rows,
which is the listed miss ``utilization_tile_1375``. Each level's LEF
abstract equals the 1.2 GHz one (``make lef-compare``).

5. Drain detour of the 1.2 GHz top
==================================

In 2.0 the top's worst SS setup path was bit 234 of tile 5's drain, from
the tile's pin to ``u_drain_merge.g_input[5].input_data[234]``, at
+24.1 ps against 1.3's +52.1 ps (runs/spares_1.rst, section 3). The 2.0
top was built again from commit ``75bb80f`` for this release, and its final
DEF and GDS equal 2.0's (``cc629ada8d1a``, ``c5dee6b52faf``). The buffers
on that net were traced through each stage's database. The chain is born
in the placement stage's design repair, and the later stages only make it
longer, as the table below shows (positions in um).

===========  ===========================================================================
Stage        Chain from the tile's pin (row 1) to the register at (188.8, 17.3)        
===========  ===========================================================================
Placement    ``rebuffer1365`` (171.9, 190.3) BUFx10, ``load_slew11537`` (242.7, 193.6)
             BUFx16f, ``load_slew11538`` (237.3, 74.0), ``load_slew11539`` (230.1, 33.5),
             ``rebuffer1364``, ``rebuffer1363`` beside the register
Clock tree   ``rebuffer1365`` moves to (163.8, 190.6) and ``load_slew11537`` to
             (259.6, 195.2); ``load_slew11538`` moves to (237.7, 37.3)
ECO          ``load_slew11537`` is downsized to BUFx2, and four buffers are added
             down x = 242 um (``load_slew18212``, ``load_slew18282``,
             ``max_length16825``, ``load_slew18230``): ten buffers in all
Final        unchanged from the ECO stage
===========  ===========================================================================

The placement's repair put a BUFx16f at the east side of the channel between the tile columns (x = 233 um) rather than on
the straight line. The clock tree stage's legalization then pushed it
17 um further east, out of the channel, and the repair in the ECO stage's
database (``6_eco``) mended the long wires back to the channel with four
more buffers instead of moving that cell back. The detour is therefore the result of one large
slew buffer placed off the channel and displaced at the tree, not of the
spare cells (the 2.0 netlist without spare cells showed it too).

The 3.0 top is synthesized from the sources with ECO 2 folded in and
placed afresh. On its placement the repair builds three buffers for the
same bit, all in the channels between the rows and between the tile
columns, and no later stage moves them far:

===========  ===========================================================================
Stage        3.0 chain (register at 187.2, 30.0)
===========  ===========================================================================
Placement    ``max_length10187`` (215.1, 187.7) BUFx3, ``max_length10188`` (233.7, 143.4)
             BUFx12f, ``rebuffer7686`` (232.5, 36.7) BUFx2
Clock tree   ``max_length10187`` to (207.3, 187.7), ``max_length10188`` to (233.5, 152.3)
Final        unchanged
===========  ===========================================================================

No flow setting was changed for it. A guard against a large repair buffer
pushed out of a channel at the tree (a keep-out for the repair's largest
buffers near the channels, or a check of each drain input's buffer path
against its straight length) was not written, so the same detour can come
back on another placement. The 1.2 GHz top's worst SS setup at sign-off is
+60.4 ps (section 3), against 1.3's +52.1 ps.

6. Hand-off
===========

Each grade's hand-off holds the GDS, LEF, netlist, DEF, derated Liberty
and SPEF per corner, SDC, scan chains and spare list of both levels, the
tile's placement script and register list, and the top's feed points,
with a manifest of checksums and sign-off verdicts. The 1.375 GHz grade's
files carry the same names as the 1.2 GHz grade's, so that an integrator
swaps one folder for the other. Its SDC is made from the grade's own
constraints. Both grades' LEF abstracts came out byte-equal, at both
levels, and ``make lef-compare`` passes on them. The results of each
grade's checks are given below.

=================================  ==================================  ==================================
Check                              1.2 GHz grade                       1.375 GHz grade
=================================  ==================================  ==================================
Hand-off (``make handoff``)        PASS: 36 files, 0 failures          PASS: 36 files, 0 failures
Hand-off SDC check                 PASS: every port within 0.01 ps     PASS: every port within 0.01 ps
Integrator timing, tile            PASS: views at most +0.1 ps         PASS: views at most +0.1 ps
                                   optimistic                          optimistic
Integrator timing, top             PASS: views at most +0.1 ps         PASS: views at most +0.1 ps
                                   optimistic; AHB-Lite outputs 7.8    optimistic; AHB-Lite outputs 7.7
                                   ps and drain inputs' hold 3.0 ps    ps pessimistic at SS
                                   pessimistic
LEF, tile / top (sha256)           ``2f0cf0cfefb0``, ``6b3f8860280a``   ``2f0cf0cfefb0``, ``6b3f8860280a``
=================================  ==================================  ==================================

7. CI
=====

Commit ``bd69160`` was cloned into an empty folder with no sibling
folders, and ``.ci/run`` ran with an empty ``HOME``. It differs from
``8b8e08d`` in the unit testbench of the bank credits and its two CI
steps, the make rule of the grade's picture and the tools' table of steps,
none of which is an input of a layout or a sign-off run. The later
commits of this release change only documents and records. ``make ci``
runs the 1.2 GHz floorplans first and then three groups side by side: the
specification's (model, tests of the project's scripts, the unit
testbench and its probe, the testbench at both levels and at 727 ps, the
grade's workload figure, the ``irq`` probe, coverage, mutants and the
four-state reset check), the 1.2 GHz layout's and the 1.375 GHz layout's
(each level to routed views with its gates, shift, equivalence and output
driver checks), and then the LEF comparison. It ended::

  PASS lef_compare (0 s)
  0 listed misses
  45 passed, 0 failed

  real    23m37.159s

That leaves 6 minutes of CI's 30. The grade's hand-off checks shared the
machine for its first 15 minutes. The equivalence targets then took their
stages from a variable of the project's own name (``7e5e0cf``), and CI ran
again in the same way on that commit, alone on the machine. It passed 45
of 45 in 20 min 51 s, which leaves 9 minutes, with the same four DEFs. The final DEF and GDS of all four
layouts equal those of the release checkout byte for byte. The first
attempt ran with the environment cleared as well as ``HOME``, so synthesis
found no kit files (``cannot read /platforms/asap7/lib/...``), and a
second attempt failed ``bench_top`` because a sign-off run of the first
was still writing into its folder (``holds files that signoff did not
write``). Both were stopped, and the run above started on an empty build
folder. The whole and release sign-off runs, flat timing and the hand-offs
stay outside CI, because one sign-off run of a top takes about 45 minutes
alone.

8. Skipped, unmet and open
==========================

* The 1.375 GHz tile fills 70.9% of its rows against the 68% target, and
  the routed floorplan check fails on its 70% bound. It is listed in
  ``signoff/pending`` as ``utilization_tile_1375`` with its cause
  (runs/grade_1375.rst, section 2.2).
* The top's levers of the plan for 727 ps (the drain merge's input
  registers clocked late, the skid counter and each chain's last flop
  beside their pins) were not used, since the top met 727 ps without them.
* Mutant 20 of the tile's draw survives the testbench at 727 ps. The
  unit testbench of the credits catches it (runs/grade_1375.rst,
  section 5). The testbench is the locked one and was not changed.
* antenna: the kit has no antenna rules. frozen, rebuilt and faults list
  nothing, and record is not applicable in the whole runs that write it.
* drc: the deck ran on sampled windows of each level. The full deck was
  not run.
* equiv and rtl compare with ``scan_en`` at 0, without the scan outputs.
* The tile scan shift checks of both grades ran in the first, stopped
  make on ``eaa14d0``, on the same layouts, and the second make found
  them up to date.
* The flat timing figures are those of the whole runs' make. A later run
  of the same targets, started to keep each corner's output in a file of
  its own, was stopped to free memory for the release runs.
* The 2.0 drain detour is explained (section 5) but not guarded.
* The compute reset's worst case with every synchronizer metastable is
  derived in doc/interface.rst, section 8.2, and not simulated.
* The top's views read the AHB-Lite outputs 7.8 ps (1.2 GHz) and 7.7 ps
  (1.375 GHz) less setup slack at SS than the layout, as in 2.0, and the
  1.2 GHz top's views read the drain inputs' hold at FF 3.0 ps below the
  layout. Both are pessimistic and within the check's bound. Their causes
  were not traced.
* The hand-off SDC check ran at SS and FF, not at TT, and the integrator's
  check at SS setup, FF hold and TT setup.
* No locked limit was found to misstate the requirements.
