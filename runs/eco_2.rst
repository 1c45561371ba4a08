.. ----------------------------------------------------------------------------
.. eco_2.rst : ECO 2, the interrupt register from spare cells
.. ----------------------------------------------------------------------------

==========================================
ECO 2: interrupt register from spare cells
==========================================

1. Case and fix
===============

In release 2.0, ``irq`` is the AND of the ``hclk`` registers DONE and
IRQ_EN, through a ``NOR2`` of their ``QN`` and two buffers to the port. The
failing case is the start sequence of doc/interface.rst: a layer ends while
IRQ_EN is 0, so DONE stays 1, and one CTRL write then sets START and
IRQ_EN. On that edge DONE falls and IRQ_EN rises, and the AND can pulse
for the difference of the two clock-to-output times and their skew. An
interrupt controller on another clock can take the pulse as an interrupt
for the layer that has just started (finding R15, doc/design_review.rst).

ECO 2 drives ``irq`` from an ``hclk`` register loaded with the next states
of DONE and IRQ_EN (doc/plan.rst, sections 13.5 to 13.8). The RTL and
testbench changes are patches in eco/patches, applied to a copy of the
sources. The layout change is made in the metal layers of the routed 2.0
top alone, with one spare flop and one spare gate, by ``make eco``.

An RTL simulation cannot show the pulse. The project's check on the final
netlist, ``scripts/output_driver_check.py`` (``make eco-irq-driver``),
traces ``irq`` back through buffers and inverters and passes only at a
flip-flop's output::

  2.0:  OUTPUT DRIVER FAIL irq: net3356 is driven by the gate _18736_ (NOR2x1_ASAP7_75t_L, Y = "(!A * !B)")
  ECO:  OUTPUT DRIVER PASS irq: register spare_c00_sdfh3 through 2 buffers/inverters

``tests/eco/test_output_driver.py`` runs it on 2.0's netlist (fails), on a
rewired copy (passes) and on 19 small netlists with a gate, an undriven
net, a feedthrough, a constant, a macro pin, a latch, two drivers, a loop
and unreadable input. It runs in CI.

2. Functional change and testbench
==================================

``make eco-differences`` compares the 2.0 top's synthesized netlist with
the patched one. The two registers whose RTL changed form keep their names
under a new synthesis suffix, which ``eco/cones.py`` now follows
(``u_ahb_regs.status_done$_SDFF_PP0_`` taken as
``u_ahb_regs.status_done$_SDFFE_PP0P_``, and the same for ``irq_enable``).
The search found one changed endpoint, the port ``irq``, and one new
register, ``u_ahb_regs.irq_q``, and proved every other register input and
output equal in two rounds. ``make eco-cones`` lists 30 gates for the new
register's cone, because it copies the patched netlist's own next-state
logic. The fix takes the next states from the ``D`` nets of the two 2.0
registers instead, which the equivalence checks below prove.

The patched testbench checks at every ``hclk`` edge that ``irq`` equals
DONE AND IRQ_EN as its own register model, built from the ports alone,
holds them. DONE's rising edge after a layer's end is not visible at the
ports, so in that window ``irq`` may rise once while IRQ_EN is 1 and may not
fall. Every other edge is compared exactly. test=ahb also runs the failing
case: a layer with IRQ_EN 0, then START and IRQ_EN in one write, with
``irq`` held to 0 at each of the 41 edges up to the new layer's end. All
twelve runs pass on the patched RTL, and on 2.0's RTL too, since the two
designs agree at every edge. ``make eco-irq-probe`` makes the interrupt
register load the current DONE and IRQ_EN, one edge late, and passes only
when test=ahb fails on the per-edge check::

  ERROR 614000 ps: irq 1 at an hclk edge where the register model holds DONE 0 and IRQ_EN 1
  PASS eco-irq-probe (build/eco/irq_probe/ahb.log)

3. Cells and nets
=================

``eco/irq_register.tcl`` writes ``eco_record.txt`` in the ECO's folder.
The cluster is chosen by the distance from its centre to both registers
and to the ``irq`` pin, among the clusters with a free flop on ``hclk`` and
a free ``NAND2``::

  cluster  flop_on_hclk  nand2  distance_um
  c00      4             4      106.6
  c01      0             4      332.4
  c06      0             4      287.7
  cluster c00 chosen, the nearest with a free flop on hclk and a free NAND2x1:
   flop spare_c00_sdfh3 on clknet_leaf_3_hclk, gate spare_c00_nand23

The flop keeps its clock leaf. Its ``SE`` joins the scan enable net of the
nearest functional flop (``u_sequencer.latency_count[3]``, 2.0 um away),
and it enters chain 16 between ``u_config_cdc.cycles_held[5]`` and
``u_config_cdc.latency_held[4]``, the hop that adds the least wire
(11.1 um). No reset gate is needed, because both ``D`` nets that the gate
reads carry the registers' synchronous reset, and no hold buffer, because
every new path meets hold at FF with margin (section 4). The spare cells
used are ``spare_c00_sdfh3`` and ``spare_c00_nand23``, marked in the ECO
top's ``spares.csv``.

The changed nets are routed alone on M2 to M4, with every other net held as
fixed wiring, and spliced into the 2.0 DEF. Their wires before and after
are listed below, as the record gives them.

===================  ============  ============  ==========================
Net                  2.0 (um)      ECO (um)      Use
===================  ============  ============  ==========================
``_01134_``          3.7           8.8           chain 16 into the new flop
``_17996_``          1.0           19.5          next DONE
``_17998_``          0.3           21.9          next IRQ_EN
``eco2_irq_next_n``  new           0.2           NAND2 to the flop's ``D``
``net3356``          2.1           24.1          new ``QN`` to the port's buffers and the next ``SI``
``net5970``          19.4          17.5          scan enable
``spare_c00_low0``   5.7           3.5           tie, flop inputs cut
``spare_c00_low2``   4.1           3.8           tie, gate inputs cut
===================  ============  ============  ==========================

Every new wire and via lies on M1 to M4 and their cuts (M1 only under the
pin vias), the layers that the old wires of the same nets took. The router
left no violation. The picture (``make doc/images/galago_pea_eco2.png``)
shows the two cells and the rerouted nets highlighted, between cluster
``c00`` at the bottom and the AHB-Lite registers above it:

.. image:: ../doc/images/galago_pea_eco2.png
   :width: 300

4. Timing of the new paths
==========================

The ECO's final stage times the new register's paths on the router's
extraction at SS and FF with ``scan_en`` free (``FLOW: 7_final irq``
lines). The worst slack of each is given below.

===================================  ===========  ===========  ===========  ===========
Path                                 SS setup     SS hold      FF setup     FF hold
===================================  ===========  ===========  ===========  ===========
into ``D`` (next DONE and IRQ_EN)    +1101.6 ps   +63.2 ps     +1227.4 ps   +27.8 ps
into ``SI`` (chain 16)               +2374.5 ps   +51.5 ps     +2425.0 ps   +20.9 ps
from ``CLK`` (port and next ``SI``)  +1192.3 ps   +61.6 ps     +1280.5 ps   +25.9 ps
===================================  ===========  ===========  ===========  ===========

5. Failed runs on the way
=========================

- The first cluster search found no free cell in any cluster: a nested
  ``dict lappend`` in the script wrote the cluster lists wrongly, and the
  flop's clock pin was taken for a used input. Both were fixed before any
  layout was written.
- The first top shift check of the ECO top failed with ``netlist holds
  7330 scan flops, the chains 7331``: it counted every spare flop apart,
  also the one now on chain 16. It now counts a spare flop that stands in
  the chain record with the chains.
- The first sign-off of the ECO top failed ``frozen``: the ``[frozen]``
  layers then named M1 to M4 and their cuts, the ECO's own layers, and the
  sign-off holds every listed layer unchanged (``fail layer/M1: 8 changes``
  and so on). The layers are now V4 and M5 to M9, which the ECO leaves as
  they were, and ``frozen`` passes 17 of 17.
- The project's own equivalence run of the ECO top was left undecided
  (exit 2) after 418 s and again after 430 s, with the patched synthesis'
  and then 2.0's stages as hints: the checker pairs registers by name, and
  the spare flop holds the complement of ``u_ahb_regs.irq_q`` under another
  name. Named after that register in the checker's copy of the netlist
  (``EQCHECK_NAMES``, tools/README.rst), the proof took 4 s. The sign-off's
  own ``equiv`` and ``rtl`` checks passed without any name.

6. Sign-off
===========

The ECO top's sign-off configuration is ``signoff/galago_pea_eco.toml``.
Its ``[frozen]`` table starts from the 2.0 top's final DEF and keeps ports,
pins, pin order, outline, placement, base layers and the clock tree, and
holds V4 and M5 to M9. No ``except`` entry was needed. The whole run on
this machine's checkout (eco-2b in runs/runs.csv) and the release's whole
and release runs passed with these figures:

==========================  =======  ======================================
Figure                      Value    Goal
==========================  =======  ======================================
``cells_added``             0        at most 0
``cells_removed``           0        at most 0
``cells_moved``             0        at most 0
``cells_resized``           0        at most 0
``nets_rerouted``           8        recorded (``eco_nets_rerouted``)
==========================  =======  ======================================

The before-and-after figures against 2.0 and every verdict of the release
are in runs/release_6.rst.
