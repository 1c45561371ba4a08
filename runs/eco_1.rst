.. ----------------------------------------------------------------------------
.. eco_1.rst : ECO 1, the drain stall counter on the routed 1.2 top
.. ----------------------------------------------------------------------------

===================================
ECO 1: drain stall counter
===================================

1. Result
=========

ECO 1 adds DRAIN_STALLS (doc/plan.rst, section 13) to the routed 1.2 top by
``make eco`` (eco/README.rst). The final run (eco-1d) and its sign-off ran
on this machine from the 1.2 database that ``make signoff`` had rebuilt
from the committed sources, with ``signoff run signoff/galago_pea_eco.toml
-j 6``. Every check passed except ``record``, which fails on a run without
``--record`` until runs/signoff.csv has a row for the configuration
(``runs/signoff.csv has no row for galago_pea_eco``). The release run
with ``--record`` is in runs/release_4.rst.

The patch's own size is 557 cells, as ``eco/cones.py`` takes them from the
patched netlist: 98 registers and 459 gates. Synthesis gives the patched
top 16,558 cells against 1.2's 16,149 (+409), because the patched read
data and decode cones replace the 1.2 ones. The equivalence run of the two
netlists found 34 changed endpoints (``hrdata[31:0]``, the data inputs of
``u_ahb_regs.phase_active`` and ``u_ahb_regs.error_first``) in three
rounds and proved every other register input and output equal.

The sign-off's ``[frozen]`` figures against the 1.2 final DEF are given
below.

==========================  =======  ================================================
Figure                      Value    Goal and source
==========================  =======  ================================================
``cells_added``             692      at most 1,114 (twice 557): 557 copied, 100 buffers
                                     of the repair, 35 hold cells
``cells_removed``           102      at most 102, the swept 1.2 gates
``cells_moved``             0        0
``cells_resized``           0
``nets_rerouted``           1,493
==========================  =======  ================================================

The new cells stand in the south band between x = 0 and 130 um and
y = 18 and 54 um (the middle 96% of them), beside the AHB-Lite slave, the
sequencer and the drain merge. The picture, from ``make
doc/images/galago_pea_eco_region.png``, shows them highlighted:

.. image:: ../doc/images/galago_pea_eco_region.png

The 66 new ``clk`` flops joined nine leaves of the band's register tree
and the 32 ``hclk`` flops three leaves of the ``hclk`` tree (at most 20 on
one leaf). Chain 14 grew from 3,524 to 3,590 flops and chain 16 from 183 to
215; chain 15 keeps 3,525. The shift check passes on all three chains.

2. Before and after
===================

The figures of the top from the sign-off runs of 1.2 (``make signoff`` on
this machine, build/top_signoff) and of the ECO (build/eco_signoff) are
given below. No setup or hold slack falls by more than 5 ps.

=================================  ===================  ===================
Top figure                         1.2                  ECO 1
=================================  ===================  ===================
Synthesized cells                  16,149               16,558
Placed cells                       28,898               29,488
Registers                          7,232                7,330
Cell area                          4,884.4 um2          4,958.9 um2
Hold cells                         1,849                1,882
Hold cells on scan shift paths     212                  242
Wire length, routed                585,231 um           592,698 um
Power, block at TT                 144.414 mW           144.586 mW
Setup slack, SS (func / shift)     +51.5 / +561.5 ps    +52.1 / +557.1 ps
Setup slack, TT (func)             +150.6 ps            +151.0 ps
Setup slack, FF (func)             +209.7 ps            +210.0 ps
Hold slack, FF (both modes)        +8.8 ps              +9.0 ps
Hold slack, SS                     +18.4 ps             +17.7 ps
Skew, SS                           49.3 ps              49.5 ps
Static IR drop, worst rail         0.81%                0.81%
Crossings judged                   103                  135
Line / branch coverage             99.45% / 99.14%      99.25% / 98.89%
Mutants caught, all / control      96.7% / 90%          96.7% / 95%
=================================  ===================  ===================

Hold cells are counted by scripts/hold_cells.py on the final netlists. Of
the 33 more, 30 stand on scan shift paths, two on internal paths and one
on the AHB-Lite inputs.

3. Runs on the way
==================

Each run below started from the routed 1.2 top. The figures are the
flow's own timing on its extraction.

eco-1a. The first RTL counted ``drain_valid & !drain_ready`` straight into
the counter, and the cone copy shared any 1.2 gate whose cone equalled a
patched one. At global route the SS setup slack was -200.5 ps, from
``drain_ready`` through the stall enable, with a fan-out of 22 on one
NOR2x1 (slew 218 ps), to ``u_sequencer.stalls_high[12]``. The port's
budget leaves about 370 ps there. doc/interface.rst says that
``drain_ready`` ends at a register, so the RTL now registers the stall
once before it counts it. The count stays exact, because the drain holds
no beat at the start edge or in the last two cycles of the window; the
testbench's exact comparison passed in every run on both forms.

eco-1b. With the stall registered, the final SS setup slack was -100.4 ps.
Two shared 1.2 nets had taken new loads: the inverted sequencer reset
``_19186_`` (INVx1) reached 35 loads and a slew of 406 ps, and the NOR2
``_19180_`` on the 1.2 ``drain_ready`` path to the skid lost the timing
margin it had. The cone copy now shares no 1.2 gate and goes back to
register outputs, port buffers and tile pins, which took the copy from 392
to 459 gates. The ECO script also extracts its first routes and runs
``repair_design`` and ``repair_timing -setup`` with every 1.2 cell
dont_touch, then routes the repaired nets again. In eco-1d this added 99
buffers against slew and one against wire length, and setup needed no
repair at its 15 ps margin.

eco-1c. Setup met (+24.6 ps on the first routes, +10.5 ps after the hold
ECO and fill), but the sign-off's ``[frozen]`` check found one moved cell:
``rebuffer4602`` had moved one site in ``repair_design``, which moves
cells that are only dont_touch. The 1.2 cells are now locked as well as
dont_touch through the repair, and the script logs any 1.2 cell that a
step moves (none in eco-1d). The same check also named the one-bit
``u_sequencer.stall_seen`` register, which joined the ``[frozen] except``
list.

eco-1d. 0 router violations after each of the two routes, no 1.2 cell
moved, SS setup +10.5 ps and FF hold +7.4 ps in the flow, and every
sign-off check passed but ``record`` (section 1).

A first version of eco/eco.mk let the make that runs the top's rules on
the ECO folder see the ECO's own rules again, which recursed until it was
stopped; the ECO rules now stand only in the outer make.

The ECO's own checks were each seen to fail on a bad input.
``eco/frozen_except.py check`` failed with 102 swept cells missing before
the list was written into the configuration. ``tools/eco_diff.sh`` with
the two netlists swapped stopped with exit 5 (``registers of the frozen
netlist missing from the patched one``), and ``eco/cones.py`` with a
difference that names no endpoint stopped with exit 1.

4. Not done or not met
======================

* The sign-off's mutant draw of the patched RTL holds no mutant in the new
  logic. The patched testbench was run on eleven hand-made mutants of it
  instead: nine failed a run (counting ``drain_valid`` or ``!drain_ready``
  alone, ``drain_ready`` sampled one cycle late, no clear at a new layer,
  the count stuck at 0, bit 0 stuck, ``stalls_held`` not cleared by
  ``hresetn`` or loaded during a compute reset, the register decoded at
  0x03C), and two are equivalent at the ports (counting one cycle late,
  which is the registered form, and ``stalls_result`` cleared at a new
  layer, which cannot happen before the fabric side has taken it). These
  runs are not part of ``make``.
* The new flops are counted with the 1.2 cells of their leaves, and the
  group order of chain 14 now places one segment of 66 flops in the middle
  of a clock group. No lockup latch was needed.
* The DRC deck ran on 322 of the 1,610 windows, as at 1.2.
