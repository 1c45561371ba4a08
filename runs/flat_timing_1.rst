.. ----------------------------------------------------------------------------
.. flat_timing_1.rst : flat timing against the top's own clock reference
.. ----------------------------------------------------------------------------

==================================================
Flat timing 1: the top's own clock reference
==================================================

1. Cause
========

``make flat-timing`` of runs/top_route_3.rst missed setup at SS by 3.3 ps
from ``drain_ready`` to ``u_drain_merge.u_skid.count[1]``, while the top's
sign-off session read +23.2 ps on the same layout. The SDC counts the port
budgets from the register nearest the mean clock arrival, and the helper
that finds it takes every register of the session. Flat, that is 99,127
flops with the tiles', whose mean lies at 567.3 ps at SS. In the top's
sign-off session the tiles are macros, and the mean over the top's own
registers is 519.4 ps. doc/integration.rst gives the integrator the
second.

2. Fix
======

``scripts/flat_timing.tcl`` now reads a copy of the SDC in which a line
after the helper's ``source`` takes the tiles' registers out of the mean.
The session prints the reference that it took, and stops when the helper
or the tiles' registers are not found. The flat session also reads each
level's SPEF from its sign-off run (``build/*_signoff/parasitics/SS.spef``
and ``FF.spef``) instead of the layout flow's, because the flow's own
extraction read FF clock arrivals up to 16 ps earlier than the sign-off's
(runs/top_route_4.rst), and ``make flat-timing`` now follows the top's
sign-off run.

3. Results
==========

On the layout of commit f278c2d with the parasitics of its sign-off slack
check (build/so_quick_top4) and of the tile's run 3b, the session took the
top's own mean and a top register as reference::

  reference clk   mean arrival 517.4 ps
  reference pin clk,u_drain_merge.g_input[1].input_data[153]$_DFF_P_/CLK

The figures are given below, before and after.

================================  ===========  ===========  ==========  ==========
Figure                            SS before    SS after     FF after    Limit
================================  ===========  ===========  ==========  ==========
Setup worst slack (ps)            -3.3         +22.4        +208.5      >= 0
Hold worst slack (ps)             +5.8         +18.1        +8.3        >= 0
Largest insertion delay (ps)      598.2        608.3        390.6       650
Skew within each tile (ps)        21.1         20.9         16.5        60
Skew across the block, clk (ps)   77.8         80.8         72.4        120
================================  ===========  ===========  ==========  ==========

``drain_ready`` is no longer the block's worst path. In the top's sign-off
session its paths to ``u_drain_merge.u_skid.count`` have +56.6 ps, and the
worst path runs from ``g_tile[5].u_tile/u_drain.drain_data_q[43]`` to
``u_drain_merge.g_input[5].input_data[43]`` with +19.4 ps (+22.4 ps flat),
so the skid counter was left as it is. The pending row ``flat_timing_ss``
was removed.

4. Failing once
===============

With the maximum input delay of ``drain_ready`` raised from 360 to 430 ps
in a copy of the SDC (``FLAT_SDC``), the check failed on the same layout::

  setup TNS -66.2 ps, hold TNS 0.0 ps
  FAIL setup worst slack                      -13.4 ps   limit >= 0 ps
  Startpoint: drain_ready (input port clocked by clk)

5. Not run here
===============

The flat check of the released layout is part of runs/make_signoff_2.rst.
The tile's own flat run (``make flat-timing-tile-ss``) was not repeated.
