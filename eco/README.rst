.. ----------------------------------------------------------------------------
.. README.rst : functional ECO tools
.. ----------------------------------------------------------------------------

=====================
Functional ECO tools
=====================

A functional ECO changes the logic of a routed block without laying it out
again. The sources carry the change as patches, and the layout gains only
the cells that the change needs, or in a metal-only fix takes them from
the spare cells. This folder holds the steps that find those cells and the
metal-only fix of release 2.1. ECO 1 (release 1.3, runs/eco_1.rst) was
made with them and built from commit ``50d5ae2`` (``make eco`` there). Its
RTL is part of the sources from release 2.0 on. ECO 2 (release 2.1,
runs/eco_2.rst) drives ``irq`` from a register built of spare cells, and
builds from the sources of main with ``make eco``.

1. Steps
========

Both steps read two synthesized netlists of the top: the frozen one, from
which the routed database was built, and one synthesized from the changed
sources with the same script and settings. The make rules are in
``eco.mk``.

==========================  ==================================================
Target                      Result
==========================  ==================================================
``make eco-differences``    ``build/eco/differences.txt``: each register data
                            input and output port bit whose function differs
``make eco-cones``          ``build/eco/cones.txt``: the new registers and the
                            gates of their fan-in cones and of the changed
                            endpoints' cones, back to registers, ports and
                            tiles
==========================  ==================================================

The netlists are named by ``ECO_FROZEN_NET`` (the top's synthesized netlist
by default) and ``ECO_CHANGED_NET``. The difference search runs the
equivalence checker on both netlists with the new registers' outputs taken
as inputs, cuts each difference found and runs again, until the rest is
proved equal.

2. Spare cells
==============

From release 2.0 both levels hold spare clusters (doc/plan.rst, section
12). The final stage of each level lists them in ``build/LEVEL/spares.csv``,
one line a cell, with its cluster, the cluster's centre, the cell's place
and a flop's clock leaf. ``make spares`` prints the clusters of both levels.
A metal-only fix maps the registers and gates of ``cones.txt`` onto the
clusters within reach of the endpoints it changes.

The final stage of the ECO top lists the same cells with a last column,
``used``, which is 1 for each cell that a fix has connected. It is read from
the connections, so the next fix sees what is left.


3. ECO 2
========

The patches in ``patches/`` apply to a copy of ``rtl/``, ``tb/`` and
``design.json`` under ``build/eco/src``, so that main's sources still build
release 2.0. The make rules are in ``eco.mk`` and ``bench.mk``.

==========================  ==================================================
Target                      Result
==========================  ==================================================
``make eco-bench``          the twelve testbench runs on the patched copy
``make eco-irq-probe``      passes only when test=ahb fails on the per-edge
                            ``irq`` check with the register one edge late
``make eco``                the ECO top in ``build/eco/galago_pea``: final
                            DEF, netlist, GDS, chain record, spare list and
                            the shift check
``make eco-views``          the ECO top's timing views and LEF
``make eco-irq-driver``     ``irq`` driven by a register through buffers
``make equivalence-eco``    the ECO top's netlist against the patched RTL
``make signoff-eco``        the sign-off of ``signoff/galago_pea_eco.toml``
``make signoff-own-eco``    the project's own checks on the ECO top
==========================  ==================================================

``irq_register.tcl`` rewires the routed 2.0 top and routes the changed
nets with every other net held as fixed wiring, ``splice_nets.py`` puts
the routed nets into the 2.0 DEF, and ``irq_final.tcl`` writes the final
database, netlist, spare list and routed timing. ``eco_record.txt`` in the
ECO's folder lists the cluster chosen, every connection made, the changed
nets with their wire length and layers, and the spare cells used.

