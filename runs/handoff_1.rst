.. ----------------------------------------------------------------------------
.. handoff_1.rst : hand-off views, manifest and integrator timing
.. ----------------------------------------------------------------------------

=====================================================
Hand-off 1: views of the signed-off layouts
=====================================================

1. Run
======

The hand-off views of both levels were built for the layouts signed off in
runs/tile_signoff_3.rst (run 3b) and runs/top_signoff_2.rst, with the rules
of ``flow/handoff.mk``. The top was rebuilt in ``build/galago_pea`` after
its sign-off, for the hold repair change that later landed as ``f186a95``,
so ``build/`` no longer held the signed top. The views were therefore built
from a folder of copies of the signed files (``$SIGNED`` below), each
checked as in section 2. ``$OLD`` gives ``-o`` for each layout product that
the rules name, and ``make -n`` showed only the hand-off recipes with it,
so no layout stage ran. The commands were::

  make $OLD handoff TILE_DIR=$SIGNED/galago_tile TOP_STAGES=$SIGNED/galago_pea \
    HANDOFF_RUN=top_signoff_2
  make $OLD integrator-timing TILE_DIR=$SIGNED/galago_tile TOP_STAGES=$SIGNED/galago_pea

``make handoff`` took 28 s and passed. ``make integrator-timing`` took
2 minutes and stopped on a difference in every port group (section 6).

2. Sources
==========

The source of each group of files and the check that ties it to the
signed-off layout are given below.

=========================  ===============================  ===================================================
Files                      Source                           Check
=========================  ===============================  ===================================================
Top DEF and GDS            copies made during the sign-off  SHA-256 equal to the top report's inputs
Top netlist, LEF, Liberty  the same copy step as the DEF    the views give the same port slack as those
                                                            of a later build of the same DEF, to 0.1 ps
Top scan chains            the top rebuilt after sign-off,  every SI of the 3 chains (7,232 flops) traced
                           for a change after placement     in the signed netlist to the listed predecessor
Top feed points            the same rebuild                 equal to ``[power]`` of ``signoff/galago_pea.toml``
Tile DEF, LEF, Liberty     the tile rebuilt after sign-off  SHA-256 equal to the reports' inputs
Tile netlist, chains,      the same rebuild                 written with the signed DEF, and the 2 chains
registers, slices                                           (13,154 flops) traced as for the top
Tile GDS                   copy made during the sign-off    SHA-256 equal to the reports' inputs
Parasitics                 extracted from the signed DEFs   section 4
=========================  ===============================  ===================================================

3. Manifest
===========

``build/handoff/MANIFEST.txt`` begins as follows, with long lines cut::

  Galago-PEA hand-off, sign-off run top_signoff_2
  commit 90ac8d1576d2d83db7fb3263627fc63f186401ea (90ac8d1-dirty), tree NOT clean

  galago_tile  PASS   build/tile_signoff/report.json  sha256 27acd761d2bbc476...
  galago_pea   PASS   build/top_signoff/report.json  sha256 8310e8da1c4fd2cc...

  SPEF: 1 RC model in /opt/orfs/flow/platforms/asap7/rcx_patterns.rules
        the kit's extraction rules hold one RC model, so every corner's SPEF ...

  galago_tile/galago_tile.gds    90235932  f880cf2a66c97454...  equal to build/galago_tile/final.gds ...
  galago_tile/galago_tile.def    80923564  b0c998c767f7942d...  equal to build/galago_tile/final.def ...
  galago_tile/scan_chains.txt      849006  eeaab2fb6c50a4b1...  file not read by the sign-off
  galago_pea/galago_pea.gds     228374308  40753e67f0fdb664...  equal to build/galago_pea/final.gds ...
  galago_pea/galago_pea.def     146145117  36042452a3881665...  equal to build/galago_pea/final.def ...
  galago_pea/galago_pea_ss.spef  96674054  a7180ccc259cd92f...  made from a file equal to build/galago_pea/final.def ...
  PASS 30 files, 0 failures

The tree was not clean, because the working tree held uncommitted edits to
the testbench, the flat timing script and these hand-off files. The manifest notes
that four testbench files differ from the copies that both sign-off runs
read. No RTL, constraint or design file differs.

4. Tile Views and Parasitics
============================

The tile's views in the hand-off are compared below with the files named
under ``[[macro]]`` in ``signoff/galago_pea.toml`` and with the inputs that
the top's report lists. All four are equal.

===========  ==============================================  ================  =====
Role         ``[[macro]]`` file                              Report SHA-256    Equal
===========  ==============================================  ================  =====
lef          ``build/galago_tile/views/galago_tile.lef``     2f0cf0cfefb0e071  yes
lib.slow     ``build/galago_tile/views/galago_tile_ss.lib``  984cd4b03b8b3bb9  yes
lib.typical  ``build/galago_tile/views/galago_tile_tt.lib``  1d7f42dcc02b782d  yes
lib.fast     ``build/galago_tile/views/galago_tile_ff.lib``  a2e8d8e99e90ff9d  yes
===========  ==============================================  ================  =====

The kit's rules (``rcx_patterns.rules``) hold one RC model, so no max RC or
min RC set exists for the slow and fast corners. Each corner was still
extracted in a session of its own, from the signed DEF with
``extract_parasitics`` on model 0, and the SS, TT and FF files of each
level are byte for byte the same. The sign-off's own SS, TT and FF
parasitics are equal to each other as well. Every net's total capacitance
in the new files equals that of the flow's ``final.spef`` of the same
layout, on 53,213 tile nets and 49,281 top nets, and the top's total is
118.692 pF. Extraction from the DEF and from ``7_final.odb`` gave the same
totals.

5. Failures of the Manifest
===========================

The manifest was made to fail on the inputs below, and each case exits 1.

==========================================  ========
Input                                       Failures
==========================================  ========
``make handoff`` on ``build/`` as it stood  4
Top netlist emptied                         1
Tile FF SPEF removed                        1
Tile LEF with one line added                2
Top report with verdict FAIL                1
Tile report missing                         1
==========================================  ========

The lines of each case, in the same order, were::

  FAIL build/galago_tile/final.gds as the galago_tile sign-off read it has no equal in the hand-off
  FAIL build/galago_pea/final.def as the galago_pea sign-off read it has no equal in the hand-off
  FAIL build/galago_pea/final.gds as the galago_pea sign-off read it has no equal in the hand-off
  FAIL build/galago_tile/final.gds as the galago_pea sign-off read it has no equal in the hand-off

  FAIL galago_pea/galago_pea.v is empty

  FAIL galago_tile/galago_tile_ff.spef is missing

  FAIL build/galago_tile/views/galago_tile.lef as the galago_pea sign-off read it has no equal in the hand-off
  FAIL no galago_tile file of the hand-off equals [[macro]] lef build/galago_tile/views/galago_tile.lef
       as the galago_pea sign-off read it

  FAIL .../report.json: verdict 'FAIL', not SIGNOFF PASS

  FAIL sign-off report .../report.json is missing

The first case is real. The top's DEF and GDS come from the rebuild of
section 1. The tile's GDS was streamed again from the same DEF, and only
its dates differ: with the date fields of its BGNLIB record and 168 BGNSTR
records set to zero, the new and the signed GDS give the same SHA-256. The
GDS writer stamps the time of writing, so a GDS streamed after sign-off
never matches its report, even from the same DEF.

6. Integrator Timing
====================

6.1 Sessions
------------

The views session reads the top's LEF and Liberty into OpenROAD, writes a
wrapper with every pin of the abstract on a port of the same name, and
sets the budgets of doc/integration.rst: clocks of 833 and 2500 ps, 20 ps
and 8 ps of uncertainty, a ``BUFx2_ASAP7_75t_L`` on every input, 5 fF and
10 fF loads, and each delay counted from the mean clock arrival of
runs/top_signoff_2.rst (519.4 ps for ``clk`` and 80.4 ps for ``hclk`` at
SS, 311.5 ps and 45.6 ps at FF), with a minimum delay of 0 ps. The clocks
must be propagated. With ideal clocks the timer takes the views' own clock
tree delay out of every arc, and ``act_valid[6]`` read -391.6 ps of setup
with a 468.2 ps "macro clock tree delay".

The layout session reads the signed DEF with the sign-off's own
parasitics, the tile's views and ``constraints/galago_pea_func.sdc``, one
corner a session. It reproduces the sign-off wherever the sign-off lists
the path, within 0.5 ps, for example:

=========================================  ==========  ==========
Path                                       Layout      Sign-off
=========================================  ==========  ==========
``drain_ready``, setup at SS               23.2 ps     23.167 ps
``scan_out[5]``, output setup at SS        51.2 ps     51.166 ps
``hresp``, output hold at FF               52.8 ps     52.824 ps
``drain_ready`` to a clock gate, FF setup  237.5 ps    237.51 ps
=========================================  ==========  ==========

6.2 Comparison
--------------

The tolerance is 2 ps. The views are written by the same kind of timer from
the same layout, so table interpolation and rounding account for about
1 ps, and anything more means that the integrator reads another block than
the sign-off did. The worst slack of each group is compared below in ps,
setup at SS and hold at FF. A positive difference is slack that the views show and
the sign-off does not.

==========  ===  =========  =========  =======  =========  =========  =======
Group       Dir  SS views   SS layout  Diff     FF views   FF layout  Diff
==========  ===  =========  =========  =======  =========  =========  =======
act lanes   in   76.6       66.3       +10.3    45.1       13.2       +31.9
act lanes   out  178.0      155.1      +22.9    55.1       64.4       -9.3
weights     in   234.9      210.3      +24.6    43.4       12.6       +30.8
weights     out  284.8      276.2      +8.6     89.7       95.2       -5.5
drain       in   34.9       23.2       +11.7    55.3       24.7       +30.6
drain       out  196.0      184.0      +12.0    46.7       58.5       -11.8
AHB-Lite    in   1035.3     1052.3     -17.0    25.2       10.1       +15.1
AHB-Lite    out  906.4      875.6      +30.8    45.9       52.8       -6.9
scan        in   160.9      146.5      +14.4    27.7       5.0        +22.7
scan        out  82.4       51.2       +31.2    50.3       56.8       -6.5
==========  ===  =========  =========  =======  =========  =========  =======

All 20 group checks differ by more than 2 ps, so the comparison exits 1
and ``make integrator-timing`` fails. The findings that matter are the
optimistic ones: every input group reads 15 to 32 ps more hold slack at FF
than the sign-off, and every output group 9 to 31 ps more setup slack at
SS. An integrator who trusts
the views would see 45.1 ps of hold on the lanes where the block has
13.2 ps.

6.3 Causes
----------

Three causes were found, and together they do not yet account for every
group.

The sign-off does not time the budgets from the mean arrival. It sets them
on the register nearest the mean and launches and captures them at that
register's derated arrival: the late 555.4 ps at SS
(``u_drain_merge.g_input[0].input_data[105]``, early 483.4 ps) and the
early 290.0 ps at FF (``u_drain_merge.u_skid.g_entry[2].entry_data[52]``,
late 332.9 ps). For ``hclk`` these are 87.4 ps and 42.1 ps.

The views' clock-to-output arcs carry no OCV derate. The table below
compares the output arrival of the views with the layout session on the
flow's own parasitics, with a strong driver on the clock pins as the views
were written without one, at SS.

==================  ==========  ======================  ======================
Output              Views       Layout, 5% derate        Layout, no derate
==================  ==========  ======================  ======================
``act_ready[2]``    834.4 ps    880.1 ps                838.2 ps
``drain_data[64]``  776.4 ps    819.1 ps                780.1 ps
``scan_out[5]``     916.0 ps    965.6 ps                919.6 ps
``hrdata[4]``       554.0 ps    578.3 ps                550.8 ps
==================  ==========  ======================  ======================

The views were written from the flow's ``final.spef``, not from the
sign-off's extraction, which sets its own via resistances. On the same DEF,
the layout session on the flow's parasitics reads ``drain_ready`` at
10.6 ps of setup instead of 23.2 ps, and the lane inputs at 52.0 ps
instead of 66.3 ps. The flat timing of runs/top_route_3.rst reads these
same parasitics, and its -3.3 ps miss is on ``drain_ready``.

With the derated arrivals in place of the means, the views still differ
from the layout by -26 to +67 ps at SS and -3 to +19 ps at FF, so the
reference explains part of the hold difference on the inputs and little
of the rest. Adding the 5% derate to the views' delay arcs in the session
did not close the gap either.

7. Not Run
==========

* No layout stage, view or GDS was rebuilt for this record, and the full
  ``make handoff`` with its prerequisites has not run from a clean
  checkout. On ``build/`` as it stands it fails (section 5) until the
  rebuilt top is signed off again.
* The top's netlist and views are the copies made during the sign-off.
  They were not compared byte for byte with a build of the signed DEF,
  which no longer exists, only by their port timing.
* The views' causes of section 6.3 were not mended. The views are written
  by ``flow/galago_pea/views.tcl``, which this run did not change.
* The tile's views were not timed as an integrator would time them.
* Neither the full DRC deck nor LVS was run on the hand-off GDS. They are
  the signed files, checked by checksum only.
