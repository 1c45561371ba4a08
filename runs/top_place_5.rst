=================================================
Top placement 5: drain merge grouped by column
=================================================

1. Setup
========

A copy of the RTL was changed in one place: the first select level of
``drain_merge`` takes its four groups by column (tiles ``c``, ``c + 4`` and
``c + 8``) instead of its three groups by row. The copy was synthesized with
the project's synthesis script and the tile's SS view (21,807 cells, 9,332
registers) and placed with the flow of runs 2 to 4. The change is not in
``rtl/``.

2. Result
=========

The table below gives the three floorplans of runs 2, 3 and 4 on this
netlist, beside run 4 on the project's netlist.

=========================  ============  ============  ============  ============
Figure                     Run 4,        Column,       Column,       Column,
                           row groups    as run 2      as run 3      as run 4
=========================  ============  ============  ============  ============
WNS (ps)                         -56.1          +5.3        -151.1         -50.7
TNS (ps)                        -241.1             0        -383.7         -70.9
Cells (without taps)            39,536        38,883        42,717        38,306
Gcell edges over capacity        2,558         2,964             0             3
Die above capacity (%)             4.9           4.5           1.7           3.1
=========================  ============  ============  ============  ============

With the committed floorplan (last column) two registers fail:
``u_arbiter.g_account[11].granted`` from ``u_arbiter.grant[1]`` at -50.7 ps
(247 ps of logic, 160 um apart) and ``g_input[11].input_data`` at -8.9 ps.
With closed column channels the worst paths are the reset fanout from
``u_reset_sync.stage2`` (-151.1 ps, 1,027 um of wire), ``bank_update`` of
tile 11 to ``u_sequencer`` (-66.7 ps, 602 um) and the weight credit return
of tile 10 (-20.8 ps, 423 um).

3. Diagnosis
============

A column group collects three tiles that stand above each other, so its
register sits at the column's foot and only four 256-bit buses cross the
band to the skid. The drain paths then leave the failing list, and the
overflow of the committed floorplan falls from 2,558 gcell edges to 3.

4. Changes that would help
==========================

The following RTL changes follow from these runs:

* ``drain_merge``: group the first select level by column.
* ``drain_arbiter``: register the per-tile grant accounting after the grant,
  or split the 12-way round robin into a column stage and a 4-way stage.
* ``galago_pea``: give each top unit its own registered copy of the
  synchronized compute reset, so that no reset net spans the die.
* ``sequencer``, ``weight_bcast``: capture ``bank_update`` and the credit
  returns of rows 1 and 2 in a register at the column's foot. The credit
  depths (8 and 16) cover the extra cycle, and the latency count must
  subtract it.
