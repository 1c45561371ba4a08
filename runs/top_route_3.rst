.. ----------------------------------------------------------------------------
.. top_route_3.rst : top on the M2-routed tile, clock gate taps
.. ----------------------------------------------------------------------------

=================================================
Top routing 3: M2 routing and clock gate taps
=================================================

1. Changes
==========

The findings of runs/top_signoff_1.rst led to four changes, and the top was
rebuilt on the views of the tile routed from M2 up (runs/tile_signoff_3.rst,
run 3b).

* Every buffer on a port net is kept from repair after ``buffer_ports``.
* Detailed routing starts at M2, as in the tile.
* The clock gates of each band hang on a gate tap of their own.
* Setup is repaired on the routes with a 15 ps margin.

2. Clock gate taps
==================

The first rebuild on the new tile views placed the drain merge a little
differently, and its clock gates then came out last of all sink groups:
``u_drain_merge.g_column[3].u_column_gate`` at 659.6 ps against 518.9 ps on
the older views. The path to the gate's clock pin showed the cause. The
gates hung on the register tap of their band, at the leaves of a tree that
the builder had made five levels deep::

  36.4  1056.0 ^ u_clk_band2/Y (BUFx12f_ASAP7_75t_L)
  54.4  1110.4 ^ clkbuf_0_clk_band2/Y (BUFx12f_ASAP7_75t_L)
  74.4  1184.8 ^ clkbuf_2_0_0_clk_band2/Y (BUFx4_ASAP7_75t_L)
  27.7  1212.5 ^ clkbuf_3_1_0_clk_band2/Y (BUFx12f_ASAP7_75t_L)
  29.8  1242.3 ^ clkbuf_4_1__f_clk_band2/Y (BUFx12f_ASAP7_75t_L)
  28.7  1271.0 ^ clkbuf_leaf_8_clk_band2/Y (BUFx8_ASAP7_75t_L)
  25.3  1296.3 ^ clk_delay_65914352/Y (BUFx4_ASAP7_75t_L)
   0.1  1296.4 ^ u_drain_merge.g_column[3].u_column_gate.u_icg/CLK

With the gate's own tree of about 150 ps below it, the group set the
balance target, 712 delay buffers were added ahead of every other group,
and the tile pins moved to about 660 ps, past the 650 ps insertion limit
once the tile's own tree is added. Moving each gate to the middle of its
registers changed the target by 15 ps only, and the tree builder's
smallest buffer had no effect.

Each band now has a gate tap beside its register tap, fed from the same
trunk node and driving the band's clock gates (2 to 17) without a tree.
The balance target came back to 535.6 ps, set by the tile pins, with 280
delay buffers::

  FLOW: gate tap 2: 17 clock gates
  FLOW: latest group u_clk_tap_tile6 535.6 ps
  FLOW: balance round 1: groups from 201.7 to 535.6 ps, target 535.6 ps
  FLOW: groups from 531.4 to 562.6 ps
  FLOW: 280 delay buffers

3. Results
==========

The table below gives the flow's own figures, after routing on its own
extraction.

=================  ========  ========  ========  ==========
Stage              Cells     WNS (ps)  TNS (ps)  Hold (ps)
=================  ========  ========  ========  ==========
4_place            25,727    +19.5     0         +6.7
5_cts              34,446    -3.4      -6.7      +5.7
6_route (no margin)  46,722  -8.9      -23.5     +5.3 (FF)
6_route            46,733    +9.3      0         +5.0 (FF)
=================  ========  ========  ========  ==========

Without the setup margin the routed top missed by 8.9 ps on the
``drain_ready`` input, whose detailed routes came slower than their
global-route estimate. With 15 ps in hand the repair on extracted wires
closed it. The router reported no violation and the antenna check no net.
The top's cells take 6,969 um2 of the 36,892 um2 of rows outside the tiles
(18.9%), and SLVT is 5.4% of them. The shift check passed on all three of
the top's chains. Equivalence of both final netlists passed.

4. Flat timing
==============

``make flat-timing`` gave the figures below.

================================  ==========  ==========  ==========
Figure                            SS          FF          Limit
================================  ==========  ==========  ==========
Setup worst slack (ps)            -3.3        +209.4      >= 0
Hold worst slack (ps)             +5.8        +5.0        >= 0
Largest insertion delay (ps)      598.2       371.7       650
Insertion to tile 6 (ps)          591.7       371.7       650
Skew within each tile (ps)        21.1        16.5        60
Skew across the block, clk (ps)   77.8        56.8        120
Skew across the block, hclk (ps)  2.2         1.9         120
================================  ==========  ==========  ==========

The one setup miss runs from ``drain_ready`` to
``u_drain_merge.u_skid.count[1]`` (-3.3 ps, TNS -6.0 ps). In the flat
session the SDC's mean clock arrival is taken over all 99,127 flops, the
tiles' included, and lies at 567.3 ps, while the capturing register is
clocked at 454.3 ps (early, derated). The top's sign-off session takes the
mean over the top's own registers, and on the same layout its setup slack
is +23.2 ps (runs/top_signoff_2.rst). The miss is listed in
signoff/pending.

5. Floorplan check
==================

``make check-floorplan-top`` now reads the top's nets and traces the top's
own chains from ``scan_in[14]``, and judges the south band against the
plan's "about 40 um" (38 to 42 um) instead of a 40 um minimum, which the
39.936 um band of every top run so far had failed. On this placement it
passed 26 items::

  PASS  south band                         39.936 um            38.0 to 42.0 um
  PASS  top scan chains                    3 complete (scan_in[14] 3524, scan_in[15] 3525, scan_in[16] 183)
  PASS  flops on top chains                7232 of 7232

To show the chain check failing, the SI pin of the first flop of chain 14
was cut from its net in a copy of the placed DEF::

  FAIL  top scan chains                    2 complete (scan_in[14] 0 open, scan_in[15] 3525, scan_in[16] 183)
  FAIL  flops on top chains                3708 of 7232

6. Routed-layout gate
=====================

The final stage of each level now counts signal nets of two or more pins
without a wire and supply pins without a net, and ``scripts/route_gate.py``
fails CI on either, beside router violations and negative slack. Both
levels give 0 and 0. On a copy of the routed tile with the wire of one net
destroyed and one cell's VDD pin disconnected, the count read::

  FLOW: broken_copy unrouted_nets 1 unconnected_supply_pins 1

and the gate, given a log with three unrouted nets, failed::

  FAIL  galago_pea unrouted nets                   3.0  == 0
  route_gate galago_pea: 5 PASS, 1 FAIL

The stage was rerun on both levels after the change, and the final DEF of
each is byte for byte the one that sign-off judged.
