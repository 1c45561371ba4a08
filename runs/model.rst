==============================================
Galago-PEA reference model: sizing run record
==============================================

1. Model
========

The reference model in ``model/`` encodes a layer into activation beats and
weight tuples, runs them through twelve tiles and the top's drain merge one
cycle at a time, and adds every valid drain slot into footprint sums as the
buffer partition would. Those sums are exact and are compared with a numpy
convolution. Every tile is simulated cycle by cycle, with no analytic
shortcut for issue. A full workload run takes about 4.5 s of Python time.

Bank contents, flush beats and the order of victims in each slot queue
depend only on the operand streams, because every bank sees its products in
stream order. The grouping of victims into eviction beats and the
interleaving of tiles at the drain port depend on timing, so they are not
expected to match the RTL beat for beat.

The timing of the model is set by the latencies in the following table.

==========================================  ==========  ==================================
Path                                        Cycles      Note
==========================================  ==========  ==================================
Operand handshake to issue                  3           tile input, decode, index
Issue to bank write                         3           multiplier, crossbar, bank
Bank credit turnover                        5           retire plus two to the index stage
Buffer entry freed to next handshake        3           lane and weight credits
drain_count commit to the top               2
Grant to beat at the drain port             5           skid reservation held six cycles
==========================================  ==========  ==================================

2. Checks
=========

``python3 model/test_model.py`` passes all 53 checks in about 10 s. It covers
the beat formats, the R1 group (pixels 3, 9, 15 and 21) at every tap with
credits and with the hold, -128 x -128 over 511 tuples for 1x1 and 3x3
layers, empty channels with invalid weights and runs over 15, a 3x3 layer of
two steps and a 1x1 layer of three steps assembled into an image and
compared with a plain convolution, a 3-channel layer whose evictions are
still queued at the step flush, and ``drain_ready`` low in patterns. A run
against a reference with flipped kernels failed eight of the checks and
exited with status 1.

3. Sustained workload
=====================

The workload is a 3x3 layer of 256 channels with four dense kernels, one
step on each of twelve tiles, 40% of activations nonzero, F = 504 and
PHASE = 42. With the sizes of galago_pkg (bank queue 6 with credits, slot
queue 8, lane buffer 8, weight buffer 16) ``python3 model/galago_model.py
--workload --seed 1 2 3 4 5 6`` gives the figures below.

The ceiling is the group-limited figure, one beat a cycle on the lane with
the most beats.

============  ==========  ===========  ==========
Seed          Cycles      Utilization  Ceiling
============  ==========  ===========  ==========
1             7813        82.61 %      86.82 %
2             7871        81.88 %      85.04 %
3             7997        80.59 %      84.85 %
4             7876        81.96 %      85.49 %
5             7786        82.75 %      86.67 %
6             7927        81.57 %      85.13 %
============  ==========  ===========  ==========

The step flush, tap-change evictions, chunk flushes and pacing take the
difference of 3.2 to 4.3 points. No run saw a deadlock, a lost beat or a
24-bit overflow.

4. Sweep
========

``python3 model/galago_model.py --sweep`` changes one size at a time from
the baseline on seed 1 and writes ``runs/model_sweep.csv``. The results are
listed below.

=================================  ==========  ===========
Case                               Cycles      Utilization
=================================  ==========  ===========
Baseline                           7813        82.61 %
Bank queue 2, hold                 7830        82.43 %
Bank queue 3, credits              10764       59.96 %
Bank queue 4, credits              8655        74.57 %
Bank queue 5, credits              7981        80.87 %
Bank queue 7, credits              7778        82.98 %
Bank queue 8, credits              7774        83.02 %
Slot queue 4                       7873        81.98 %
Slot queue 16                      7791        82.84 %
Weight buffer 8                    8129        79.39 %
Weight buffer 8, slot queue 4      8181        78.89 %
No eviction term                   7745        83.33 %
No chunk-flush term                7721        83.59 %
Neither term                       7644        84.43 %
=================================  ==========  ===========

5. Sizes
========

The sizes of galago_pkg are kept.

* Bank queues hold 6 entries with credits. Five entries reach 80.87% on
  seed 1, a margin smaller than the 2.2-point spread between seeds at six.
* Slot queues hold 8 entries. Four cost 0.6 points and sixteen gain 0.2.
* Weight buffers hold 16 tuples. Eight give 79.39%, below the 80% the plan
  requires of the model.
* The two-entry hold gives the same figure as six credits, but the model
  lets a held group see the room freed by the same cycle's retire, so it
  flatters the hold.

6. Findings and limits
======================

A slot queue of fewer than four entries can never take four writes, so a
bank that must evict would hold its head for ever. The model refuses such a
size. The six-entry skid exactly covers the six-cycle grant loop: with
``drain_ready`` low in patterns it filled to six and lost nothing, and any
further register in that loop would need a deeper skid to stream one beat a
cycle.

LRU replacement can evict an entry that is still in the new window in the
first channel after a tap change, because the victim is the entry touched
earliest in the previous channel rather than the one that left the window.
A one-off count over tiles 0 to 2 of seed 1, without flushes, gave 176 to
200 victims per step against 152 to 160 for a policy that evicts outside the
window. The count is not part of the model, and the sums stay exact.

The model leaves out resets, AHB-Lite, the clock-domain crossing and the
layer start (operands are offered from cycle 0 and are never late). The
arbiter starts its next burst in the cycle the previous one ends, and a
tile resumes issue in the cycle of its last flush read. Only the workload
was swept, on one seed. The hold was not tried with queues deeper than two.
