.. ----------------------------------------------------------------------------
.. top_route_4.rst : top hold design, timing ECO and feed point check
.. ----------------------------------------------------------------------------

=====================================================
Top routing 4: hold design and the timing ECO
=====================================================

1. Cause
========

The routed top of runs/top_route_3.rst held 46,733 cells, 18,128 of them
hold buffers. ``scripts/hold_cells.py`` counts them by the paths that they
delay (section 4). Most stood on scan shift and internal paths, not on the
port inputs, and most were surplus. Timed at FF on the final layout, three
sample ends had 28 to 53 ps of hold slack, at SS 58 to 127 ps::

  act_data[433] -> u_act_dist.g_lane[6].port_data[49]/D        6 BUFx2   +27.6 ps (FF)  +58.0 ps (SS)
  g_entry[6].entry_data[111] -> g_entry[4].entry_data[111]/SI  4 cells   +37.9 ps (FF)  +91.6 ps (SS)
  g_input[3].input_data[226] -> g_column[3].held_data[226]/D   4 cells   +53.0 ps (FF) +127.4 ps (SS)

The flow's logs gave three reasons. Hold was repaired after the tree on
estimated clock wires (7,481 buffers for 2,114 ends), again on the global
routes (8,890 for 1,759 ends at -44.9 ps) and again on the extracted wires,
where 18 failing ends received 1,613 buffers, because the repair also pads
ends that meet the margin narrowly. Each repair used BUFx2, whose delay is
12 ps at FF, since the stock dont-use list bars the kit's hold buffers with
every other ``*xp*`` cell.

2. Runs
=======

Each variant was run from the same placement through the tree, routing and
the final stage, and timed in a one-corner session on the flow's SPEF. The
changes add up from E1 to E4.

=======  ====================================================  ======  ==========  =========  =========
Run      Change                                                Cells   Hold cells  SS setup   FF hold
=======  ====================================================  ======  ==========  =========  =========
before   runs/top_route_3.rst                                  46,733  18,128      +23.2 [1]  +4.0 [1]
E1       HB1xp67 to HB4xp67 in hold repair, no padding         34,997  6,481       +10.7      -2.6
E2       E1, no hold repair after the tree                     34,148  5,654       +38.6      -1.0
E3       E2, exact extraction in the routed rounds             34,154  5,654       +27.0      -1.0
E4       E2, 10 ps hold margin in the routed rounds            34,610  6,078       +33.3      +4.5
E5       E2, 20 ps hold margin in the routed rounds            39,650  11,105      +32.1      +11.8
=======  ====================================================  ======  ==========  =========  =========

[1] sign-off figures of runs/top_signoff_2.rst.

E4 was taken. The routed rounds price most nets by a quick estimate and
ended at +5.1 ps of hold, while the final extraction read -2.4 ps (E2), so
they aim at 10 ps. E5 shows the cost of a wider margin and was dropped.

3. Extraction and the ECO stage
===============================

Sign-off's slack check on E4 (``signoff run --only slack,electrical``)
failed hold at FF on five ends, the worst -7.7 ps from ``scan_in[11]`` to
``g_tile[5].u_tile/scan_in[1]``, which the flow had read at +3.2 ps. The
same path in a one-corner session read +5.5 ps on the flow's SPEF and
-6.8 ps on sign-off's, and an internal path +14.7 against -0.5 ps. The
router's extraction reads clock arrivals up to 16 ps earlier at FF than
OpenROAD's extraction with the kit's rules and via resistances, which
sign-off uses. A SPEF from ``flow/galago_pea/extract.tcl`` (the open
OpenROAD on the routed DEF) reproduced sign-off's -6.8 and -0.5 ps exactly.

The new stage 6_eco reads that SPEF and repairs hold at FF before fill. Three
versions were run.

=====================================  ===========  ===================  =========
ECO                                    Cells added  Sign-off FF hold     SS setup
=====================================  ===========  ===================  =========
both corners, 5 ps margin              6            -0.4 ps (1 end)      +19.4
FF alone, 5 ps margin                  6            -0.4 ps (1 end)      +19.4
FF alone, 12 ps margin (taken)         369          +8.1 ps              +19.4
=====================================  ===========  ===================  =========

The last miss came from the port budgets' reference register. The
router's timer took ``tile_rst_n[4]`` (296.6 ps early at FF) and sign-off's
``u_act_dist.g_lane[2].port_data[7]`` (289.4 ps), so the ECO read the scan
input 7.2 ps better than sign-off. The 12 ps margin covers that. The ECO
added or resized 369 cells and routed 736 nets again with no router
marker. The views of the top are now written from the same extraction of
the final layout.

4. Results
==========

Sign-off's checks ``slack`` and ``electrical`` passed on the layout of
commit f278c2d (build/so_quick_top4)::

  PASS  electrical   13 of 13 items passed, 336 s
  PASS  slack        36 of 36 items passed, 337 s
  figures: period_ns=0.833 setup_slack_ns=0.019367 hold_slack_ns=0.008145

The hold cells by path are given below, before and after.

======================  ======  ======
Paths                   before  after
======================  ======  ======
Scan shift              10,091  4,065
Internal                4,360   1,240
Lanes                   3,128   917
Weights                 430     128
AHB                     56      74
Drain                   20      6
Scan ports              22      8
Tile outputs            21      0
Total                   18,128  6,438
======================  ======  ======

The top holds 34,970 cells, against 46,733, and the block 7 x 52,196 +
34,970 = 400,342. SLVT is 7.4% of the top's cells. The shift check passed
on the top's three chains. The hold requirement of each interface is
derived in doc/plan.rst section 8.

5. Feed point check
===================

The build now stops where the feed points of ``signoff/galago_pea.toml``
differ from the list that the grid stage writes (``make power-sources``
rewrites them). With one VDD point taken out of the configuration::

  FAIL VDD: 566 committed, 567 written by the flow, 1 missing, 0 extra, 0 repeated
       ('M9', 19.98, 10.3)
  PASS VSS: 546 committed, 546 written by the flow, 0 missing, 0 extra, 0 repeated
  make: *** [flow/flow.mk:185: build/galago_pea/power_sources.check] Error 1

On the committed file both nets pass, and ``make power-sources`` rewrites
the file byte for byte.

6. Not run here
===============

The whole sign-off of this layout, flat timing and the hand-off stand in
the records of the release run. Hold on the scan shift paths was not
designed further: chains ordered within each clock gate branch would
remove most of the 4,065 cells there.
