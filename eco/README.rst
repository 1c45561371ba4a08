=====================================
ECO 1: drain stall counter, release 1.3
=====================================

ECO 1 adds the read-only register DRAIN_STALLS (0x038) to the top of the
signed-off 1.2 block. The 1.2 sources (``rtl/``, ``tb/``, ``constraints/``,
``flow/`` and ``design.json``) are left as they are, so that ``make`` still
builds the 1.2 database, and the change is applied to a copy.

1. Files
========

The files of the ECO are listed below.

==============================  ==========================================================
File                            Content
==============================  ==========================================================
``patches/1_rtl.patch``         stall counter in the sequencer, its crossing in
                                ``config_cdc``, the register in ``ahb_regs``, top wiring
``patches/2_tb.patch``          the testbench's own stall count and the register checks
``patches/3_design.patch``      ``design.json`` of the patched copy, which names its files
``cones.py``                    changed fan-in cones between the two synthesized netlists
``functional_eco.tcl``          the cones copied into the routed 1.2 top
``eco.mk``                      make rules, included by the top-level Makefile
==============================  ==========================================================

2. Build
========

``make eco`` runs the steps below. Each writes under ``build/eco``.

1. The patches are applied to a copy of ``rtl/``, ``tb/`` and
   ``design.json`` in ``build/eco/src``.
2. The patched top is synthesized with the 1.2 top's script and settings.
3. The equivalence checker compares the 1.2 and the patched netlists
   register by register, with the new registers' outputs taken as inputs
   (``tools/eco_diff.sh``). Each register input or output port found to
   differ is cut and the check runs again, until the rest is proved equal.
   The result is the list of changed endpoints.
4. ``cones.py`` lists the new registers and the gates of their fan-in cones
   and of the changed endpoints' cones, back to registers, ports and tiles.
5. ``functional_eco.tcl`` reads the routed 1.2 top (``7_final.odb``),
   removes the fill, creates the new scan flops and gates, moves the changed
   endpoints to the new cones, and sweeps the gates left without a load.
   New cells are placed at the mean of the cells they join and legalized
   with every 1.2 cell locked. Each new flop joins the leaf of the nearest
   ungated flop of its clock and that flop's scan enable, and the new flops
   of each clock enter their chain as one segment at the hop that adds the
   least wire. The changed nets are routed incrementally, extracted, and
   setup is repaired with the 1.2 cells held, before a second incremental
   route.
6. The top's own rules then run on ``build/eco/galago_pea``: extraction,
   the 1.2 hold ECO stage at FF, fill, the final DEF and netlist, the GDS
   merged with the 1.2 tile, and the scan shift check.

The ECO's sign-off configuration is ``signoff/galago_pea_eco.toml``. Its
``[frozen]`` table compares the result with the 1.2 top's final DEF.
