.. ----------------------------------------------------------------------------
.. README.rst : functional ECO tools
.. ----------------------------------------------------------------------------

=====================
Functional ECO tools
=====================

A functional ECO changes the logic of a routed block without laying it out
again. The sources carry the change as patches, and the layout gains only
the cells that the change needs, or in a metal-only fix takes them from
the spare cells. This folder holds the steps that find those cells and
the splice of a metal-only fix. ECO 1 (release 1.3, runs/eco_1.rst) was
made with them and built from commit ``50d5ae2`` (``make eco`` there). Its
RTL is part of the sources from release 2.0 on, and that of ECO 2 (release
2.1, runs/eco_2.rst) from release 3.0 on.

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

ECO 2 (release 2.1, runs/eco_2.rst) drove ``irq`` from a register built of
one spare flop and one spare gate of the routed 2.0 top. From release 3.0
its RTL change is part of ``rtl/`` and the testbench's ``irq`` checks are
part of ``tb/``, and the top is laid out from them. The next ECO's
patches go in ``patches/``, which this release does not hold, so the copy
under ``build/eco/src`` equals the sources. Release 2.1
builds from commit ``4ff4e2a`` (``make signoff``, then ``make eco``),
whose ``eco/`` holds the patches, the rewiring and routing script
(``irq_register.tcl``), the final database script (``irq_final.tcl``) and
the ECO top's sign-off configuration.

``splice_nets.py`` stays for the next metal-only fix. It puts the routed
nets of a fix into the frozen DEF, so that every other net keeps its
wires. The difference search and the cone listing of section 1 run on any
two netlists of the top.
