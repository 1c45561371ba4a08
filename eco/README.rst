.. ----------------------------------------------------------------------------
.. README.rst : functional ECO tools
.. ----------------------------------------------------------------------------

=====================
Functional ECO tools
=====================

A functional ECO changes the logic of a routed block without laying it out
again. The sources carry the change as ordinary RTL, and the layout gains
only the cells that the change needs. This folder holds the steps that find
those cells. ECO 1 (release 1.3, runs/eco_1.rst) was made with them and
built from commit ``50d5ae2`` (``make eco`` there). Its RTL is part of the
sources from release 2.0 on.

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
