============================
Tile sign-off 1: routed tile
============================

1. Run
======

The routed tile of ``runs/tile_route_1.rst`` (``final.def``, ``final.gds``
and the synthesis netlist) was judged by the sign-off command, first with
``--only slack,electrical`` and then whole, twice, with six jobs each. The
quick run took 5 minutes and passed both checks (setup +38.3 ps, hold
+9.3 ps).

2. First whole run
==================

The first whole run ended ``SIGNOFF FAIL`` on two items, and every check of
the layout, timing, power and tests passed::

  FAIL  structure    5 of 6 items passed, 50 s
          fail unread_input: 23 unread inputs not listed under [[allow]]
          what = "unread_input": act_data[53], act_data[54], ... and 18 more
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for galago_tile: run once
          with --record, and commit it

The 23 inputs are the reserved bits of the activation beat (63:53) and of the
weight beat (63:52), which the tile never reads by design. They are now
listed under ``[[allow]]`` in ``signoff/galago_tile.toml`` with that reason.
The record item needs a run with ``--record``, so the second whole run was
made with it.

3. Figures
==========

The figures below come from the first whole run. Slack is on the sign-off
command's own extraction, with 5% OCV, at the worst corner of each kind.

==============================  ============  ===========================
Figure                          Value         Limit or target
==============================  ============  ===========================
Setup slack, func, SS (ps)      +38.3         0
Hold slack, func, FF (ps)       +9.3          0 (8 ps kept for the top)
Hold slack, func, SS (ps)       +28.8         0
Setup slack, shift, SS (ps)     +2,673        0
Clock latency, SS (ps)          185.5         220 inside the tile
Clock skew (ps)                 19.2          60 (plan 50)
Clock slew at registers (ps)    30.2          60
Port register skew (ps)         5.4           30
Router violations               0             0
DRC violations                  0             0
LVS items                       7 of 7        all
Static IR drop (%)              0.38          1.0
Power, workload (mW)            18.35         none
Placed cells                    52,196        none
Synthesized cells               48,095        54,000
Utilization (%)                 67.6          70 (target 68)
==============================  ============  ===========================

The DRC check counted 22,236 markers in 14 rules that stock ASAP7 blocks
break too, which it does not judge. Equivalence was proved with
``scan_en`` at 0 and without the scan outputs, as ``[[inserted]]`` states.

4. Second whole run
===================

The second whole run judged the same layout after the ``[[allow]]`` entry,
with ``--record``, and took 40 minutes. Every check that applies passed, and
the figures equal those of section 3::

  PASS  structure    7 of 7 items passed, 52 s
  PASS  drc          3 of 3 items passed, 1789 s
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS galago_tile: 26 passed; not applicable: frozen, macros,
  antenna, rebuilt, levels, goals, faults, record

The table below compares the two runs.

==============================  ============  ============
Item                            Run 1         Run 2
==============================  ============  ============
Checks passed                   25            26
structure                       FAIL          PASS
record                          ERROR         N/A, written
Verdict                         FAIL          PASS
==============================  ============  ============

``runs/signoff.csv`` holds the recorded figures, which the record check
compares with later runs.

5. Remarks
==========

The DRC deck ran on 36 of the die's 150 windows of 10 um, as the command
does for a die of this size. Four mutants survived in the tile's RTL, within
the command's bars. Hold at FF is the smallest margin, and the top's flat
timing should be read against it.

6. Not covered
==============

The sign-off command does not trace scan chains. The shift simulation of
``scripts/scan_shift_check.py`` covers them (``runs/tile_route_1.rst``).
Flat timing with the top was not run, so the 4 to 6 ps of hold that it has
shown elsewhere rests on the 9.3 ps measured here.
