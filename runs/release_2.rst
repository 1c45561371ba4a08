.. ----------------------------------------------------------------------------
.. release_2.rst : release 1.1, views and constraints for integration
.. ----------------------------------------------------------------------------

=====================================
Release 2: Galago-PEA 1.1
=====================================

1. Runs
=======

Release 1.1 is commit ``b70f3ce``. Commit ``8fe2dc7`` was cloned into a
folder beside the project's own checkout, so that the locked limits stand
where the sign-off command looks for them, with ``build/`` a link to an
empty folder. ``make -k signoff SIGNOFF_JOBS=6`` then built both levels
from the RTL, ran the sign-off command whole on the tile and on the top
with the tile's report, and ran the project's own checks. It started at
01:37 and ended at 02:56 with exit status 0, and wrote the figures of
``runs/signoff.csv``, which ``b70f3ce`` commits. Between ``8fe2dc7`` and
``b70f3ce`` only the top's views (``flow/galago_pea/views.tcl``), the view
rules and the hand-off rules changed, which the sign-off does not read.
In that checkout, moved on to ``b70f3ce``, the following ran::

  signoff run signoff/galago_pea.toml  --release -j 6 --out build/top_release
  signoff run signoff/galago_tile.toml --release -j 6 --out build/tile_release
  make handoff HANDOFF_RUN=release_2
  make integrator-timing handoff-sdc-check

The top's release run read the tile's report of the ``make signoff`` run,
on the same GDS.

2. Changes from 1.0
===================

The RTL is unchanged, and so is the tile's layout: its final DEF and GDS
equal those of release 1.0 byte for byte. The changes are listed below.

======================================  ============================================  ====================================================
Item                                    1.0                                           1.1
======================================  ============================================  ====================================================
Tile views, parasitics                  the router's extraction                       OpenROAD's, with the kit's rules and via resistances
Clock-to-output arcs of the views       nominal                                       late derate on the slow group, early on the fast one
Tile instances in the top's SDCs        derated by the global 5%                      cell derate 1.0 (``depth_derates``)
Top's views                             read the tile's views                         read the tile's nominal views, then derated
Hand-off SDC                            the project's, with the helper                standalone, clock reference as numbers per corner
``make integrator-timing``              top, func mode, own budgets                   both levels and modes, hand-off SDC, SS/FF/TT
Top layout                              runs/top_route_4.rst                          laid out again on the new tile views
======================================  ============================================  ====================================================

The timing model writes the setup and hold arcs of a view with the SDC's
derates in them, but both clock-to-output groups of each output with
nominal delays. A tile view written from the SDC with and without its four
``set_timing_derate`` lines differed only in its setup and hold arcs, and
its ``act_credit`` arcs read 294.5 ps (fast group) and 309.8 ps (slow
group) in both. The top's sign-off derated these arcs as cell delays of
the tile instance, which gave the same figures. An integrator who exempts
the block from the chip's derate, as is usual for a view of a hardened
block, would read them without any derate, and the block's outputs then
read up to 45.9 ps more setup slack than the sign-off (3.3 below). ``scripts/view_derate.py`` now multiplies the
delay tables of the slow group by the SDC's late derate and those of the
fast group by its early derate. It stops on an arc without exactly one
fast and one slow group, on a fast group that is slower, and on an SDC
whose cell and net derates differ. ``tests/views/test_view_derate.py``
checks the scaling and five bad inputs, and failed as intended with the
early factor on both groups::

  FAIL derated values ['105,210', '10,20', '126,231', '10,20', '30,40']

Since the tile's views now carry its derate, the top's SDCs set the tile
instances' cell derate to 1.0, so that the sign-off does not derate them
twice. The sign-off's ``sdc`` check took this with the reason under
``[timing] depth_derates``. Synthesis of the top gave the same netlist
with and without these lines. The top's own views are written with the
tile's nominal views and then derated as a whole. With the derated tile
views the top's scan outputs of the tile chains read 25.3 ps less setup
slack from the views than from the layout, the tile's derate counted
twice.

With the new extraction the first entries of the tile's setup and hold
tables moved by -5.5 to +6.0 ps at SS and by -2.7 to +3.0 ps at FF. The
top, laid out again from its floorplan on the new tile views, closed with
779 cells added or resized by the ECO stage.

===========================  ==================  ==================
Top figure                   1.0                 1.1
===========================  ==================  ==================
Setup slack, SS              +19.4 ps            +26.8 ps
Hold slack, FF               +8.1 ps             +12.0 ps
Placed cells                 34,963              33,708
Hold cells                   6,438               5,630
Hold cells on shift paths    4,065               3,904
Cell area                    5,697.2 um2         5,276.2 um2
Wire length                  634,070 um          595,579 um
Power, TT                    145.19 mW           144.57 mW
===========================  ==================  ==================

The hold cells were counted by ``scripts/hold_cells.py`` on the final
netlists.

3. Verdicts
===========

3.1 Sign-off
------------

The verdicts are listed below.

=============================  ===========================================================  ========
Run                            Verdict                                                      Time
=============================  ===========================================================  ========
Tile, ``make signoff``         ``SIGNOFF PASS galago_tile: 27 passed`` (lock passed)        17 min
Top, ``make signoff``          ``SIGNOFF PASS galago_pea: 29 passed`` (lock, levels, goals)  39 min
Tile, release                  ``SIGNOFF PASS galago_tile: 28 passed``                      20 min
Top, release                   ``SIGNOFF PASS galago_pea: 30 passed``                       40 min
=============================  ===========================================================  ========

In both release runs lock, goals and record passed: the project's copies
equal the locked files, the outline goals hold, and every main figure lies
within 2% of ``runs/signoff.csv``. The top's setup slack was +26.8 ps at
SS and its hold slack +12.0 ps at FF, as in the ``make signoff`` run. The
project's own checks of ``make signoff`` passed:

===============================  ==============================================================
Check                            Result
===============================  ==============================================================
Feed points                      PASS, 567 VDD and 546 VSS points as the grid stage wrote them
Scan shift, tile and top         ``SCAN PASS``, 2 tile chains and 3 top chains shift 128 bits
Equivalence, tile and top        PASS, both final netlists proved equal in 10 s and 3 s
Flat timing, SS                  ``FLAT TIMING PASS``, setup +26.8 ps, hold +16.6 ps
Flat timing, FF                  ``FLAT TIMING PASS``, setup +214.9 ps, hold +8.7 ps
Vt mix                           PASS, 7.2% SLVT in the tile, 5.4% in the top
Four-state reset check           ``XPROP PASS`` at both levels
===============================  ==============================================================

Flat timing took the top's own mean arrival as its reference (509.4 ps at
SS). Its largest insertion delay was 600.5 ps (tile 6), with 20.9 ps of
skew within each tile and 89.1 ps across the block at SS.

3.2 Hand-off SDC
----------------

For each level and mode a layout session read the project's SDC as the
sign-off does and recorded every port delay with its reference register's
late and early arrival. ``scripts/handoff_sdc.py`` wrote them into one SDC
per level and mode, with the arrivals of SS, TT and FF as numbers. A
second session read that SDC alone onto the same layout.
``make handoff-sdc-check`` compared every port's arrival at inputs and
required time at outputs, by clock, side and edge::

  Level        Mode   Corner    Ports   Times    Inputs   Outputs  Result
  -----------------------------------------------------------------------
  galago_tile  func   SS          425    2228    0.0001    0.0001  pass
  galago_tile  func   FF          425    2228    0.0001    0.0000  pass
  galago_tile  shift  SS          425    2228    0.0001    0.0002  pass
  galago_tile  shift  FF          425    2228    0.0001    0.0000  pass
  galago_pea   func   SS          916    6008    0.0001    0.0001  pass
  galago_pea   func   FF          916    6008    0.0001    0.0001  pass
  galago_pea   shift  SS          916    6008    0.0004    0.0003  pass
  galago_pea   shift  FF          916    6008    0.0003    0.0000  pass
  PASS the hand-off SDC puts the sign-off's delays on every port within 0.01 ps

The top's functional hand-off SDC was also read into a plain ``sta``
session with nothing but the hand-off's netlist, tile view and SPEF and
the kit's Liberty, with ``sdc_corner`` set. It gave the sign-off's worst
slack at both corners::

  SS  setup +26.8 ps  hold +16.6 ps
  FF  setup +214.8 ps  hold +12.0 ps

The session ran in ``build/handoff`` as follows, with ``CORNER`` set to
``ss`` and then ``ff``::

  set kit $env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach vt {L SL} {
    foreach {group date suffix} {AO 211120 .lib.gz INVBUF 220122 .lib.gz OA 211120 .lib.gz
                                 SIMPLE 211120 .lib.gz SEQ 220123 .lib} {
      read_liberty $kit/asap7sc7p5t_${group}_${vt}VT_[string toupper $env(CORNER)]_nldm_${date}${suffix}
    }
  }
  read_liberty galago_tile/galago_tile_$env(CORNER).lib
  read_verilog galago_pea/galago_pea.v
  link_design galago_pea
  read_spef galago_pea/galago_pea_$env(CORNER).spef
  set sdc_corner $env(CORNER)
  read_sdc galago_pea/galago_pea_func.sdc

A copy of the top's functional SDC, made for the 1.0 layout while the
check was written, with its SS late ``clk`` arrival raised by 0.1 ps,
failed at 2,722 of 6,008 port times.

3.3 Integrator's timing
-----------------------

The gaps of runs/release_1.rst, section 4, were first split into the
part that came from the comparison and the part that came from the views.
The views' part is the difference that the comparison below gives on the
1.0 views and layout, and the comparison's part is the rest. The inputs'
gaps came from the comparison alone. The outputs' gaps came from the views,
and the 1.0 comparison moved them by -24.8 to +18.4 ps, hiding most of
them at FF.

==========  =====  ==============  =======  ==========  ==============  =======  ==========
Group       Dir    SS setup, 1.0   Views    Comparison  FF hold, 1.0    Views    Comparison
==========  =====  ==============  =======  ==========  ==============  =======  ==========
``act``     in     +27.2 ps        +0.1     +27.1       +26.4 ps        -0.1     +26.5
``act``     out    +18.2 ps        +41.7    -23.5       -6.2 ps         +18.6    -24.8
``drain``   in     +27.2 ps        +0.2     +27.0       +26.4 ps        -0.2     +26.6
AHB-Lite    out    +37.6 ps        +19.2    +18.4       -8.6 ps         +5.3     -13.9
``scan``    out    +22.3 ps        +45.9    -23.6       -8.4 ps         +5.5     -13.9
==========  =====  ==============  =======  ==========  ==============  =======  ==========

The comparison was set up so that both sessions put the same arrival and
required time on every pin. The layout session reads the sign-off's
layout, parasitics and SDC, which launches each input from the reference
register's derated arrival. The views session reads the LEF and Liberty in
a wrapper with the hand-off SDC, which puts the same numbers on the ports,
and sets the block instance's cell derate to 1.0. Both drive the clock port
through the SDC's ``BUFx2_ASAP7_75t_L``. Measured from the clock pin, the
pin times of the two sessions agreed within 2.1 ps on every port and
within 1.1 ps on all but ``scan_in[0]``, whose 5.4 fF net the view holds
as a lumped pin capacitance. The remaining difference of slack is the
views'. The largest differences, views less layout, over every group of
both modes are given below.

==========  ===========  =================  ===========================
Level       Check        Most optimistic    Most pessimistic
==========  ===========  =================  ===========================
Block       SS setup     +0.3 ps            -8.4 ps (AHB-Lite outputs)
Block       FF hold      +0.2 ps            -0.3 ps
Block       TT setup     +0.2 ps            -6.4 ps (AHB-Lite outputs)
Tile        SS setup     +0.0 ps            -0.5 ps
Tile        FF hold      +0.1 ps            -0.2 ps
Tile        TT setup     +0.0 ps            -0.5 ps
==========  ===========  =================  ===========================

The check fails a group whose views read more than 2 ps more slack than
the layout, or more than 12 ps less, which lies below the 18 ps that a
second 5% derate would take from the tile's shortest clock-to-output arc.
The layout sessions agreed with the sign-off's own path list within
0.5 ps wherever it lists the path.

The block's AHB-Lite outputs are the only groups beyond 2 ps. On
``hrdata[4]`` the falling arc agrees within 1.0 ps, and the rising one
reads 589.7 ps from the views against 581.3 ps on the layout at SS. The
slow group of the SS view gives 547.5 ps at the clock pin's 35 ps slew and
the 10.25 fF load, while the layout's worst path without its derate is
538.4 ps, so the timing model holds a rising path about 9 ps slower than
any that the layout times. Its cause was not traced further, and the
views are pessimistic there.

Views with the derate taken out failed. The top's nominal views of this
layout, read with the instance derate at 1.0, gave among 30 findings::

  act      out              228.4    188.7   +39.8*             90.1     71.3   +18.7*
  scan     out              104.0     58.9   +45.1*             66.1     60.4    +5.7*

The release 1.0 views failed in the same way at both levels (30 findings
at the top, 18 at the tile).

3.4 Manifest
------------

``make handoff HANDOFF_RUN=release_2`` wrote 34 files and their manifest,
four more than in 1.0: the standalone SDC of each level and mode, beside
the project's SDCs, which now carry a ``_signoff`` suffix::

  PASS handoff manifest: 34 files, 0 failures, build/handoff/MANIFEST.txt

The manifest held the tile's LEF and Liberty views to the files that the
top's sign-off read, and each standalone SDC to the project's SDC that it
was made from, by their SHA-256.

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
  is timed from them as well. They gave the same differences in both
  modes.
* Clock tree path arcs (the views' insertion delay) stay nominal, because
  the top's tree builder balances nominal delays against them. A session
  with ideal clocks therefore subtracts a nominal insertion from derated
  clock-to-output arcs.

5. CI
=====

The release commit ``b70f3ce`` was cloned into an empty folder with no
sibling folders, and ``.ci/run`` ran with an empty ``HOME``, beside the top's
release run. ``make ci`` ran one step more than for 1.0, the test of the
view derate script, and ended::

  0 listed misses
  22 passed, 0 failed
  real    22m6.308s

Its final DEF and GDS of both levels equal those of the release checkout
byte for byte.
