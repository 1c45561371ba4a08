.. ----------------------------------------------------------------------------
.. top_signoff_2.rst : whole top sign-off on the M2-routed layout
.. ----------------------------------------------------------------------------

=======================================
Top sign-off 2: SIGNOFF PASS
=======================================

1. Run
======

The routed top of runs/top_route_3.rst, built on the tile of run 3b of
runs/tile_signoff_3.rst, was judged whole with ``signoff run
signoff/galago_pea.toml -j 8 --record --out build/top_signoff``, as
``make signoff-top`` runs it. The run took 51 minutes and ended::

  PASS  structure    7 of 7 items passed, 41 s
  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed, 1077 s
  PASS  ir           2 of 2 items passed, 1103 s
  PASS  mutants      2 of 2 items passed, 2254 s
  PASS  drc          3 of 3 items passed, 3043 s
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF PASS galago_pea: 29 passed; not applicable: frozen, antenna,
  rebuilt, faults, record

The three checks that failed in runs/top_signoff_1.rst pass: the unread
AHB inputs are listed, ``hwdata[3]`` keeps its port buffer, and the deck
found no V0.M1.AUX.3 marker with routing from M2 up. The ``levels`` check
read the tile's own report (``build/tile_signoff/report.json``, PASS).

2. Figures
==========

The table below gives the run's figures against the limits.

======================================  ==================  ==============
Figure                                  Value               Limit
======================================  ==================  ==============
Setup slack, func, SS (ps)              +23.2               0
Hold slack, func, FF (ps)               +4.0                0
Setup slack, shift, SS (ps)             +559.8              0
Output hold, func, FF (ps)              +52.8               0
Port register skew, clk, SS (ps)        20.3 (mean 519.4)   41.65
Clock slew at registers, TT (ps)        24.3                60
Worst slew, SS (ps)                     191.3               320
Static IR drop VDD / VSS (%)            0.77 / 0.81         2.0 (top's share)
Line / branch coverage (%)              99.45 / 99.14       90
Mutants caught, all                     27 of 30 (2 equiv.)  85%
Mutants caught, control                 17 of 20 (1 equiv.)  70%
Power, sustained workload at TT (mW)    146.4               none
Top's own cell area (um2)               6,655.9             none
======================================  ==================  ==============

The worst setup path runs from ``drain_ready`` to
``u_drain_merge.u_skid.count[1]``, and the worst hold path is a scan path
inside the drain merge's skid buffer. The worst IR drop lies over tiles 3
and 0, 5.41 mV and 5.69 mV at 0.7 V. The deck ran on 322 of the die's
1,610 windows and found 249,672 markers in 14 rules that stock blocks break
too, which it does not judge.

3. Survivors
============

The draw left six survivors. Three were proved equivalent by hand
(runs/bench_2.rst). Three remain as weaknesses of the bench: the settle
count of ``config_cdc``, a credit bit of lane 5, and a pair write at four
queued entries in bank 2 of tile 0.

4. Not covered here
===================

The command times the tiles by their Liberty views. Flat timing across the
hierarchy is in runs/top_route_3.rst, section 4, and misses setup at SS by
3.3 ps on the path of section 2, because the flat session's mean clock
arrival includes the tiles' flops. That miss stands in signoff/pending.
