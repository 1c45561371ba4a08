.. ----------------------------------------------------------------------------
.. integration.rst : Galago-PEA hand-off for chip integration
.. ----------------------------------------------------------------------------

===============================
Galago-PEA Integration Notes
===============================


1. Block
========

Galago-PEA is a 453.6 x 345.6 um ASAP7 hard macro with a 1.2 GHz compute
clock (``clk``) and a 400 MHz AHB-Lite fabric clock (``hclk``). It holds
seven ``galago_tile`` macros in two rows of four, with the top's own logic
in a south band and a west band, and no SRAM. Its south edge faces the
buffer partition, which drives the activation lanes and the weight port
and takes the drain. The AHB-Lite slave is on the west edge, next to the
clock corner. Ports, formats and registers are specified in
doc/interface.rst.

Release 1.0 passed a whole sign-off run at both levels, then the release
run at both levels, from a clean checkout (runs/make_signoff_2.rst and
runs/release_1.rst). The project's flat timing across the hierarchy passes
at SS and FF.


2. Views
========

``make handoff`` writes the views of both levels to ``build/handoff/``, one
folder a level, with ``MANIFEST.json`` and ``MANIFEST.txt`` beside them.
The files of the top's folder are listed below. The tile's folder holds the
same set for ``galago_tile``, with the placement script and the files that
it reads and writes (section 7) in place of the feed points.

==============================  =================================================
File                            Content
==============================  =================================================
``galago_pea.gds``              layout, merged with the tile's GDS
``galago_pea.lef``              abstract, pins and obstructions
``galago_pea_{ss,tt,ff}.lib``   timing views at SS, TT and FF
``galago_pea.v``                final netlist
``galago_pea.def``              final DEF
``galago_pea_{ss,tt,ff}.spef``  extracted parasitics of the top's own nets
``galago_pea_func.sdc``         constraints, functional mode
``galago_pea_shift.sdc``        constraints, scan shift mode
``scan_chains.txt``             order of each scan chain
``power_sources.toml``          bump feed points on M9
==============================  =================================================

The manifest gives each file's size, SHA-256 and source, the commit of the
checkout, and the verdict of each level's sign-off report. ``make handoff``
fails when a file is missing or empty, when a report is missing or not a
whole SIGNOFF PASS, or when a DEF, GDS, LEF, Liberty view or SDC differs
from the file that the sign-off read. The tile's LEF and Liberty views are
held to the files named under ``[[macro]]`` in ``signoff/galago_pea.toml``.

The kit has one set of extraction rules, so the SS, TT and FF parasitics
are extracted from the same RC model and are the same file. The kit has no
separate max RC or min RC set. The top's SPEF holds the top's own nets, and
a flat run reads the tile's SPEF under each tile instance.

The SDC files source the sign-off command's port-timing helper
(``/opt/signoff/sdc.tcl``), which sets each budget against the mean clock
arrival at the port registers. They are meant for the block's own session,
and the chip's constraints take the budgets of section 4 instead.


3. Pins
=======

3.1 Signal pins
---------------

The pins are placed by edge as below, in um along the edge from the
south-west corner (read from the final DEF, runs/handoff_1.rst). Pins are
on M3 and M5 on the south and north edges and on M4 and M6 on the west
edge. The east edge has no pin.

=====  ==============  ========================================  ==================================
Edge   Span (um)       Pins                                      Tiles or chains
=====  ==============  ========================================  ==================================
West   0.5             ``clk`` (M4)
West   1.0 to 30.8     scan chains 14 to 16                      top's own chains
West   24.2 and 30.0   ``scan_en``, ``rst_n``
West   37.8 to 38.0    scan chains 0 and 1                       tile 0
West   40.1 to 129.6   AHB-Lite, ``hclk``, ``hresetn``, ``irq``
South  27.1 to 87.1    lanes 0 and 4                             column 0
South  133.6 to 133.7  scan chains 2 and 3                       tile 1
South  135.6 to 182.7  lanes 1 and 5                             column 1
South  183.9 to 190.7  weight port
South  242.5 to 242.6  scan chains 4 and 5                       tile 2
South  254.0 to 291.7  drain
South  292.8 to 300.3  lanes 2 and 6                             column 2
South  351.3 to 351.4  scan chains 6 and 7                       tile 3
South  353.0 to 400.2  lane 3                                    column 3
North  24.7 to 242.6   scan chains 8 to 13                       tiles 4 to 6, beside their columns
=====  ==============  ========================================  ==================================

Lane ``t`` is ``act_valid[t]``, ``act_ready[t]`` and
``act_data[64t + 63 : 64t]``. Each lane stands under its tile's column, so
the buffer partition drives it straight north. A tile's chain pins sit in
the channel west of its column, because the tile's ``scan_out`` leaves it
about 500 ps after its clock pin.

3.2 Scan chains
---------------

The block has 17 chains and one ``scan_en`` for both clocks. In shift both
clocks run at 200 MHz and ``galago_pea_shift.sdc`` applies. The chains are
listed below (``scan_chains.txt``, runs/tile_place_5.rst and
runs/handoff_1.rst).

=========  ======================================================  ========  ===============
Chains     Contents                                                Clock     Flops
=========  ======================================================  ========  ===============
0 to 13    tiles 0 to 6, chains ``2t`` and ``2t+1`` of tile ``t``  ``clk``   6,577 each
14 and 15  top's own registers                                     ``clk``   3,524 and 3,525
16         top's own registers                                     ``hclk``  183
=========  ======================================================  ========  ===============


4. Clocks and Port Budgets
==========================

4.1 Clock reference
-------------------

``clk`` enters at the south-west corner on M4 and ``hclk`` on the west edge.
The port budgets count from the mean clock arrival at the top's own port
registers, as ``at_mean_arrival`` takes it in the top's sign-off session,
not from the clock pin. The budgets hold when the buffer partition's
registers that face these ports are clocked at that arrival, which is given
below (runs/make_signoff_2.rst).

=========  ==========  ==========  ==========
Clock      SS          TT          FF
=========  ==========  ==========  ==========
``clk``    517.4 ps    385.6 ps    310.2 ps
``hclk``   80.9 ps     58.6 ps     45.9 ps
=========  ==========  ==========  ==========

The sign-off sets each budget on the port register nearest that mean and
times it from the register's derated arrival. At SS setup starts from its
late arrival, about 36 ps after the mean, and at FF hold starts from its
early arrival, about 19 ps before it (doc/plan.rst, section 8). A driving
partition whose own clock path carries the same 5% derate sees the
budgets as the block's sign-off does.

4.2 Budgets
-----------

The budgets below are input and output delays after the clock reference of
4.1. Every input is driven by a ``BUFx2_ASAP7_75t_L``, and every output
drives 5 fF (10 fF on the AHB-Lite outputs). The minimum input and output
delay is 0 ps on every port. Setup uses 20 ps of uncertainty, hold 8 ps,
and the 5% OCV derate applies on both clock paths.

===================================  ========  ==============  =============================
Ports                                Clock     Max delay (ps)  Setup slack at SS, in and out
===================================  ========  ==============  =============================
``act_*`` in and out                 ``clk``   320             130.2 and 160.5 ps
``wgt_*`` in and out                 ``clk``   320             253.6 and 270.0 ps
``drain_ready`` and ``drain_*`` out  ``clk``   360             56.6 and 224.3 ps
AHB-Lite, ``hresetn``, ``irq``       ``hclk``  1100            1048.6 and 880.1 ps
``scan_*`` of chains 0 to 15         ``clk``   334             167.9 and 51.4 ps
``scan_*`` of chain 16               ``hclk``  1000
``scan_en``                          both      334 and 1000
===================================  ========  ==============  =============================

The slack column gives the worst port slack of each group in a session
set up as the top's sign-off on the released layout (runs/release_1.rst).
On the earlier layout that session agreed with the sign-off within 0.5 ps
wherever the sign-off listed the path (runs/handoff_1.rst).
``rst_n`` has no budget and is covered in section 5.

4.3 Hold at the boundary
------------------------

A minimum input delay of 0 ps lets an input change at the clock reference
but not before it. A driving register clocked at the reference meets this
with its whole clock-to-output as margin, so the boundary asks no hold
repair of the driving partition. The hold slack of an input group at FF is
how much earlier than the reference its driving registers may be clocked.
The hold slack of an output group is the hold time that the receiving
registers may need beyond their own clock reference. Both are given below
(runs/release_1.rst).

===================  ===================  ===================
Ports                Inputs, hold at FF   Outputs, hold at FF
===================  ===================  ===================
``act_*``            8.5 ps               64.3 ps
``wgt_*``            8.3 ps               96.5 ps
``drain_*``          15.9 ps              52.0 ps
AHB-Lite             12.3 ps              52.8 ps
``scan_*``           8.1 ps               56.4 ps
===================  ===================  ===================

4.4 Timing from the views
-------------------------

The views must be timed with propagated clocks. With ideal clocks the
timer takes the views' own clock tree delay out of every arc, and the lane
inputs read about 390 ps of negative setup slack (runs/handoff_1.rst).

Timed from ``galago_pea_{ss,ff}.lib`` against the clock reference of 4.1,
the ports do not read what the sign-off read, and every group differs by
more than the 2 ps tolerance (runs/release_1.rst). Inputs read 24 to 27 ps
more slack in both setup at SS and hold at FF, which is the derate on the
reference register's clock path that the sign-off counts and a wrapper
with an ideal driving clock leaves out. Outputs read 13 to 38 ps more
setup slack at SS and 4 to 9 ps less hold slack at FF, because the views
carry no OCV derate on their clock-to-output arcs. The views are written
from the same extraction as the sign-off's (``7_final_rcx.spef``). The
slack of 4.2 and 4.3 is the margin at the boundary, and
``make integrator-timing`` repeats the comparison.


5. Resets
=========

The block has one reset per clock domain, and each can be applied alone.
At power-up both are applied with both clocks running.

============  ===========  ========================================================
Reset         Timing       Use
============  ===========  ========================================================
``rst_n``     async        Compute reset. Held low for at least two ``clk`` cycles
                           with ``clk`` running. It enters a two-flop
                           synchronizer, bounded to 800 ps from the pin, so the
                           readies and ``drain_valid`` fall at the third ``clk``
                           edge after it falls (the fourth with metastability)
                           and stay low until a layer starts.
``hresetn``   sync, hclk   Fabric reset. Released on an ``hclk`` edge, as AHB-Lite
                           defines it, and timed like the bus inputs. The slave
                           takes a transfer in the first cycle after it rises.
============  ===========  ========================================================

After ``rst_n`` rises, STATUS.COMPUTE_RESET reads 1 for at least 7 ``clk``
cycles and until the fabric side has acknowledged the reset event. A START
written before it reads 0 is dropped with START_DROPPED. A compute reset
alone discards all partial sums and in-flight beats and ends a running
layer without DONE, while AHB-Lite accesses still complete. A fabric reset
alone returns the registers to their reset values and lets a running layer
finish and set DONE. The full rules are in doc/interface.rst, section 8.


6. Layers and Power
===================

6.1 Layers
----------

The block's layers are given below (flow/galago_pea/setup.tcl and pdn.tcl,
flow/galago_tile/setup.tcl). The abstract obstructs M1 to M9 over the whole
outline, so no chip wire crosses the block.

==============  ==================================================================
Level           Layers
==============  ==================================================================
Top signals     M2 to M7, clock tree M4 to M7
Top supply      M1 and M2 rails, M5 straps at 4.32 um and M6 straps at 10.8 um in
                the bands and channels, M7, M8 and M9 straps at 10.8 um over the
                whole block
Tile signals    M2 to M6
Tile supply     M1 and M2 rails, M5 and M6 straps, supply pins on M6, joined to
                the top's M7 straps
Supply pins     the top's M9 straps of each rail, 1.6 um wide at a 10.8 um pitch
==============  ==================================================================

6.2 Feed points and IR drop
---------------------------

The block is fed from flip-chip bump pads on M9, 16 um wide at a 50 um
pitch for each rail, with the VDD and VSS pads on a 25 um checkerboard
centred on the die. The outline holds 126 pads of each rail.
``power_sources.toml`` lists the feed points as ``["M9", x, y]`` in um from
the block's origin, on the rail's M9 straps under each pad: 567 for VDD and
546 for VSS (runs/top_place_6.rst). They are the points of
``signoff/galago_pea.toml``, ``[power]``.

The specification's 3% static drop per rail is shared as 2.0% in the top's
mesh and 1.0% in each tile. The sign-off's static analysis takes every feed
point as an ideal supply and gives the drops below for the sustained
workload, which draws 145.2 mW at TT (runs/make_signoff_2.rst). The package, the bumps and the chip grid above
the feed points are outside these figures and must hold each rail at its
nominal voltage at the pads.

====  ===============  =====  =====
Rail  Top              Tile   Sum
====  ===============  =====  =====
VDD   0.77% (5.41 mV)  0.36%  1.13%
VSS   0.81% (5.69 mV)  0.38%  1.19%
====  ===============  =====  =====


7. Tile Placement Script
========================

``place_slices.py`` places the multiplier output, bank queue head and bank
entry registers of each tile in bit-ordered slices before the rest of the
tile is placed. ``flow/galago_tile/place.tcl`` dumps the core, rows, fixed
cells and registers of the scan-swapped tile to ``registers.txt`` and runs::

  python3 place_slices.py registers.txt slices.tcl \
    --multiplier-region 0.00 0.27 0.24 1.00 --bank-region 0.28 0.27 1.00 1.00

The regions are fractions of the core, the multipliers in the west strip
and the banks to the north-east, above the south band. ``slices.tcl`` holds
one ``place_inst`` with ``-status FIRM`` for each of 4,688 registers, and
sources before global placement. These registers are FIXED in the final
DEF, and ``flow/scripts/check_sites.py`` holds each of them and the 1,865
taps to its placed site and orientation (runs/tile_route_1.rst). A tile
rebuilt from the hand-off must source ``slices.tcl`` unchanged, or run the
script on a new dump with the same regions.
