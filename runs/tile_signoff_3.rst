.. ----------------------------------------------------------------------------
.. tile_signoff_3.rst : tile sign-off on a clean rebuild, routed from M2 up
.. ----------------------------------------------------------------------------

===========================================
Tile sign-off 3: clean rebuild, M2 routing
===========================================

1. Runs
=======

The tile was judged whole twice by ``make signoff-tile``, which runs
``signoff run signoff/galago_tile.toml -j 6 --record --out
build/tile_signoff``.

* Run 3a judged the tile rebuilt from an empty ``build/``
  (runs/top_route_2.rst, section 1), with detailed routing allowed on M1
  for pin access. It took 28.6 minutes and ended ``SIGNOFF PASS``.
* Run 3b judged the tile routed from M2 up, with the bench of
  runs/bench_2.rst and the power figure taken over the sustained workload
  alone. It took 29.2 minutes and ended::

    PASS  slack        30 of 30 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS galago_tile: 26 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, goals, faults, record

Detailed routing was moved to M2 and above because the top's first whole
run found V0.M1.AUX.3 markers inside the tiles, at the same spot of an
AO21x1 in tiles 1, 3 and 5, where the router had laid an M1 stub over the
cell's pin (runs/top_signoff_1.rst, section 3). The tile's deck runs on 36
of 150 windows, and neither tile run drew that window. With M2 as the
bottom layer the routed tile holds no M1 wire (18,647 M1 segments before),
the router reports no violation, and the flow's slack is unchanged.

2. Figures
==========

The table below gives the figures of both runs. Slack is on the sign-off
command's own extraction with 5% OCV.

==============================  =============  =============  ==========
Figure                          3a             3b             Limit
==============================  =============  =============  ==========
Setup slack, func, SS (ps)      +38.3          +39.4          0
Hold slack, func, FF (ps)       +9.3           +8.8           0
Clock slew at registers (ps)    30.2           29.7           60
Port register skew, SS (ps)     5.0            6.2            41.65
Static IR drop VDD / VSS (%)    0.36 / 0.38    0.36 / 0.38    1.0
Line / branch coverage (%)      99.37 / 99.22  99.37 / 99.22  90
Mutants caught, all             26 of 30       29 of 30       85%
Mutants caught, control         17 of 20       20 of 20       70%
Power, workload at TT (mW)      18.82          19.24          none
Bench utilization (%)           84.23          84.23          75
==============================  =============  =============  ==========

The power of 3b is the mean over the sustained layer of ``test=workload``
(87.5 to 6,454.9 ns), and that of 3a over the whole run, which then held
the layer alone.

3. Survivors
============

Run 3a left seven survivors, four of them in the bank queue's slot
selection, where a queue holds several entries while a second product
arrives. The bench cases of runs/bench_2.rst catch six of them. The one
left in 3b holds the tile's registered reset of the drain grant inactive.
It is equivalent at the ports, because the top's drain merge leaves reset
after the tiles, so the grant is low on every edge on which the tile's
reset is low. The top's draw proved the same mutant equivalent.
