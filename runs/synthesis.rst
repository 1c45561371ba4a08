=========================
Synthesis Run Record
=========================

The tile and the top were synthesized from the RTL at the SS corner
(0.63 V, 100 C) against their functional-mode SDC, with registers kept under
their RTL names and the tile kept as a black box at the top. The netlists
are ``build/synth/galago_tile/synth.v`` and ``build/synth/galago_pea/synth.v``,
made by ``make synth-tile`` and ``make synth-top``. The settings are
described in ``tools/README.rst``.

1. Results
==========

The current netlists of both levels are summarized below. Cells exclude the
twelve tile instances at the top. The ideal slack uses ideal clocks and wire
loads by fan-out alone, before any buffering. The estimated slack is the
synthesis estimate of the placed design, with wires, clock tree and port
buffers.

==========================  ===============  ==============
Figure                      ``galago_tile``  ``galago_pea``
==========================  ===============  ==============
Run                         synth-2          synth-4
Cells                       49,947           21,221
Flops                       13,154           9,071
Clock gates (ICGx1)         446              41
Cell area (um2)             7,909.5          3,812.6
SLVT cells                  2,932 (5.9%)     38 (0.2%)
Worst slack, ideal (ps)     -50.6            -125.3
Total negative, ideal (ps)  -3,499.1         -3,789.7
Worst slack, estimate (ps)  +6               +6
Hold                        not timed        not timed
==========================  ===============  ==============

The SLVT share stays far under the 32% cap at both levels. The top was
synthesized with ``N_TILES`` = 12 and the tile timed by the SS abstract of a
placed tile. Synthesis times no hold paths, so hold is
first judged after placement.

2. Tile Size Against the Plan
=============================

The tile came out 1.85 times larger than planned, as shown below. The flop
count alone is 46% above the planned 9,000, and the bank queues, slot queues
and buffers account for most of it. The synthesized cells stay within the
size bar of sign-off (1.5 times the 54,000-cell setting, 81,000 cells). The
floorplan outline must be set from this area and not from the planned one.

=====================  ============  =============
Figure                 Planned       Synthesized
=====================  ============  =============
Cells                  27,000        49,947
Flops                  about 9,000   13,154
Cell area (um2)        about 4,500   7,909.5
=====================  ============  =============

3. Critical Paths
=================

In the tile, the estimate's latest path is the bank loop, from a crossbar
queue head register (``g_kernel[3].u_crossbar.g_queue[1].u_queue.head_hit_q``)
through the tag select and the 24-bit add to
``g_bank[25].u_bank.g_entry[0].entry_sum_q[23]``, with 6 ps to spare. The
sixteen 8x8 products arrive 772 ps after the edge, so the multiplier stage
also leaves little room. The worst ideal-clock path runs from
``g_bank[18].u_bank.evict_valid_q`` to the queue head hold
(``head_hit_q``), through two unbuffered nets of fan-out 26 and 30:

::

   108.0452   688.9577 ^     26    29.7760   178.2307  _053670_/B -> Y (OA21x2_ASAP7_75t_L)
    87.6924   776.6501 v     25    27.0636   138.5887  _069889_/A -> Y (INVx2_ASAP7_75t_SL)
             883.4800   arrival at ..u_queue.head_hit_q[3]$_DFF_P_/D (DFFHQNx1_ASAP7_75t_L)
             -87.3969   slack (violated)

These nets are left to the layout's repair, which the estimate counts as
built. At the top, the worst ideal-clock path runs from the reset
synchronizer (``u_reset_sync.stage2``) through the compute reset's nets of
fan-out 72 to 126 to ``u_sequencer.cycles_low``, and is of the same kind.
The reset must get a buffer tree in the layout.

4. SLVT Share and Slack
=======================

The first tile run priced leakage at twice the default to hold SLVT down.
Its share was only 4.4%, so the default price was restored. The second run
took 1.5 points more SLVT and gained 37 ps of ideal-clock slack, as shown
below.

======================  ==========  ==========
Figure                  synth-1     synth-2
======================  ==========  ==========
Leakage price           0.08        0.04
SLVT cells              4.4%        5.9%
Cells                   49,890      49,947
Worst ideal (ps)        -87.4       -50.6
Total negative (ps)     -5,773.1    -3,499.1
Worst estimate (ps)     +4          +6
======================  ==========  ==========

The top was synthesized both with the tile as a plain black box (synth-1
and synth-3) and with the tile timed by its SS abstract (synth-2 and
synth-4). Cells and area stayed within 1.5% between the two, and the
estimated slack was met in every run.

5. Tile Count
=============

The plan sizes the block at 344,000 cells, twelve tiles of 27,000 and a
top of 20,000. The top's own cells follow ``N_TILES``, so the top was
synthesized at 6 and 7 tiles as well. The total for each count is the tile
count times 49,947 plus the top's own cells.

==========  ==============  ===============  ==============  ===========
N_TILES     Tiles           Top own cells    Total           From plan
==========  ==============  ===============  ==============  ===========
6           299,682         13,900           313,582         -30,418
7           349,629         15,062           364,691         +20,691
12          599,364         21,236           620,600         +276,600
==========  ==============  ===============  ==============  ===========

Seven tiles come nearest the planned 344,000 cells. The RTL still sets
``N_TILES`` = 12.

6. Early Sign-Off
=================

Both netlists were run through the early sign-off with their functional
and shift SDC. The tile passed ``sdc`` (20 items), ``constrained`` (19) and
``exceptions`` (3). The top passed ``sdc`` (23), ``constrained`` (19) and
``exceptions`` (3), with the tile timed by the abstract of a placed tile.
The early run notes 24 scan outputs that have no driver before stitching,
and that ``rst_n`` is timed by its maximum delay alone. The design
descriptions ``design.json`` and ``designs/galago_tile.json`` did not exist
yet, so these runs used stand-in descriptions with the same top, clocks
and resets.

The paths between ``clk`` and ``hclk`` in the top netlist were also listed
with OpenSTA. All 107 endpoints start at the registers that the crossing
entries of ``signoff/galago_pea.toml`` name: seven synchronizer inputs, the
59 transfer register bits read by the sequencer, and the 41 bits of the
ignored flag and result counters read by the fabric side.

7. Not Yet Checked
==================

The following were not run on these netlists:

- equivalence against the RTL (the stages are written for it),
- hold, clock and slew checks, which need a placed design,
- the crossing check, which needs the final netlist.

Synthesis warned that ``rtl/weight_buffer.sv`` line 133 can read past the
15 entries of ``entry_tuple``, and that the top's ``reset_tail`` register
has no reset and leaves some tile inputs unknown at power-up in a
four-state netlist simulation.
