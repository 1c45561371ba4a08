.. ----------------------------------------------------------------------------
.. bench_2.rst : bench cases for the surviving mutants
.. ----------------------------------------------------------------------------

===========================================
Bench 2: cases for the surviving mutants
===========================================

1. Cause
========

The whole sign-off runs of runs/tile_signoff_3.rst (3a) and
runs/top_signoff_1.rst left seven survivors in the tile's draw and eight in
the top's. The tile's draw runs only ``test=workload`` (designs/
galago_tile.json), and its dense layer with the drain always ready never
holds a bank queue at four or five entries while a second product arrives.
Five of the tile's survivors already failed other runs of the top bench.

2. Cases added
==============

Two runs were extended. No run was added, and the checks are those the
bench already had: every sum against the bench-side accumulation, every
slot word against the replay of each bank, and the layer time-out.

* ``test=workload``: after the measured layer and its figures, a 3x3
  stress layer on all tiles. 70% of the channels lie on one anti-diagonal,
  so that each group lands two products at a time in one bank, kernels are
  left out of 60% of the tuples, and the drain is switched through four
  on and off patterns every 23 cycles.
* ``test=bank_conflict``: a two-step layer with one kernel for each group
  of taps with equal ``r + s``, one diagonal per tile, and the drain open
  one cycle in three. A bank queue is held at five entries, and then a pair
  of products lands as the head is released at four.

The measured figures of ``test=workload`` are unchanged (84.23%, 7,644
cycles). The run grows from 7,836 to 8,666 cycles and ``test=bank_conflict``
from 3,253 to 4,448, and the twelve runs took about 23 s in the simulator
under a loaded machine. The run now prints the time window of the measured
layer, which bounds the power figure in both sign-off configurations.

3. Survivors
============

Each survivor was applied by hand to a copy of the RTL and run against the
new cases. The results are listed below.

=======  ==================================================  ==========================================
Draw     Mutant                                              Result
=======  ==================================================  ==========================================
tile 18  slot queue 7, entry 1, first write port off         caught by ``workload`` (sum mismatch)
tile 20  bank 1 credit count, constant bit inverted          caught by ``workload`` (sum mismatch)
tile 24  bank queue ``slot_take_b[3]`` stuck at 0            caught by ``workload`` (layer time-out)
tile 93  bank queue ``slot_shift[5]`` stuck at 1             caught by ``workload`` (sum mismatch)
tile 98  bank queue ``slot_take_a[3]`` ignores the pop       caught by ``workload`` (sum mismatch)
tile 107 bank queue ``slot_shift[2]`` stuck at 0             caught by ``workload`` (sum mismatch)
top 96   slot 4 pair write on a pop                          caught by ``bank_conflict``
top 108  slot 3 pair write on a hold                         caught by ``workload``
tile 6   tile reset of the drain grant held inactive         equivalent, see below
top 26   count bit inverted in the slot 0 compare            equivalent: a 4-bit ``count + 1`` is never 0
top 105  slot 5 ``shift_on_pop`` stuck at 1                  equivalent: six bank credits bar the case
top 107  ``xfer_phase`` loads while START is low             equivalent: settings writes wait on PENDING
top 104  tile 0, bank 2, slot 4 pair write on a pop          survives: see below
top 20   lane 5 credit test reads bit 0 as 0                 survives: see below
top 4    ``config_cdc`` settle count 7 becomes 4             survives: see below
=======  ==================================================  ==========================================

The drain grant mutant is equivalent at the ports because the drain merge
leaves reset after the tiles, so the grant is low on every edge on which
the tile's reset is low. The three survivors that remain are weaknesses of
the bench:

* Top 104 needs a pair to land at four queued entries in bank 2 of tile 0.
  In a 3x3 layer bank class 2 gets four new positions only at tap 0, and
  the directed layer does not reach it. Random stress reached bank 2 of
  tile 3 in one of four seeds.
* Top 20 adds one ready-low cycle before the ninth beat of lane 5. The
  specification lets a ready fall for a cycle when one credit is left, so
  no port check follows from it.
* Top 4 clears ``COMPUTE_RESET`` three ``clk`` cycles earlier, inside the
  synchronizer's uncertainty, and the specification states no settle time
  at the ports.

4. Checks
=========

``make bench`` passed all twelve runs on the unchanged RTL, and
``signoff run --only lock,design,bench`` passed on both configurations.
The whole run 3b of runs/tile_signoff_3.rst then caught 29 of 30 and 20 of
20 mutants of the tile's draw.
