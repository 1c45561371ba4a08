.. ----------------------------------------------------------------------------
.. bench_3.rst : bench cases for the last three survivors
.. ----------------------------------------------------------------------------

===========================================
Bench 3: cases for the last three survivors
===========================================

1. Cause
========

The whole sign-off run of the top in runs/top_signoff_2.rst left three
survivors that runs/bench_2.rst could not answer. They are listed below with
their numbers in the fixed draw (build/top_signoff/mutants/mutants.csv).

======  =======  ===========================================================
Draw    Class    Mutant
======  =======  ===========================================================
104     control  ``pop`` stuck at 0 in the slot 4 select of ``slot_take_b``,
                 bank queue 2 of kernel 0 in tile 0 (``rtl/bank_queue.sv:64``)
20      all      ``credits[0]`` of lane 5 read as 0 in the credit test
                 (``rtl/act_dist.sv:98``)
4       all      bit 0 of ``settle_count + 3'd1`` stuck at 1, so the settle
                 count reaches 7 after four cycles (``rtl/config_cdc.sv:234``)
======  =======  ===========================================================

Mutant 104 changes a queue only when a pair of products lands in bank 2 of
tile 0 with four entries queued while the head leaves, and no layer of the
bench built that case in that bank. Mutants 20 and 4 change the ports only
where the specification left the behaviour open: a lane's ready could fall
for a cycle with one credit left, and no settle time of COMPUTE_RESET was
stated.

2. Specification settled
========================

doc/interface.rst now defines both behaviours. Section 7.2 gives the rule
by which ``act_ready[t]`` is set at every edge of a layer, as the RTL
implements it: the ready is high after edge ``n`` exactly when
``8 - B(n) + K(n) - R(n) >= 1`` and the lane's last beat marked last is not
yet taken, where ``B`` counts the beats taken, ``K`` the credits captured
and ``R`` is the ready before the edge. It also states that a beat taken
into an empty tile counts its credit four edges after its handshake, and
that no credit counts sooner.

Section 8.1 gives the reset event's edges: the flag is set at edge ``A + 3``
and cleared at edge ``E + 12`` (two synchronizer stages, two tail stages,
the unit's reset register and seven settle cycles), or later when the
acknowledge is late, and COMPUTE_RESET follows it at the second ``hclk``
edge. The resulting bounds for the data phase of a STATUS read are
repeated below.

=========================  ================================  ==============
COMPUTE_RESET              Data phase begins                 Nominal clocks
=========================  ================================  ==============
reads 1 from               ``t_A + 3 T_clk + 2 T_hclk``      7.5 ns
reads 1 until at least     ``t_E + 12 T_clk + T_hclk``       12.5 ns
reads 0 from               ``t_E + 12 T_clk + 2 T_hclk``     15.0 ns
=========================  ================================  ==============

The last bound needs a reset of at least eight ``clk`` cycles with
``hresetn`` high, so that the acknowledge is back by edge ``E + 12`` even
when all three synchronizers on its path go metastable.

The model carries both rules in ``model/galago_ports.py``, and
``model/test_model.py`` gained nine checks: the nine-beat fill with no
tuple, the ready that toggles with one credit left, no overflow under 200
random offer and return patterns, the last-beat rule, the nominal reset
window, the comparison of settle counts 7 and 4 below, and the eight-cycle
acknowledge bound. ``make model-test`` passed all 62 checks in about 10 s. The
model's cycle simulation of the workload still hands a beat over whenever a
credit is free, so its figures in runs/model.rst are unchanged.

3. Cases added
==============

No run was added. The cases below went into existing runs, and the two
monitors into every run.

* Every run: a lane ready model in each stream driver applies the rule of
  section 7.2 at every edge of every enabled lane. The tile's credit
  returns are not seen at the ports, so the model is exact from the rise of
  the readies until the first tuple is taken, and afterwards it checks that
  the ready is high whenever the lower bound of returned credits leaves one
  free and low whenever the upper bound leaves none. The readies of a layer
  must also rise on one edge.
* Every STATUS read of the bench: COMPUTE_RESET must read 1 in a data
  phase between the first two bounds of the table above.
* ``test=layer_order``: two layers in which the lanes fill while the weight
  port is held back, first at full rate and then with gaps of 20% to 40%.
  Each lane must take exactly nine beats, and the exact ready model judges
  every edge of the fill.
* ``test=compute_reset``: 28 back-to-back STATUS reads across four
  releases, after resets of 31, 32 and 33 cycles (three phases of ``hclk``)
  and of eight cycles. Each read is held to both ends of the window.
* ``test=bank_conflict``: a fourth layer that lands a pair in bank 2 of
  kernel 0 as the head leaves with four entries queued. Pixels 0, 20 and 26
  of every channel fall in bank class 0, which reaches bank 2 of kernel 0 at
  taps 2, 4 and 6 with tags 2 5 6, 1 4 5 and 0 3 4, so the full bank must
  evict for tags 0 and 3 at tap 6. Channel 0 first makes banks 10, 18 and 26
  evict twice, which fills the slot queue of class 2, and channels 1 to 3
  queue five products and a waiting pair behind bank 2's first miss. With
  the drain open one cycle in three and all seven tiles on the same
  channels, each slot queue frees one entry every three cycles, so the
  second miss waits two cycles and the pair lands as it leaves. A probe in
  a copy of the RTL saw the case in tiles 0 and 1.

The figures of ``test=workload`` are unchanged (84.23%, 7,644 cycles, run
of 8,666 cycles), and so is the power window of both sign-off
configurations. The runs that grew are listed below.

======================  ==============  ==============
Run                     Before, cycles  After, cycles
======================  ==============  ==============
``test=bank_conflict``  4,448           5,240
``test=compute_reset``  2,596           2,956
``test=layer_order``    2,056           3,442
======================  ==============  ==============

The twelve runs took under 5 s each in the simulator, and 27 s of CPU
together in the sign-off command's own build, on a loaded machine.

4. Survivors
============

Each mutant was applied by hand to a copy of the RTL in
``build/helper_mut/mut104``, ``mut20`` and ``mut4``. Mutant 104 was limited
to its one instance by comparing the instance path at elaboration. All
twelve runs were repeated on each copy, and only the run named below
failed. Its first error was the following.

=======  ======================  ==========================================================================
Mutant   Run                     First error
=======  ======================  ==========================================================================
104      ``test=bank_conflict``  ``tile 0 step 0 kernel 0 position 34: sum 20, expected 3959``
20       ``test=layer_order``    ``act_ready[5] low with a credit free (beats 8, last beats 1 of 18)``
4        ``test=compute_reset``  ``COMPUTE_RESET read 0 in a data phase 11.660 ns after the release edge, before 12.496 ns``
=======  ======================  ==========================================================================

Mutant 20 drops the ready one edge early at three free credits while beats
stream in, and both fill layers catch it. Mutant 4 clears COMPUTE_RESET
between 10.054 ns and 11.660 ns after the release edge in the four rounds,
while the design clears it between 12.554 ns and 14.160 ns, against the
bounds of 12.496 ns and 14.996 ns at the bench's ``clk`` of 0.833 ns.

Mutant 4 is not equivalent at the ports, and the bound separates it from
the design except at a 1 ps sliver of ``hclk`` phase. Nothing but the flag
reads ``settle_count``, and with an acknowledge in time the mutant's flag
falls at edge ``E + 9`` instead of ``E + 12``. A two-flop synchronizer
clears COMPUTE_RESET at the second ``hclk`` edge after the flag falls,
more than one and at most two ``hclk`` periods later. The design therefore
reads 1 in every data phase that begins by ``t_E + 12 T_clk + T_hclk``,
and the mutant reads 0 from a data phase that begins by
``t_E + 9 T_clk + 2 T_hclk``. The second time is no later than the first
whenever ``T_hclk <= 3 T_clk``, which holds with equality at the nominal
clocks, so a read in that ``hclk`` cycle returns 1 on the design and 0 on
the mutant. At the bench's clocks ``3 T_clk`` is 2.499 ns, and only an
``hclk`` edge that falls in the last 1 ps of that window lets the mutant
clear after the bound. The four rounds cleared at least 0.836 ns before
it.

5. Checks
=========

All twelve runs pass on the unchanged RTL with the simulator command of
``make bench``, each writing its log to ``build/helper_mut/final``. The
model checks pass. The sign-off command was run as follows.

::

    signoff run signoff/galago_pea.toml --only design,bench,mutants -j 6 \
        --out build/helper_mut/so2

It ended in SIGNOFF PARTIAL with the lines below. A first run into
``build/helper_mut/so``, before the bench's last edits of names and line
breaks, gave the same verdicts.

::

    PASS  design       14 of 14 items passed, 56 s
    PASS  bench        16 of 16 items passed, 155 s
    PASS  mutants      2 of 2 items passed, 917 s
    figures: bench_mac_utilization_pct=84.23 bench_cycles=7644

The same draw came back, and all three mutants were caught by the runs
named in section 4, as ``mutants/mutants.csv`` records:

::

    4,all,caught,test=compute_reset,"rtl/config_cdc.sv:234: bit 0 of 'settle_count + 3'd1' stuck at 1 ...
    20,all,caught,test=layer_order,"rtl/act_dist.sv:98: u_act_dist.g_lane[5].credits[0] stuck at 0 ...
    104,control,caught,test=bank_conflict,"rtl/bank_queue.sv:64: g_tile[0].u_tile.g_kernel[0]...

The counts before and after are given below.

============  ====================  ====================
Draw          runs/top_signoff_2    this run
============  ====================  ====================
all           27 of 30 (90%)        29 of 30 (96.7%)
control       17 of 20 (85%)        18 of 20 (90%)
============  ====================  ====================

The survivors left are 26, 105 and 107, which runs/bench_2.rst shows to be
equivalent at the ports. The tile's configuration passed its bench, which
is ``test=workload`` of this bench with the lane model on:

::

    signoff run signoff/galago_tile.toml --only design,bench -j 4 \
        --out build/helper_mut/so_tile2

    PASS  design       14 of 14 items passed, 30 s
    PASS  bench        4 of 4 items passed, 109 s

6. Not run
==========

The gate-level runs, coverage, and the whole sign-off of either level were
not run with these cases, and the tile's mutant draw was not repeated. The
bench's reset checks use the bounds without metastability, which a
zero-delay simulation cannot show.
