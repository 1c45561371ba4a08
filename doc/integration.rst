.. ----------------------------------------------------------------------------
.. integration.rst : Galago-PEA hand-off views, pins, clocks and resets
.. ----------------------------------------------------------------------------

===============================
Galago-PEA Integration Notes
===============================


1. Block
========

Galago-PEA is a 453.6 x 345.6 um ASAP7 hard macro with no SRAM. It holds
seven ``galago_tile`` macros in two rows of four and the top's own logic in
a south band and a west band. The block is placed with its south edge
against the buffer partition, which sources the activation lanes and the
weight port and receives the drain. The core's fabric reaches the AHB-Lite
slave on the west edge. Ports, formats and registers are specified in
doc/interface.rst, and the floorplan and clock tree in doc/plan.rst,
sections 9 and 10.

Both levels pass a whole run of the sign-off command (runs/tile_signoff_3.rst,
run 3b, and runs/top_signoff_2.rst). The project's own flat timing across
the hierarchy misses setup at SS by 3.3 ps on the ``drain_ready`` input
(runs/top_route_3.rst, section 4), so the block is not yet signed off, and
the miss is listed in ``signoff/pending``.


2. Views
========

The views are written by make into ``build/`` from a clean checkout. They
are listed below with the target that makes each.

==========================  ==================================================  =====================
View                        Path                                                Target
==========================  ==================================================  =====================
Tile GDS                    ``build/galago_tile/final.gds``                     ``tile_gds``
Tile LEF                    ``build/galago_tile/views/galago_tile.lef``         ``tile_views``
Tile Liberty, SS, FF, TT    ``build/galago_tile/views/galago_tile_ss.lib``,
                            ``_ff.lib``, ``_tt.lib``                            ``tile_views``
Tile netlist                ``build/galago_tile/final.v``                       ``tile_final``
Tile SPEF                   ``build/galago_tile/final.spef``                    ``tile_final``
Tile DEF                    ``build/galago_tile/final.def``                     ``tile_final``
Tile scan chains            ``build/galago_tile/scan_chains.txt``               ``tile_place``
Top GDS                     ``build/galago_pea/final.gds``                      ``top_gds``
Top LEF                     ``build/galago_pea/views/galago_pea.lef``           ``top_views``
Top Liberty, SS, FF, TT     ``build/galago_pea/views/galago_pea_ss.lib``,
                            ``_ff.lib``, ``_tt.lib``                            ``top_views``
Top netlist                 ``build/galago_pea/final.v``                        ``top_final``
Top SPEF                    ``build/galago_pea/final.spef``                     ``top_final``
Top DEF                     ``build/galago_pea/final.def``                      ``top_final``
Top scan chains             ``build/galago_pea/scan_chains.txt``                ``top_place``
Bump feed points            ``build/galago_pea/power_sources.toml``             ``top_pdn``
Synthesized netlists        ``build/synth/galago_tile/synth.v``,
                            ``build/synth/galago_pea/synth.v``                  ``synth``
SDC, functional mode        ``constraints/galago_pea_func.sdc``,
                            ``constraints/galago_tile_func.sdc``                source files
SDC, scan shift mode        ``constraints/galago_pea_shift.sdc``,
                            ``constraints/galago_tile_shift.sdc``               source files
Placement script            ``flow/scripts/place_slices.py``                    run by ``tile_place``
==========================  ==================================================  =====================

One SPEF serves SS and FF, because the kit has one set of extraction rules.
The tile's Liberty views are written from the routed tile with its SPEF and
an SDC without ``set_driving_cell`` (runs/tile_route_1.rst, section 6). The
top's SPEF holds the top's own nets, and flat timing reads it with the
tile's SPEF under each tile instance.

The SDC files source the port-timing helper of the installed sign-off
command to set each interface's delay against the mean clock arrival at its
port registers. The placement script writes the scripted slices of the
multiplier output, bank queue head and bank entry registers
(``build/galago_tile/slices.tcl``), which stay FIXED through routing.

``make handoff`` copies all of these into ``build/handoff/``, one folder
for each level. The top's Liberty views are written like the tile's, one
corner a session from the routed top with its SPEF and an SDC without
``set_driving_cell``, with the tiles timed by their own views. The top's
GDS is merged from its final DEF, the kit's cells and the tile's GDS.


3. Pins
=======

3.1 Block
---------

The pins of the block are placed by edge as given below
(flow/galago_pea/floorplan.tcl, runs/top_place_6.rst). Signal pins are on M4
and M6 on the west edge and on M3 and M5 on the north and south edges.

===========  ==================================================================
Edge         Pins, in order
===========  ==================================================================
South        west to east: lanes of column 0 (tiles 0 and 4), lanes of
             column 1 (tiles 1 and 5), weight port, drain, lanes of
             column 2 (tiles 2 and 6), lanes of column 3 (tile 3)
South        chains of tiles 1, 2 and 3, each in the channel west of its column
North        chains of tiles 4, 5 and 6, each above the channel west of its column
West         ``clk`` at the south-west corner on M4, then ``rst_n``,
             ``scan_en``, the chains of tile 0 and the top's chains 14 to 16
             from 1 to 38 um, then AHB-Lite, ``hclk``, ``hresetn`` and ``irq``
             from 40 to 130 um
East         none
===========  ==================================================================

Each activation lane stands under its own column, so the buffer partition
can drive a lane straight north. A tile chain's pins sit next to the tile
because a tile's ``scan_out`` leaves it about 500 ps after its clock pin,
and a chain pin across the die missed the scan budget
(runs/top_place_6.rst, section 4).

3.2 Supply
----------

The block's supply pins are its M9 straps, at a 10.8 um pitch over the whole
block. It is fed from flip-chip bump pads on M9, 16 um wide at a 50 um
pitch for each rail, with the VDD and VSS pads on a checkerboard of 25 um
centred on the die. The outline holds 126 pads of each rail, fed at 567 VDD
and 546 VSS points (runs/top_place_6.rst). ``power_sources.toml`` lists the
feed points of each rail as ``["M9", x, y]`` in um from the block's origin,
on the M9 strap of that rail under each pad. The IR drop limit of 3% per
rail is shared as 2.0% in the top's mesh and 1.0% in each tile, so the
package and bumps must be budgeted outside these 3%. Static IR drop has not
yet been analyzed.


4. Clocks
=========

``clk`` enters at the south-west corner and ``hclk`` on the west edge. The
top's scripted trunk runs east along the south band, with a spine per
column and a tap at each tile's clock pin. The clock figures that the
integrator needs are given below, from the top's sign-off run
(runs/top_signoff_2.rst) and from flat timing (runs/top_route_3.rst).

==============================================  ==============  ==============
Figure                                          SS              FF
==============================================  ==============  ==============
``clk`` pin to tile clock pins, late            351.1 to 391.0  n/a
Mean arrival at the top's ``clk`` port          519.4 ps        311.5 ps
registers
Top registers, late arrival                     520.4 to 573.7  314.9 to 340.6
Latest flop (tile 0)                            598.2 ps        371.7 ps
==============================================  ==============  ==============

The port budgets of doc/plan.rst, section 8, count from the mean clock
arrival at each interface's port registers, not from the clock pin. The
buffer partition's registers that face these ports must therefore be
clocked about 519 ps after ``clk`` reaches the block's pin at SS (312 ps at
FF) for the 320 ps and 360 ps port budgets to hold. The sign-off command's
``clocks`` check reports that mean for each corner in
``build/top_signoff/report.json``.

The minimum input delay of 0 ps against that mean leaves every lane, weight
and drain input bit with hold buffers, because the path gets no
common-path credit under the 5% derate. The routed top holds 16,129 BUFx2
cells, most of them on these inputs. A minimum input delay agreed with the
buffer partition would remove most of them.


5. Resets
=========

The block has one reset per clock domain, and each can be applied alone.

============  ===========  ========================================================
Reset         Timing       Use
============  ===========  ========================================================
``rst_n``     async        Compute reset. Held low for at least two ``clk`` cycles
                           with ``clk`` running. Passes a two-flop synchronizer,
                           so the readies and ``drain_valid`` fall at the third
                           ``clk`` edge after it falls (the fourth with
                           metastability). Bounded to 800 ps to the synchronizer.
``hresetn``   sync, hclk   Fabric reset. Released on an ``hclk`` edge, as AHB-Lite
                           defines it, and timed like the bus inputs (1.1 ns). The
                           slave takes a transfer in the first cycle after it.
============  ===========  ========================================================

At power-up both resets are applied with both clocks running.
STATUS.COMPUTE_RESET reads 1 until the compute reset event has been
acknowledged, at least 7 ``clk`` cycles after ``rst_n`` rises, and a START
written before it reads 0 is dropped with START_DROPPED. A compute reset
alone discards all partial sums and ends a running layer without DONE. A
fabric reset alone returns the registers to their defaults and lets a
running layer finish. The full rules are given in doc/interface.rst,
section 8.


6. Scan
=======

The block has ``2 * N_TILES + 3`` chains, which is 17 at seven tiles, and
one ``scan_en`` for both domains. ``scan_en`` is held high for shift,
with both clocks at 200 MHz, and the shift-mode SDC applies. The chains are listed
below.

=============  ======================  ===============  ===================================
Chains         Contents                Clock            Pins
=============  ======================  ===============  ===================================
0, 1           tile 0                  ``clk``          west edge
2 to 7         tiles 1 to 3            ``clk``          south edge, beside their columns
8 to 13        tiles 4 to 6            ``clk``          north edge, beside their columns
14, 15         top ``clk`` chains      ``clk``          west edge
16             top ``hclk`` chain      ``hclk``         west edge
=============  ======================  ===============  ===================================

Chains ``2t`` and ``2t + 1`` are tile ``t``'s chains, each of 6,577 flops,
chain 0 in the south half of the tile and chain 1 in the north half
(runs/tile_place_5.rst). The routed tile shifts 128 bits through both
chains without a mismatch (runs/tile_route_1.rst, section 5). The stitched
order of each tile chain is written to ``scan_chains.txt``. The top's own
flops are not yet swapped to scan flops or stitched, so chains 14 to 16
carry no flops and their ``scan_out`` pins are tied low. Every scan port is
budgeted at 40% of the period in both modes.
