.. ----------------------------------------------------------------------------
.. bench_4.rst : DRAIN_STALLS window check after the fold
.. ----------------------------------------------------------------------------

=============================================
Bench 4: DRAIN_STALLS window check after fold
=============================================

1. Cause
========

Commit ``6a0620f`` moved ECO 1's RTL and testbench changes from patches
into rtl/ and tb/, so DRAIN_STALLS is now an ordinary register of the
sources. The sequencer registers the stall once (``stall_seen``) before it
counts it, so its count runs one edge behind the window ``a < e <= L + 2``
of doc/interface.rst, section 5.2. It counts a stall at edge ``a`` and
misses one at edge ``L + 2``. The count is therefore exact only while the
drain holds no beat at edge ``a`` or at edges ``L + 1`` and ``L + 2``
(doc/plan.rst, section 5.2). The bench compared DRAIN_STALLS with its own
count at the drain port, but nothing checked that condition itself.

2. Fold
=======

The testbench of ``6a0620f`` is the 1.3 testbench exactly. ``tb/`` of
``50d5ae2`` with ``eco/patches/2_tb.patch`` of the same commit applied is
identical to ``tb/`` of ``6a0620f``, and ``rtl/`` with ``1_rtl.patch`` is
identical to its ``rtl/``. ``git diff 50d5ae2 -- tb`` shows the patch's
changes and the additions of section 3 only. The DRAIN_STALLS checks of
1.3 therefore stand in the same runs, as listed below.

=================  ==============================================================
Run                DRAIN_STALLS checks
=================  ==============================================================
every run          after each completed layer, equal to the bench's count of
                   edges with ``drain_valid`` high and ``drain_ready`` low at
                   the port, and no more than CYCLES
``drain_stall``    a 3x3 and a 1x1 layer with the drain held back must read
                   stalls (754 and 241)
``workload``       CYCLES and DRAIN_STALLS of the measured layer (7,651 and 0)
                   and of the queue stress are printed
``compute_reset``  kept through a compute reset in mid-layer, read during it,
                   just after it and after the reset event clears; the layers
                   before and after it must read stalls
``fabric_reset``   reads 0 in the first transfer after ``hresetn`` while the
                   compute side holds the last layer's count; both rounds must
                   read stalls
``ahb``            reset value, write ignored, decoded at 0x038 and not at
                   0x02C or 0x03C, and an ERROR read returns 0
=================  ==============================================================

3. Check added
==============

A monitor in ``tb/galago_pea_tb.sv`` states the condition on the ports.
Edge ``a`` is not seen at the ports, so the bench takes it from the
readies, which rise at edge ``a + 5`` (doc/interface.rst, section 7.3) and
are first sampled high at ``a + 6``. The monitor keeps the last six samples
of ``drain_valid`` and makes the checks below, in every run and every layer
whose readies rise.

* At the first edge that samples any ready of the layer high,
  ``drain_valid`` was 0 at edge ``a``, six edges before.
* At the two edges after the handshake of the layer's last ``drain_last``
  beat (``L``), ``drain_valid`` is 0.

A miss is a bench error and an ``$error`` with the text ``drain beat at edge
a = N of the CYCLES window`` or ``drain beat at edge L + N of the CYCLES
window``. The ``$error`` fails the run in the simulator even after the bench
has printed its first 30 errors. ``finish_layer`` now also holds CYCLES
exactly to ``L - a + 2`` from the bench's own ``a`` and ``L``, where it had
held it between two bounds. That comparison shows that the bench's edge
``a`` is the compute side's. doc/interface.rst, section 5.2, now states the
condition with the definition of DRAIN_STALLS.

Over the twelve runs the monitor checked 41 start edges (one of a layer
ended by a compute reset) and the two closing edges of 40 completed layers,
and 40 CYCLES readings matched exactly. The stimulus did not change, so the
cycle counts of every run and the figures of ``test=workload`` (84.23%,
7,644 cycles) are unchanged.

4. Probe
========

``make bench-claim-probe`` copies rtl/ and tb/ into ``build/claim_probe``,
applies ``tests/cases/drain_last_early.patch`` and runs ``test=drain_stall``
in the simulator. The patch raises ``drain_last`` on beat 15 of a step
flush in ``rtl/drain_pack.sv``, so beat 16 stands at the drain port after
the layer's last ``drain_last`` handshake. The target passes only when the
run fails and its log holds the check's text. It passed:

::

    ERROR: build/claim_probe/tb/galago_pea_tb.sv:254: drain beat at edge L + 1 of the CYCLES window
    ERROR: build/claim_probe/tb/galago_pea_tb.sv:254: drain beat at edge L + 2 of the CYCLES window
    ERROR: build/claim_probe/tb/galago_pea_tb.sv:254: drain beat at edge L + 1 of the CYCLES window
    ERROR: build/claim_probe/tb/galago_pea_tb.sv:254: drain beat at edge L + 2 of the CYCLES window
    PASS bench-claim-probe (build/claim_probe/drain_stall.log)

The run ended in ``BENCH FAIL (173 errors, test drain_stall, seed 1)``. Its
first errors are the sums of beat 16 missing from each tile's step, and
the window check fired at both closing edges of both layers. The target was
also seen to fail: on a copy of the sources whose bench lacked the closing
edge check it stopped with ``FAIL bench-claim-probe: test=drain_stall
failed without the window check``.

5. Checks
=========

All twelve runs pass on the unchanged RTL with the simulator command of
``make bench``, in 0.6 s to 1.2 s each. The sign-off command was run on the
final bench as follows, each run with its own ``--out`` folder in build/.

::

    signoff run signoff/galago_pea.toml --only lock,design,bench -j 3
    signoff run signoff/galago_tile.toml --only lock,design,bench -j 3
    signoff run signoff/galago_pea.toml --only coverage -j 4
    signoff run signoff/galago_pea.toml --only mutants -j 6

Each ended in SIGNOFF PARTIAL with the lines below.

::

    galago_pea   PASS  lock         2 of 2 items passed, 0 s
                 PASS  design       14 of 14 items passed, 31 s
                 PASS  bench        16 of 16 items passed, 101 s
    galago_tile  PASS  lock         2 of 2 items passed, 0 s
                 PASS  design       14 of 14 items passed, 19 s
                 PASS  bench        4 of 4 items passed, 89 s
    galago_pea   PASS  coverage     3 of 3 items passed, 123 s
                 PASS  mutants      2 of 2 items passed, 762 s

The figures are given below. The earlier column holds the ECO top's 1.3
run (runs/eco_1.rst) and, for the simulation time, the bench of ``6a0620f``
under the sign-off command.

==================================  ==================  ==================
Figure                              Before              This run
==================================  ==================  ==================
Bench runs passed                   12 of 12            12 of 12
Simulation time of the twelve runs  18.4 s              18.0 s
Line coverage                       99.25%              99.25% (929 of 936)
Branch coverage                     98.89%              98.89% (356 of 360)
Mutants caught, all                 29 of 30 (96.7%)    29 of 30 (96.7%)
Mutants caught, control             19 of 20 (95%)      19 of 20 (95%)
==================================  ==================  ==================

The tile's configuration ran its one run in 5.1 s. The lines not reached
are the read decode's default arm (``rtl/ahb_regs.sv:260``), a layer that
finishes while the previous done handshake is still open
(``rtl/config_cdc.sv:294``) and the carries into the upper halves of the
cycle and stall counters (``rtl/sequencer.sv:244`` and ``:286``), as at
1.3.

6. Mutants
==========

The draw is the one of the ECO top. Two mutants survive, 26 and 107, which
runs/bench_2.rst shows to be equivalent at the ports: the count plus one is
never 0 in the slot 0 compare, and a settings write waits while PENDING is
set. They are listed below.

======  =======  ===========================================================
Draw    Class    Mutant
======  =======  ===========================================================
26      all      ``count_q[2]`` inverted in ``count_q + 1``, in the slot 0
                 compare of ``take_b_on_hold``, bank queue 4 of kernel 2 in
                 tile 4 (``rtl/bank_queue.sv:60``)
107     control  ``start_request`` inverted as the load condition of
                 ``xfer_phase`` (``rtl/config_cdc.sv:122``)
======  =======  ===========================================================

No mutant of the draw falls in the new logic (the stall counter of the
sequencer, ``stalls_held`` in ``config_cdc`` and the decode of 0x038 in
``ahb_regs``), as at 1.3. Each expression is drawn from its own text, so
the fold did not move the draw. The eighteen mutants of that logic below
were therefore applied by hand to copies of the RTL and run through all
twelve runs in the simulator.

=====  ==========================================================  ========================
No.    Mutant                                                      Result
=====  ==========================================================  ========================
1      stall without ``!drain_ready``                              12 runs fail
2      stall without ``drain_valid``                               9 runs fail
3      ``drain_ready`` inverted in the stall                       12 runs fail
4      stall counted unregistered                                  equivalent, see below
5      ``counting`` left out of the stall enable                   equivalent, see below
6      no clear at a new layer                                     6 runs fail
7      count by two                                                9 runs fail
8      carry into the upper half at the first count                9 runs fail
9      ``stalls_result`` loaded in every cycle                     equivalent, see below
10     ``stalls_result`` bit 0 stuck at 0                          5 runs fail
11     reset of ``stall_seen`` lost                                equivalent, see below
12     ``stalls_held`` not cleared by ``hresetn``                  ``ahb``, ``fabric_reset``
13     ``stalls_held`` loaded from the cycle count                 12 runs fail
14     ``stalls_held`` loaded in every cycle                       ``compute_reset``, ``fabric_reset``
15     register decoded at 0x03C                                   12 runs fail
16     0x038 left out of the mapped addresses                      12 runs fail
17     read data bit 31 stuck at 1                                 12 runs fail
18     ``stalls_result`` one above the count                       12 runs fail
=====  ==========================================================  ========================

Four are equivalent at the ports. Mutant 4 counts the stalls of edges
``a < e <= L + 2`` directly, which is the register's definition, and gives
the same count because of the condition of section 3. Mutant 5 counts
outside the layer too, but the count is cleared at edge ``a`` and stored at
edge ``L + 3``, when ``counting`` falls, so the stored value is the same.
Mutant 9 changes ``stalls_result`` only after the layer has finished, when
the count no longer moves, and the fabric side has copied it before a new
layer can clear it. Mutant 11 leaves ``stall_seen`` unknown only until
``drain_valid`` is cleared in reset, long before any layer starts.

7. Not done or failed on the way
================================

* A layer with more than 65,536 stalls would reach the upper halves of both
  counters. One was tried in ``test=drain_stall``: a 1x1 layer on tile 0
  with the drain open one cycle in 4,401 gave CYCLES 70,352 and
  DRAIN_STALLS 70,306 and passed. It took 2.1 s in the simulator, but
  59 s in a build of the bench with the sign-off command's simulator and
  options, against about 40 s for all twelve runs, and was dropped. A
  mutant in either upper half would therefore survive.
* The gate-level runs and the whole sign-off of either level were not run
  with this bench, and the tile's mutant draw was not repeated.

8. Mutant draw with seed 2
==========================

A second draw of the top's mutants was run with another seed, to see how
the bench does on mutants that the fixed draw does not hold.

::

    signoff run signoff/galago_pea.toml --only mutants --seed 2 -j 4

It passed the bars but left one survivor, as listed below. Mutant 90, bit
13 of ``stalls_high`` stuck at 1 in the new stall counter of the
sequencer, was caught by ``test=latency``.

======  =======  =========  ===========================================================
Draw    Class    Verdict    Mutant
======  =======  =========  ===========================================================
90      control  caught     ``u_sequencer.stalls_high[13]`` stuck at 1
                            (``rtl/sequencer.sv:278``)
102     control  survived   ``pop`` stuck at 1 in the slot 2 select of ``slot_take_b``,
                            bank queue 0 of kernel 3 in tile 5 (``rtl/bank_queue.sv:64``)
======  =======  =========  ===========================================================

8.1 Analysis of mutant 102
--------------------------

The mutant gives slot 2 the pop case's select, ``write_b_valid`` and a
count of 2, whatever the pop. With a pop, nothing changes. Without one, a
pair that arrives at a count of 2 is unchanged too, because slot 2 then
takes product A, which has priority over B. A pair that arrives at a count
of 1 with no pop should put A in slot 1 and B in slot 2, but the mutant
leaves slot 2 unwritten. B is lost, the count still rises to 3, and the
stale product and tag of slot 2 are later retired in its place. The sums of
kernel 3 in class 0 of tile 5 are then wrong at B's position and at the
stale tag's, so the mutant is not equivalent at the ports.

The head of a bank queue is held only when it misses in a full bank and
its slot queue has no room (``rtl/acc_bank.sv``). The case therefore needs
a head held alone while a pair of products lands. A copy of the RTL with a
print of every pair that lands on a held head showed that the twelve runs
reached it at a count of 1 in 114 of the 224 bank queues, but not in bank
queue 0 of kernel 3 in tile 5. The mutant was applied by hand to a copy of
the RTL, limited to its one instance by comparing the instance path at
elaboration. All twelve runs of the old bench passed on it.

8.2 Cases added
---------------

``test=bank_conflict`` gained three 3x3 layers of 12 channels on all
tiles. Every tile takes the same channels, each channel holds one to four
pixels of one random diagonal, and every kernel is valid, so the four banks
of a class hold and release together in every tile. The drain is open one
cycle in four, so heads wait for slot room with one to four products
queued as pairs land. Each layer reseeds the bench's generator, and seeds
1, 2 and 6 were kept because together they reach every class. No check was
changed or removed.

The same print counted the bank queues in which a pair lands on a held
head, by the count at which it lands, over all twelve runs. The counts are
given below.

=========  ===============  ===============
Count      Before, queues   After, queues
=========  ===============  ===============
1          114 of 224       223 of 224
2          132 of 224       170 of 224
3          134 of 224       168 of 224
4          106 of 224       166 of 224
=========  ===============  ===============

On the hand-applied mutant the new bench fails ``test=bank_conflict`` in
the first added layer, and the other eleven runs pass. Its first errors
were the following.

::

    ERROR 6005000 ps: tile 5 step 0 kernel 3 position 24: sum 9186, expected 7581
    ERROR 6005000 ps: tile 5 step 0 kernel 3 position 40: sum -14102, expected -6036
    BENCH FAIL (7 errors, test bank_conflict, seed 1)

8.3 Checks
----------

All twelve runs pass on the unchanged RTL in the simulator of ``make
bench``. The sign-off command was then run as follows, each with its own
``--out`` folder in build/.

::

    signoff run signoff/galago_pea.toml --only lock,design,bench
    signoff run signoff/galago_pea.toml --only coverage -j 3
    signoff run signoff/galago_pea.toml --only mutants -j 4
    signoff run signoff/galago_pea.toml --only mutants --seed 2 -j 4

Each ended in SIGNOFF PARTIAL with the lines below.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 29 s
    PASS  bench        16 of 16 items passed, 91 s
    PASS  coverage     3 of 3 items passed, 137 s
    PASS  mutants      2 of 2 items passed, 974 s
    PASS  mutants      2 of 2 items passed, 562 s
    102,control,caught,test=bank_conflict,"rtl/bank_queue.sv:64: g_tile[5].u_tile.g_kernel[3]...

The figures are given below. The earlier column holds section 5's run and,
for the cycles of ``test=bank_conflict`` and the seed 2 draw, the draw
at the head of this section.

==================================  ==================  ==================
Figure                              Before              This run
==================================  ==================  ==================
Bench runs passed                   12 of 12            12 of 12
``test=bank_conflict``, cycles      5,279               10,897
Simulation time of the twelve runs  18.0 s              25.1 s
Line coverage                       99.25%              99.25% (929 of 936)
Branch coverage                     98.89%              98.89% (356 of 360)
Fixed draw, all                     29 of 30 (96.7%)    29 of 30 (96.7%)
Fixed draw, control                 19 of 20 (95%)      19 of 20 (95%)
Seed 2 draw, all                    29 of 30 (96.7%)    30 of 30 (100%)
Seed 2 draw, control                19 of 20 (95%)      20 of 20 (100%)
==================================  ==================  ==================

The fixed draw keeps its survivors 26 and 107 of section 6, and the figures
of ``test=workload`` (84.23%, 7,644 cycles) are unchanged. The run of
``test=bank_conflict`` took 6.2 s of the 25.1 s.

8.4 Not done
------------

Bank queue 3 of kernel 2 in tile 0 still sees no pair on a held head with
one entry queued, although the other three kernels of that class in tile 0
do, so a mutant of 102's kind in that one queue would survive. A fourth
seeded layer would cost about 2,000 cycles more and was not added. The
counts of section 8.2 were taken in the simulator of ``make bench``, not in
that of the sign-off command. The gate-level runs and the tile's mutant
draw were not repeated.
