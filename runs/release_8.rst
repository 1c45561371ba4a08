.. ----------------------------------------------------------------------------
.. release_8.rst : release 3.1, four RTL faults mended and three checks made whole
.. ----------------------------------------------------------------------------

=====================================
Release 8: Galago-PEA 3.1
=====================================

1. Runs
=======

Release 3.1 mends four faults of the top's RTL (section 2), times
``scan_en`` at sign-off, adds the 1.375 GHz grade's floorplan, scan shift
and equivalence checks to CI, and takes the accumulate loop's longest net
on the worst path to each loop register (section 3). The tiles' RTL does
not change. The top of both grades is synthesized from the mended sources
and laid out afresh, and both tiles keep the layouts of 3.0.

Release 3.1 is commit ``30f097e``. The runs listed below ran on that
commit, in a clone beside the project's own checkout, so that the
locked limits stand where the sign-off command looks for them, with
``build/`` a link to a folder of its own. The layouts themselves were
built in a clone of ``09e49ef`` that shares the build folder. The commits
from ``09e49ef`` to ``30f097e`` change the top's shift SDCs (``b9ced56``,
section 3.1), records, the README, the integration notes, pictures and
CI's script, and none of them reaches a layout, so the layouts were not
built again. The runs of the release are listed below in the order in
which they started::

  make -k tile_scan_check top_scan_check equivalence-tile equivalence-top \
          vt-mix xprop irq-driver check-floorplan-final      (and GRADE=1375)
  signoff run signoff/galago_tile.toml --record -j 3 --out build/tile_signoff
  signoff run signoff/galago_tile_1375.toml --record -j 3 --out build/1375/tile_signoff
  signoff run signoff/galago_tile.toml --release -j 3 --out build/tile_release
  signoff run signoff/galago_pea.toml --record -j 5 --out build/top_signoff
  signoff run signoff/galago_pea_1375.toml --record -j 5 --out build/1375/top_signoff
  signoff run signoff/galago_tile_1375.toml --release -j 3 --out build/1375/tile_release
  signoff run signoff/galago_pea.toml --release -j 5 --out build/top_release   (stopped, below)
  make handoff HANDOFF_RUN=release_8 integrator-timing handoff-sdc-check
  make GRADE=1375 handoff HANDOFF_RUN=release_8_1375 integrator-timing handoff-sdc-check
  make flat-timing                                 (and GRADE=1375; FF stopped, below)
  signoff run signoff/galago_pea.toml --release -j 5 --out build/top_release
  signoff run signoff/galago_pea_1375.toml --release -j 5 --out build/1375/top_release
  the recipes of make flat-timing-ff               (and GRADE=1375)

The first release run of the 1.2 GHz top on ``30f097e`` was stopped after
80 minutes, with its drc windows at 143 of 322 and 25 checks passed and
none failed, because it could not end before the records of that day
were closed; the 1.375 GHz top's had not started. The flat timing runs at
SS passed then with the figures of ``b9ced56`` (setup +17.3 and +22.0 ps,
insertion 601.9 and 612.1 ps), and the FF runs were stopped unfinished.
The 1.375 GHz hand-off was started as one make and, 30 minutes in,
started again with 4 jobs, which kept the sessions it had finished.

Both tops' release runs then ran on ``30f097e``, two at once, on the
layouts and whole runs above. Each took two hours, most of it the drc
deck's 322 windows (7,193 s and 7,151 s), and each passed with 30 checks
and its record 18 of 18. The flat timing runs at FF ran one after the
other beside them, as the recipes of ``make flat-timing-ff`` typed out in
the release clone (a make there would have rebuilt the layouts, whose
sources the clone had checked out afresh). Both passed, with hold +9.0 ps
at 1.2 GHz and +7.6 ps at 1.375 GHz, the figures of ``b9ced56``, in 21
and 23 minutes.

The scan, equivalence and scan shift checks' inputs had not changed
since their runs on ``b9ced56``, so their results were moved aside first
to make them run again.

Four runs on ``30f097e`` were lost, and each was run again from the
start:

* The first whole runs of both tops started beside the 1.2 GHz tile's
  whole run. The 1.375 GHz top's was killed by the kernel 17 minutes in,
  when the machine's free memory fell to 63 MB with three sign-off runs
  at their largest (each top's run holds about 10 to 12.6 GB). It was
  started again with 4 jobs.
* The 1.2 GHz top's whole run then failed ``power``, ``ir`` and
  ``levels`` with ``error run: macro.report: there is no file
  build/tile_signoff/report.json``: the top's run reads the tile's
  report, and the tile's whole run, started at the same time, had emptied
  that folder. The top's whole runs must follow the tile's of their
  grade. The 1.2 GHz top's whole run was started again once the tile's
  had passed, and the second 1.375 GHz top's run was stopped, because the
  1.375 GHz tile's whole run had started under it.
* The 1.2 GHz top's first release run, started beside its failed whole
  run and two tile runs, was killed by the kernel after 13 minutes.

From then on at most two runs of a top, or one top's run and two tiles',
ran at once.

The layouts were first signed off in the clone of ``09e49ef``, and the
release runs then ran on ``b9ced56``. Those runs all passed, with the
figures that sections 4 and 5 give. The runs on ``30f097e`` put the whole
runs and the release runs of all four configurations on one commit. Two release runs of
the tops on ``b9ced56``, started beside two whole runs of the tops and a
tile's release run, were stopped at 0.3 GB of free memory before any check
had failed, and were started again once the whole runs had ended.

The 1.2 GHz tile's final DEF and GDS equal those of releases 2.0 and 3.0
byte for byte (``5049d8bdc2a3``, ``c3daf799e6d8``), and the 1.375 GHz
tile's equal those of 3.0 (``a618ac2047d4``, ``884c636434e3``). The tops
are new: the 1.2 GHz top's DEF ``c7cfc64e35fe`` and the 1.375 GHz top's
``b5eb2d5c2cd2``. Each came out equal in the project's checkout and in the
release clone.

2. Faults of the top's RTL
==========================

Four faults of release 3.0 lay in the top's RTL. Each is mended at its
cause in ``d10b232``, and each has a run of the block testbench that fails
on the 3.0 RTL (``5757ada``) and passes on the mended RTL at 833 ps and
727 ps. The tests join three of the sign-off's bench runs, which take
several tests in one run (``+test=ahb,busy_done``,
``+test=compute_reset,start_dropped`` and
``+test=layer_order,start_ignored,withdraw``), because the command takes
at most 12 runs. The results on both RTLs are given below.

=================  ===========================================  =========================
Test               3.0 RTL, 833 and 727 ps                      3.1 RTL, both periods
=================  ===========================================  =========================
``busy_done``      FAIL, 20 of 20 layers: reads ``01 01 01 00   PASS
                   02`` or ``01 01 00 00 02``
``withdraw``       FAIL, 4 of 4 cases: 5 of 6 tuples taken, or  PASS, each final tuple or
                   5 of 6 beats marked last, no layer end       beat taken at its first
                                                                offer
``start_ignored``  FAIL, 12 of 12 STARTs: ``21 ... 21 01 09``   PASS, ``21 ... 21 09``
``start_dropped``  FAIL, 24 of 40 resets: ``21 ... 31 10 14``   PASS, ``21 ... 31 14``
=================  ===========================================  =========================

BUSY before DONE. BUSY read the running level straight from its
synchronizer, while DONE passed the done request's synchronizer and two
``hclk`` registers more (``layer_done`` in config_cdc and ``status_done``
in ahb_regs). The running level falls one ``clk`` edge after the done
request rises, which cannot cover two ``hclk`` cycles, and a metastable
first stage on the done request can add a third. The compute side now
sends a busy level (``busy_level``, the start take, the running level or
the done request, registered), which stays high until the done request
has been acknowledged. The acknowledge is sent only after the fabric side
has seen the request, so BUSY falls two or more ``hclk`` edges after DONE
is set, whichever way the synchronizers resolve. DONE is set at the edge
at which the fabric side sees the request rise, and the three counters
are copied at that same edge.

Withdrawn final beat. While the final beat or tuple was due, the ready
register of act_dist and weight_bcast took a high ready as a take, so the
ready fell for a cycle after every high cycle. A source that offers on
every other edge then met the ready only in the cycles in which it did
not offer. The end term now counts the handshake itself. The testbench's
ready model of interface section 7.2 was changed with it, and on the old
model ``conv1x1`` and ``layer_order`` failed the mended RTL (``act_ready
high with no credit free``).

START_IGNORED and START_DROPPED. Both flags were registered from the
terms that clear PENDING and then set in ahb_regs one edge later. They are
now decided from those terms (the completed start with the held ignored
flag, and the reset event with PENDING), so the flag is set at the edge
that clears PENDING. COMPUTE_RESET rises one edge before PENDING clears,
as interface section 8.1 gives it, so a read of ``0x31`` still comes
first. In ``start_dropped``, a reset 5 to 7 ``clk`` cycles after the START
finds the start already taken on both RTLs, PENDING clears on the
acknowledge and no flag is set. The test requires ``0x14`` wherever
START_DROPPED is set, and a dropped START wherever the reset came before
the first edge that could see the request.

The same cause was looked for in every other STATUS bit and counter. The
counters were copied one edge before DONE was set, and are now copied at
the same edge. PENDING and BUSY at a start, DONE and ``irq``, and DONE and
PENDING at a START write change at one edge already.

3. Checks made whole
====================

3.1 ``scan_en`` at sign-off
---------------------------

Both sign-off modes used to hold ``scan_en`` by case analysis, so no
path from the port to the scan flops' SE pins and the clock gates' test
enables was timed at sign-off. The shift SDCs of both levels and both
grades now leave it free, so that the shift cycle times it with 2000 ps
outside the block. The tile takes it 3500 ps after its clock reference,
which leaves the top's tree 1500 ps to the farthest tile (tile 6, about
490 um from the west pin). The tiles' and the top's views now carry its
setup and hold arcs, which is their only change (a comparison of the old
and new 1.2 GHz tile view at SS shows two new arcs and no changed one).

At the top, ``scan_en`` carries an input delay on each clock. A false
path between the clocks through ``scan_en`` failed the sign-off's
``constrained`` check (no bound on the paths to the clock gates' SE
pins), and a bound as long as the shift cycle would exceed the locked
``max_delay_ns``. The crossing bounds of the shift mode therefore start at
the registers' clock pins that each clock reaches, and ``scan_en``'s two
delays are timed into both clocks' registers in one shift cycle. With
``scan_en`` free, the crossing check searches the shift mode too, and
the reset's crossing is listed for that mode with its reason.

The slack on ``scan_en`` in the shift mode is given below, from
``--only timing`` runs on the 3.1 layouts with the release SDCs.

======================  =========================  =========================
Level                   1.2 GHz, setup SS / hold   1.375 GHz, setup SS /
                        FF                         hold FF
======================  =========================  =========================
Tile                    +1123.3 / +21.2 ps         +1194.9 / +35.9 ps
Top, flops and tile     +1705.1 / +15.4 ps         +1807.3 / +14.0 ps
pins
======================  =========================  =========================

The tile's worst setup is a bank's clock gate, 7 cells from the pin. The
top's tree to tile 6 takes 925 ps through 21 buffers at 1.2 GHz and
710 ps through 16 at 1.375 GHz, against the 1500 ps allowance. The layout
flow still times ``scan_en`` with the functional budgets and a multicycle
of one shift cycle, and cuts its pairs between the clocks. That is looser
than sign-off, and the trees land well inside the sign-off budget.

3.2 CI on the 1.375 GHz netlists
--------------------------------

The grade's CI group now runs the placed floorplan check, the scan shift
check and equivalence on both levels of the grade, and the routed tile's
floorplan check under two keys: ``utilization_tile_1375`` (utilization
alone, the listed miss) and ``floorplan_final_tile_1375`` (its other 22
items). On copies of the 3.1 layouts the eight steps took 82 s in all:

=============================  ======  ==========================================
Key                            Time    Result
=============================  ======  ==========================================
``floorplan_tile_1375``        4.6 s   PASS, 23 of 23 (placed, 67.3%)
``utilization_tile_1375``      9.1 s   FAIL, 70.9% against 70%, listed MISS
``floorplan_final_tile_1375``  7.2 s   PASS, 22 of 22
``scan_tile_1375``             6.1 s   PASS, 2 chains of 6,577, 128 bits
``equivalence_tile_1375``      36.4 s  PASS, equivalent
``floorplan_top_1375``         2.8 s   PASS, 36 of 36
``scan_top_1375``              2.9 s   PASS, 3 chains
``equivalence_top_1375``       11.9 s  PASS, equivalent
=============================  ======  ==========================================

3.3 The accumulate loop's longest net
-------------------------------------

The flow's loop report took the longest net on the single worst path
among the loop's 4,320 registers (the banks' entries and the crossbars'
queue heads). It now takes the worst path to every register of the loop
and the longest net on any of them, measured along its routed wires after
routing and by its pins' half perimeter before. A net that lies only on
other paths between the loop's registers is not measured. The routed
figures of the final stage are given below.

=========  ===========  ========  ==========  =============================================
Grade      Loop slack   Paths     Nets        Longest net
=========  ===========  ========  ==========  =============================================
1.2 GHz    +36.5 ps     8,568     7,996       108.9 um, ``_031412_``, an AO32 of the queue
                                              head's select to
                                              ``g_kernel[2].u_crossbar.g_queue[0]``'s
                                              ``head_product_q[6]``, two pins
1.375 GHz  +22.3 ps     8,563     8,444       112.2 um, ``net2734``, a repair inverter
                                              driving eight AO32 selects
=========  ===========  ========  ==========  =============================================

The worst path's own longest net was 17.8 um and 18.0 um (release 3.0).
The long nets run from the crossbar's select logic, beside the multiplier
slices, to the queue heads, and their paths keep positive slack.

4. Verdicts and figures
=======================

The verdicts of the runs on ``30f097e`` are listed below. The figures of every whole run on ``30f097e`` equal
those of the runs on ``09e49ef`` digit for digit.

=======================================  =======================================================
Run                                      Verdict
=======================================  =======================================================
Sign-off whole, tile 1.2 GHz             SIGNOFF PASS galago_tile: 27 passed
Sign-off whole, top 1.2 GHz              SIGNOFF PASS galago_pea: 29 passed
Sign-off whole, tile 1.375 GHz           SIGNOFF PASS galago_tile_1375: 27 passed
Sign-off whole, top 1.375 GHz            SIGNOFF PASS galago_pea_1375: 29 passed
Release run, tile 1.2 GHz                SIGNOFF PASS galago_tile: 28 passed, record 16 of 16
Release run, tile 1.375 GHz              SIGNOFF PASS galago_tile_1375: 28 passed, record 16 of 16
Release run, top 1.2 GHz                 SIGNOFF PASS galago_pea: 30 passed, record 18 of 18
Release run, top 1.375 GHz               SIGNOFF PASS galago_pea_1375: 30 passed, record 18
                                         of 18
Scan shift, both levels, both grades     SCAN PASS: 128 bits through the tile's 2 chains
                                         (6,577 flops each) and the top's 3 (3,558, 3,558
                                         and 212)
Equivalence with the RTL                 PASS, equivalent: tile 34 s and 37 s, top 11 s and
                                         13 s (1.2 and 1.375 GHz)
Four-state reset check                   XPROP PASS, tile and top
Vt mix                                   PASS: 8.4% and 6.1% SLVT (1.2 GHz tile, top),
                                         18.4% and 9.4% (1.375 GHz)
Output driver check of ``irq``           PASS at both grades: ``u_ahb_regs.irq_q`` through
                                         2 buffers
Flat timing, SS and FF                   FLAT TIMING PASS at SS and FF at both grades
Routed floorplan check                   PASS at both levels of the 1.2 GHz grade and at the
                                         1.375 GHz top; FAIL at the 1.375 GHz tile on
                                         utilization (70.9%, bound 70%), a listed miss
Hand-off, 1.2 GHz                        PASS: manifest of 36 files with 0 failures,
                                         integrator timing and SDC check (section 5)
Hand-off, 1.375 GHz                      PASS: manifest of 36 files with 0 failures,
                                         integrator timing and SDC check (section 5)
CI                                       the landing CI of ``f08f388`` passed in 2,027 s;
                                         with the groups rearranged, 1,298 s here (section 6)
=======================================  =======================================================

The figures of both grades of 3.0 (runs/release_7.rst) and 3.1 are
compared below, in ps where no unit is given. Slack, the tree's latency
and skew, power and IR drop are the sign-off command's figures from the
whole runs. Flat timing comes from the project's flat timing on
``30f097e``, the loop's figures from the flow's routed report, cells and
the SLVT share from ``scripts/vt_mix.py`` (spare cells apart) and hold
cells from ``scripts/hold_cells.py``. The tiles' layouts are those of 3.0,
so their figures do not move, apart from the loop's longest net, which is
now measured on the worst path to each loop register.

=========================================  ===============  ===============  ===============  ===============
Figure                                     3.0, 1.2 GHz     3.1, 1.2 GHz     3.0, 1.375 GHz   3.1, 1.375 GHz
=========================================  ===============  ===============  ===============  ===============
Top setup, SS / hold, FF                   +60.4 / +12.0    +16.1 / +12.1    +11.8 / +11.9    +22.0 / +7.6
Top setup, TT / FF                         +165.3 / +221.9  +170.6 / +221.8  +108.3 / +162.0  +129.1 / +179.6
Top shift setup, SS                        n/a              +566.8           n/a              +472.2
``scan_en`` in shift, top, SS / FF hold    not timed        +1705.1 / +15.4  not timed        +1807.3 / +14.0
Flat timing, SS setup / FF hold            +36.8 / +9.0     +17.3 / +9.0     +11.8 / +9.5     +22.0 / +7.6
Loop slack / longest net (1)               +36.5 / 17.8 um  +36.5 / 108.9    +22.3 / 18.0 um  +22.3 / 112.2
                                                            um                                um
Top tree, mean latency / skew, SS          510.1 / 51.9     511.2 / 39.7     508.5 / 59.9     510.5 / 47.7
Flat insertion / skew across               608.1 / 95.9     601.9 / 76.8     606.5 / 103.4    612.1 / 97.2
SLVT share of the top                      4.1%             6.1%             8.6%             9.4%
Cells of the top                           29,280           30,407           30,025           29,681
Hold cells of the top                      2,117            2,125            2,518            2,211
Top wire length (um)                       589,279          604,645          602,024          621,216
Power at TT on the workload, block (mW)    146.97           147.19           173.05           173.41
Static IR drop, top                        0.83%            0.83%            0.97%            0.97%
Mutants of the top, all / control          96.7% / 95%      96.7% / 90%      96.7% / 95%      96.7% / 90%
=========================================  ===============  ===============  ===============  ===============

(1) 3.0: the longest net on the single worst loop path; 3.1: the
longest net on the worst path to each loop register (section 3.3).

The moves of more than 2 ps or 2% are as follows.

* The 1.2 GHz top's setup at SS falls from +60.4 to +16.1 ps. 3.0's worst
  path was the functional ``scan_out[3]`` port path and its worst register
  path +67.5 ps. The worst of 3.1 is tile 6's drain bit 130 into
  ``u_drain_merge.g_input[6].input_data[130]``, the class whose detour set
  2.0's figure (runs/release_7.rst, section 5), on a new placement. The
  1.375 GHz top's rises from +11.8 to +22.0 ps, on the drain arbiter's
  grant to the skid credits. No path of the mended logic is among the
  worst: the readies' new valid inputs and the STATUS flags meet with
  margin.
* The 1.375 GHz top's hold at FF falls from +11.9 to +7.6 ps, on a new
  placement and tree. It stays positive at sign-off.
* The top tree's skew at SS falls by 12 ps at both grades, and the top's
  SLVT share rises at both (4.1% to 6.1% and 8.6% to 9.4%), from the new
  trees and repairs on the new placements. Neither was traced further.
* The top's cells rise by 3.8% at 1.2 GHz and fall by 1.1% at 1.375 GHz,
  and its wire by 2.6% and 3.2%. The mended RTL has four ``hclk``
  registers fewer and one ``clk`` register more. The rest is the layout.
* The top's control mutants read 90% against 95%: mutant 105 (a bank
  queue slot's ``shift_on_pop`` stuck at 1), which runs/bench_2.rst argues
  equivalent at the ports, ended at the prover's time limit in these runs.
* The loop's longest net rises from 17.8 and 18.0 um to 108.9 and
  112.2 um, because it is now taken on the worst path to each loop
  register, not on the single worst path (section 3.3).

5. Hand-off
===========

``make handoff`` ran for each grade on ``30f097e``, after the whole runs
of both levels of that grade, and wrote 36 files, with the SPEF of each
corner extracted from the final layouts. The manifests and the
hand-off's own checks gave::

  1.2 GHz (HANDOFF_RUN=release_8)
  PASS handoff manifest: 36 files, 0 failures, build/handoff/MANIFEST.txt
  PASS galago_tile: no views' slack over the layout's by more than 2 ps, none under by more than 12 ps, pin times within 2.5 ps
  PASS galago_pea: no views' slack over the layout's by more than 2 ps, none under by more than 12 ps, pin times within 2.5 ps
  PASS the hand-off SDC puts the sign-off's delays on every port within 0.01 ps

  1.375 GHz (HANDOFF_RUN=release_8_1375)
  PASS handoff manifest: 36 files, 0 failures, build/1375/handoff/MANIFEST.txt
  PASS galago_tile: no views' slack over the layout's by more than 2 ps, none under by more than 12 ps, pin times within 2.5 ps
  PASS galago_pea: no views' slack over the layout's by more than 2 ps, none under by more than 12 ps, pin times within 2.5 ps
  PASS the hand-off SDC puts the sign-off's delays on every port within 0.01 ps

The 1.2 GHz manifest failed two items on ``b9ced56``, where it took the
top's verdict from a whole run that had read the older shift SDC; on
``30f097e`` the whole run read the SDC that is handed off. The 1.375 GHz
hand-off ran for the first time in this release.

The views' slack against the layout's, over every port group of both
modes, is given below in ps (views less layout).

==========  ===========  =================  ===========================  =================  ===========================
Level       Check        1.2 GHz, most      1.2 GHz, most pessimistic    1.375 GHz, most    1.375 GHz, most pessimistic
                         optimistic                                      optimistic
==========  ===========  =================  ===========================  =================  ===========================
Block       SS setup     +0.3 ps            -8.5 ps (AHB-Lite out)       +0.2 ps            -8.5 ps (AHB-Lite out)
Block       FF hold      +0.4 ps            -0.2 ps                      +0.2 ps            -0.3 ps
Block       TT setup     +0.1 ps            -6.1 ps (AHB-Lite out)       +0.1 ps            -6.0 ps (AHB-Lite out)
Tile        SS setup     +0.0 ps            -0.5 ps                      +0.1 ps            -0.5 ps
Tile        FF hold      +0.0 ps            -0.3 ps                      +0.0 ps            -0.1 ps
Tile        TT setup     +0.1 ps            -0.6 ps                      +0.1 ps            -0.4 ps
==========  ===========  =================  ===========================  =================  ===========================

The port slack, boundary hold, clock reference and this comparison are
given in doc/integration.rst, sections 4.1 to 4.4, from these runs.


6. CI
=====

The landing CI of ``e2e2cbb``, the record commit of the runs on
``09e49ef`` and ``b9ced56``, passed in 2,404 s. That is 40 min against the
30 minutes that CI aims at, where the landings before it took 924 s to
1,897 s. CI's output is not kept for a run that passed, so the time of
each step was not known then. From ``30f097e`` the mutants run as a group
of their own beside the specification's, layout and grade groups, and the
landing CI of ``f08f388`` passed in 2,027 s (33 min 47 s).

To find the long steps, ``.ci/run`` ran on ``7c0c3b7`` in a fresh clone,
with ``build/`` an empty folder and an empty HOME, on the build machine
with nothing else running. It passed in 1,942 s (52 passed, 1 listed
miss). The group times were:

==============================  ========  ==============================================
Group                           Time      Longest steps
==============================  ========  ==============================================
1.2 GHz floorplans, serial      327 s     the 1.2 GHz tile to its final views, which
                                          the top's floorplan reads
Specification                   993 s     coverage 347 s, bench runs 179 to 233 s
Mutants                         1,172 s   one sign-off run
Layout, 1.2 GHz                 1,148 s   route_top 406 s, early_tile 360 s,
                                          early_top 196 s
Grade, 1.375 GHz                1,611 s   route_tile 504 s, route_top 436 s,
                                          early_tile 333 s, early_top 153 s
==============================  ========  ==============================================

The grade's group, after the serial floorplans, set the run's length:
327 s and 1,611 s. Two things made it long. The grade's tile needs only
the 1.2 GHz tile's floorplan, yet waited for the 1.2 GHz tile's whole
layout, which the 1.2 GHz top's floorplan needs; and each level's early
sign-off run, which reads only the placed DEF, held up the routing behind
it. The specification's and mutants' groups read no layout, yet also
waited for the floorplans. CI's script (``scripts/ci.sh``) now builds only
the 1.2 GHz tile's floorplan first; the layout group builds the 1.2 GHz
top's floorplan as soon as the tile's views exist and leaves a mark for
the grade's group, which waits for it before its own top (and fails if
the layout group ends without it); the early runs go beside the routing;
and the specification's and mutants' groups start at once. The checks are
the same, with the floorplan step split in two (``tile_reference`` and
``top_reference``). The same run of ``.ci/run`` with that script passed in
1,298 s (21 min 38 s, 53 passed, 1 listed miss), the mutants' group being
the longest at 1,291 s, and the grade's group ended 11 s before it.
The wait was also run on its own, cut out of the script, in three cases:
with the layout group ended and no mark, and with a mark of failure, it
printed a FAIL line and counted a failure; with the mark written 7 s in,
it returned then and counted nothing.
The landing CI of ``d0b0fa7``, the first with this script, passed in
1,356 s (22 min 36 s).

The grade group's new steps were run one at a time on copies of the 3.1
layouts (section 3.2).


7. Skipped, unmet and open
==========================

* The 1.375 GHz tile fills 70.9% of its rows against the 68% target, and
  the routed floorplan check fails on its 70% bound. It stays listed in
  ``signoff/pending`` as ``utilization_tile_1375``, and CI now runs that
  check under the same key.
* The layout flow times ``scan_en`` with the functional budgets and a
  multicycle of one shift cycle and cuts its pairs between the clocks, so
  it does not repair what sign-off's shift mode checks. The trees meet the
  sign-off budget with 1.7 to 1.8 ns to spare.
* The testbench cannot make a synchronizer metastable. The BUSY and DONE
  ordering for a metastable first stage rests on the argument of
  section 2 and on the 20 layers of ``busy_done`` at drifting clock
  phases.
* Mutant 20 of the tile's draw survives the block's testbench at 727 ps,
  and the unit testbench of the credits catches it. Mutant 105 of the
  top's draw survived on a prover time-out (section 4).
* antenna: the kit has no antenna rules. frozen, rebuilt and faults list
  nothing, and record is not applicable in the whole runs that write it.
* drc: the deck ran on sampled windows of each level. The full deck was
  not run.
* equiv and rtl compare with ``scan_en`` at 0, without the scan outputs.
* The 2.0 drain detour is explained but not guarded, and drain bits are
  again the 1.2 GHz top's worst paths.
* CI ran on the release commit only as the landing CI of ``f08f388``,
  in 33 min 47 s against its 30-minute aim. The rearranged script ran in
  21 min 38 s here (section 6), and its landing CI, that of ``d0b0fa7``,
  passed in 1,356 s (22 min 36 s).
* No locked limit was found to misstate the requirements.
