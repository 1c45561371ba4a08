.. ----------------------------------------------------------------------------
.. bench_1.rst : testbench and mutant runs at seven tiles
.. ----------------------------------------------------------------------------

===================================
Bench 1: testbench and mutant runs
===================================

1. Runs
=======

The top-level testbench was run by the sign-off command with
``signoff run signoff/galago_pea.toml --only lock,design,bench`` on the RTL
with ``N_TILES`` = 7. All twelve runs end in ``BENCH PASS``. The figures
below come from that run.

=================================  ==========  ==============================
Figure                             Value       Limit or goal
=================================  ==========  ==============================
``bench_mac_utilization_pct``      84.23       at least 75.0
``bench_cycles`` (workload)        7,644       none
LATENCY register                   6           at most 9
Bench wall time, twelve runs       68 s        40 s of simulation
=================================  ==========  ==============================

The workload is the plan's 3x3 layer of 256 channels on one step of each
of the seven tiles, and the peak at seven tiles is 112 multiply-accumulates
a cycle. The same bench at twelve tiles gave 81.53%, and the reference
model gave 82.61% at twelve tiles (``runs/model.rst``).

2. Mutants
==========

The first mutant run (50 mutants, ``--only mutants -j 4``, 917 s) passed
its bars with five survivors. Two of them were answered by better tests:
a chunk-length mutant in ``tile_ctrl`` is now caught by the bench-side
replay of every bank in ``test=edge_cases``, and an end-of-layer count
mutant in ``tuple_counter`` by the four-step 1x1 layer on every lane in
``test=conv1x1``. The second run caught 45 of 50 (one by a hang).

The survivors that remain are listed below.

=============================  ===============================================
Mutant                         Reason it survives
=============================  ===============================================
``config_cdc`` settle count    the reset event still lasts more than one
                               ``hclk`` period, and the specification states
                               no settle time visible at the ports
``acc_bank`` LRU update        entries change only on a retire, so the
                               changed condition alters no state
``bank_queue`` slot 4 write    the stress does not put a queue at four or
                               five entries while two products arrive
``drain_arbiter`` owner mask   the specification leaves the order between
                               tiles free, so no port check sees a repeat
=============================  ===============================================
