.. ----------------------------------------------------------------------------
.. bench_5.rst : compute reset with the sources still offering
.. ----------------------------------------------------------------------------

======================================================
Bench 5: compute reset with the sources still offering
======================================================

1. Cause
========

With the reset branch of the weight broadcast's per-tile valid register
emptied (``rtl/weight_bcast.sv``, line 192, ``tile_wgt_valid[t] <= 1'b0``
replaced by an empty statement), every test of CI still passed on commit
``d0b0fa7``. The register then keeps, through a compute reset, the value
it took at the last edge before the top's units entered reset. The edges
involved are listed below, where ``A`` is the first ``clk`` edge that
samples ``rst_n`` low and ``E`` the first that samples it high again.

==================  ============================================================
Edge                Event (doc/plan.rst, section 6.5)
==================  ============================================================
``A + 1``           the synchronized reset falls; a tuple taken here sets the
                    weight port register
``A + 2``           the readies and ``drain_valid`` are cleared
                    (doc/interface.rst, section 8); ``tile_wgt_valid`` takes
                    the port register, so it carries the tuple of ``A + 1``;
                    the units' and the tiles' reset copies fall
``A + 3``           the units are in reset; the intact register clears
                    ``tile_wgt_valid``
``E + 2``           the tiles' reset copies rise, and each tile's own
                    register one edge later
``E + 4``           the units' reset copies rise, ``RESET_TAIL`` (2) edges
                    after the tiles'
==================  ============================================================

A tuple taken at edge ``A + 1`` therefore leaves ``tile_wgt_valid`` high in
the faulty copy until the units leave reset, and every tile that was
enabled loads it into its weight buffer in the edges between its own reset
end and the units'. The top's credit counters, reset to full, do not count
it, and the next layer starts on a tuple that no source sent.

No test of CI took a tuple at edge ``A + 1``. The bench's
``compute_reset_assert`` raises ``drop`` and abandons the layer as it pulls
``rst_n`` low, so every driver lowers its valid at edge ``A``. The
four-state reset check (tests/xprop/) holds the stream inputs low and runs
no layer. A run of it on the faulty copy, with the register printed, showed
``tile_wgt_valid`` at 0 from the second ``clk`` edge: the units' reset copy
is X at the first edge, the simulator takes the register's else branch, and
the port register is 0. The fault's power-on effect, a register that starts
at 1 in the silicon, is not shown by any simulation here; its compute reset
effect is, by the test below.


2. Test
=======

``test=reset_offer`` (``tb/galago_pea_tb.sv``) runs six rounds. Each starts
a 3x3 layer of 8 channels and 2 steps on all seven tiles and asserts a
compute reset once 1, 3, 5, 7 or 9 tuples, or half the layer's tuples, have
been taken. ``compute_reset_assert_offering`` pulls ``rst_n`` low between
edges as ``compute_reset_assert`` does, but the drivers keep offering their
streams through edges ``A`` to ``A + 2``, at which the interface lets the
readies stay high. Only then does it withdraw the offers and abandon the
layer. Handshakes at those edges are not counted (the bench's
``port_check`` is low there), and the bench records at which of them a
tuple and a lane beat were taken. From edge ``A + 3`` on, the drivers' and
the drain receiver's rules fail any high ready or ``drain_valid``, since no
layer is open. The reset is released 10 cycles later. A layer on all
seven tiles (1x1 and 3x3 in turn, 3 to 8 channels, 1 to 3 steps) then runs
with the full checks of every layer: each sum at the drain port against
the model, CYCLES, DRAIN_STALLS, DONE and ``irq``. At least three of the
six resets must take a tuple at edge ``A + 1``, or the test fails.

The test is in ``make bench`` and in the sign-off's bench run
``+test=compute_reset,start_dropped,reset_offer`` of both grades' design
files. ``make reset-probe`` applies tests/cases/wgt_valid_reset_kept.patch
(the fault above) to a copy of the sources. It passes only when
``test=reset_offer`` fails there with a drain check (an ``ERROR`` line on
a tile's step or slot), and CI runs it as ``reset_probe``.


3. Runs
=======

All runs below are on the working tree of this change, on the build
machine.

==========================================  =====================================================
Run                                         Result
==========================================  =====================================================
``test=reset_offer``, simulator, 833 ps     BENCH PASS, 5,645 ``clk`` cycles; a tuple at ``A + 1``
                                            in 5 of 6 resets (rounds 0 to 4 took tuples at
                                            ``A``, ``A + 1`` and ``A + 2``, round 5 at ``A``
                                            only), a lane beat in 6 of 6
``test=reset_offer``, simulator, 727 ps     BENCH PASS, 5,838 ``clk`` cycles; the same 5 of 6
``make bench``, 833 ps                      17 of 17 PASS
Sign-off bench, both grades                 ``--only lock,design,bench``: PASS, 16 of 16 items
                                            each; in the sign-off's simulator a tuple at
                                            ``A + 1`` in 5 of 6 resets (round 5 took none)
Faulty copy, all 17 tests, 833 ps           16 PASS; ``reset_offer`` BENCH FAIL (37 errors) in
                                            the first checked layer after round 0: drain slots
                                            with tags outside the 3x3 footprint, first
                                            ``tile 5 slot 2: tag 4 gives position 34`` at
                                            212 ns, and the run stopped with 0 of 7 tiles
                                            finished
Faulty copy, ``reset_offer``, 727 ps        BENCH FAIL (37 errors)
``make reset-probe``                        PASS
``make reset-probe`` with an empty patch    FAIL: the test passed on the copy
``make reset-probe`` on a copy that asks    FAIL: the test failed without a drain check
for 7 tuples at ``A + 1``
Sign-off coverage (``-j 3``)                PASS: lines 99.255% (932 of 939), branches 98.892%
                                            (357 of 361)
Sign-off mutants (``-j 8``)                 PASS in 775 s: all 29 of 30 (96.667%), control 18
                                            of 20 (90%); survivors 26, 105 and 107, the same as
                                            in the release 3.1 runs (runs/release_8.rst)
``.ci/run`` on ``e21d8bc``                  PASS in 821 s (13 min 41 s), 54 passed and 1 listed
                                            miss (``utilization_tile_1375``), in a fresh clone
                                            with an empty ``build/`` and HOME; ``reset_probe``
                                            2 s, the mutants the longest check at 819 s
==========================================  =====================================================

The same fault on the lanes, the reset branch of ``tile_act_valid`` in
``rtl/act_dist.sv`` (line 114) emptied, was also run once on a copy:
``test=compute_reset`` passed and ``test=reset_offer`` failed (4,737
errors, sums of 0 at tile 6 in round 1). It is not part of the probe.


4. Not run
==========

The whole and release sign-off runs were not repeated for this change,
which touches the testbench, the design files' bench runs, the Makefile
and CI's script, and no RTL, constraint or layout input.
