.. ----------------------------------------------------------------------------
.. top_signoff_1.rst : first whole sign-off run of the top
.. ----------------------------------------------------------------------------

=====================================
Top sign-off 1: first whole run
=====================================

1. Run
======

The routed top of runs/top_route_2.rst, with the tile of run 3a of
runs/tile_signoff_3.rst, was judged whole by ``make signoff-top``, which
runs ``signoff run signoff/galago_pea.toml -j 8 --record --out
build/top_signoff``. The run took 55 minutes, most of it in the DRC deck,
and ended ``SIGNOFF FAIL`` on three checks::

  FAIL  structure    5 of 6 items passed, 52 s
        fail unread_input: 8 unread inputs not listed under [[allow]]
        what = "unread_input": htrans[0], hwdata[25], hwdata[26], hwdata[27], hwdata[28] and 3 more
  FAIL  electrical   12 of 13 items passed, 756 s
        fail port_buffers: 1 ports meet logic with no buffer or pad between: hwdata[3]
  FAIL  drc          3 of 4 items passed, 3293 s
        fail rule/V0.M1.AUX.3: 6 of 'V0 must exactly be the same width as M1 along
        the direction perpendicular to the M1 length' ... stock blocks have none
  SIGNOFF FAIL galago_pea (not signed off): 26 passed; failed: structure, drc, electrical

Every other check passed: slack, clocks, IR drop, LVS, routing, power,
equivalence, crossings, bench, coverage, mutants and gate-level
simulation.

2. Figures
==========

The recorded figures of the run are listed below.

==============================  ============  ==========
Figure                          Value         Limit
==============================  ============  ==========
Setup slack, func, SS (ps)      +33.0         0
Hold slack, func, FF (ps)       +9.6          0
Power, whole workload run (mW)  143.1         none
Top's own cell area (um2)       6,161.5       none
Wire length (um)                608,632       none
Line / branch coverage (%)      99.45 / 99.14  90
==============================  ============  ==========

3. Diagnosis and fixes
======================

* Unread inputs. The slave tells the transfer types apart by ``htrans[1]``
  alone, and no register is wider than 25 bits, so ``htrans[0]`` and
  ``hwdata[31:25]`` are read by nothing. They are now listed under
  ``[[allow]]`` with that reason.
* Port buffer. Synthesis had put a buffer on ``hwdata[3]``, so
  ``buffer_ports`` left the port alone, and setup repair then took the
  buffer out. Every buffer on a port net is now kept from repair.
* V0.M1.AUX.3. The six markers lie at the same spot of an AO21x1 in
  three tiles (tile coordinates 7.092, 76.266) and on three cells of the
  top's south band. At each, the router had laid an M1 stub over the cell's
  pin. Detailed routing now starts at M2 at both levels, which leaves no M1
  wire. The deck ran on 322 of the die's 1,610 windows, so the full count
  was higher.

4. Mutants
==========

The top's draw passed its bars with eight survivors, which are answered in
runs/bench_2.rst.
