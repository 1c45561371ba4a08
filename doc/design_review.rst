.. ----------------------------------------------------------------------------
.. design_review.rst : findings of the plan reviews and their fixes
.. ----------------------------------------------------------------------------

==========================
Galago-PEA Design Review
==========================


1. Findings
===========

The plan was reviewed before any design work, in three independent passes
that had only the requirements and the plan. The passes covered ordinary
operation, limits and mode changes, and the budgets, and reported only
faults shown with a failing case. Findings R1 to R9 come from that review.
A second review of the clock-domain crossings and the layer control gave
findings R10 to R14. The plan was fixed after each review, and doc/plan.rst
and doc/interface.rst hold the result. Finding R15 was found in the start
sequence of doc/interface.rst after release 2.0 and fixed in the metal
layers by ECO 2 (doc/plan.rst, section 13.5), whose change is part of the
RTL from release 3.0. The plan of the 1.375 GHz grade (doc/plan.rst,
section 14) was reviewed in the same way before its design work and gave
findings S1 to S6.

The findings are listed below. Bench runs are those of the top-level
testbench (``+test=NAME``), and the reference model's sweeps are recorded in
runs/model.rst.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - R1
     - Pixels 3, 9, 15 and 21 put all four products of each kernel into one
       bank at every tap (positions 23, 31, 39 and 47 at tap 0). A
       two-entry queue checked at decode drops two of them, or deadlocks if
       the group waits for room for four. Ordinary pairs overflow a queue
       checked three cycles ahead in 5.5 groups per 1000.
     - high
     - The decoder splits a group so that no bank gets more than two
       products in one issue, and issues the rest under a per-value issued
       mask. Bank queues take two writes a cycle, hold six entries and are
       kept from overflow by per-bank credits at the index stage.
     - bench run test=bank_conflict, model sweep of bank queue depth
   * - R2
     - After an odd number of starts a start toggle is 1. A reset of either
       domain alone clears one side of it, and the other side sees an edge
       and starts a layer on default settings, or raises ``irq`` for an
       aborted layer.
     - high
     - Four-phase start request and acknowledge. A falling request is never
       a start, and after its own reset the compute side acts on a request
       only after seeing it low. The done request follows the same rule.
     - bench runs test=fabric_reset and test=compute_reset
   * - R3
     - A setting written 2.5 ns after START reaches the shadow copy, which
       is taken 1.7 to 3.3 ns after START, so the layer runs on the next
       layer's value or a mix of bits. A STATUS read just after START still
       shows the previous DONE.
     - high
     - START sets a fabric-side PENDING bit. While it is set, settings
       writes wait with ``hreadyout`` low and BUSY reads 1. The START write
       clears DONE.
     - bench run test=ahb
   * - R4
     - AHB-Lite deasserts ``hresetn`` synchronously. Behind a two-flop
       synchronizer the slave is still in reset at the first address phase,
       so the first write is lost while the response reads OKAY.
     - high
     - ``hresetn`` is a timed synchronous input without a synchronizer.
       ``rst_n`` keeps its synchronizer, and the operand readies are low
       from the first cycle of the applied compute reset.
     - bench runs test=ahb, test=compute_reset and test=fabric_reset
   * - R5
     - With registered requests and grants a lone flushing tile gets one
       beat in four to six cycles, so a chunk flush holds issue for 35 to
       70 cycles and stalls the weight broadcast (about 68% against 75%).
       An uncapped grant overflows a three-beat skid when ``drain_ready``
       falls.
     - medium
     - A grant covers a burst, the arbiter never has more beats granted
       than the skid has free entries, the skid covers the grant round
       trip, weight buffers hold 16 tuples, and chunk flushes are in the
       throughput budget.
     - bench runs test=drain_stall and test=workload
   * - R6
     - The port registers are clocked about 600 ps after ``clk`` reaches
       the pin, which would miss the 320 and 360 ps port budgets if they
       counted from the pin.
     - none
     - Not a fault. The specification's port budgets count from the mean
       clock arrival at the port registers, which sit on one balanced
       branch of the tree for each interface.
     - sign-off port budget and clock checks (``sdc``, ``clocks``) at the
       top
   * - R7
     - Banks ``j``, ``8 + j``, ``16 + j`` and ``24 + j`` miss together at a
       tap change and all four victims go to slot ``j``, in every tile at
       once. With four-deep slot queues and 8-tuple weight buffers the
       estimate falls to about 74%.
     - medium
     - Slot queues take four writes a cycle and hold eight entries, weight
       buffers hold 16 tuples, and both effects are in the throughput
       budget.
     - bench runs test=tap_evict and test=workload, model sweep of slot
       queue and weight buffer depth
   * - R8
     - A bottom-up count gives about 4,750 um2 of cells, 71.6% of the first
       85 x 78 um tile. With the larger buffers the tile needs about
       88.5 x 81.5 um and the block about 416 x 309 um, outside the first
       400 x 305 um outline.
     - medium
     - The outline of each level is set from the first synthesis at 68%
       with at least 5% area margin and fixed at RTL freeze. The tile
       synthesized 1.85 times larger than planned, so the block holds seven
       tiles in two rows of four. The tile is 97.2 x 145.8 um (7.4% margin
       over 68% for its scan netlist) and the block 453.6 x 345.6 um
       (1.31:1). Column 0's clock spine runs in the west band.
     - runs/synthesis.rst (area per level and tile count),
       runs/tile_place_5.rst (tile outline), runs/tile_route_1.rst (67.2%
       routed utilization), runs/top_place_6.rst (block outline)
   * - R9
     - At the change from tap 2 to tap 3, 12 of a tile's 60 evictions need
       slot 3, so they take 12 beats instead of eight. With twelve tiles
       evicting together the drain needs at least 144 cycles, twice a step.
     - medium
     - The slot stays tied to the bank index, because the receiver's SRAMs
       are banked by footprint position modulo eight and a bank-aligned
       beat never writes one SRAM bank twice. Slot queues hold eight
       entries, and eviction and chunk flush terms are in the budget.
     - bench run test=workload, model sweep of slot queue depth with and
       without evictions
   * - R10
     - A compute reset during the start handshake drops the acknowledge
       before the fabric side sees it. PENDING never clears, and the next
       settings write holds ``hreadyout`` low for ever, which hangs
       AHB-Lite.
     - high
     - A compute reset event, a flag set by reset and kept until the fabric
       side acknowledges it, clears PENDING, sets START_DROPPED and
       releases waiting writes.
     - bench run test=compute_reset
   * - R11
     - A fabric reset right after START clears the settings while the
       compute side is still copying them, so the layer starts on a mix of
       old and default values.
     - high
     - Settings cross through transfer registers that ``hresetn`` does not
       clear, loaded only while the request and the acknowledge are both
       low.
     - bench run test=fabric_reset
   * - R12
     - Evictions still queued at a step flush could leave after the beat
       with ``drain_last``, so the receiver adds them to the wrong step.
     - high
     - A flush commits only when the slot queues are empty and every
       committed eviction beat is granted, so evictions leave first and
       ``drain_last`` is on the tile's final beat of the step.
     - bench run test=tap_evict
   * - R13
     - Operands of the next layer offered before its START are taken and
       computed with the old layer's settings.
     - high
     - The readies are high only while a layer runs, rise after the tiles
       hold its settings, and fall after its last beat and tuple.
     - bench run test=layer_order
   * - R14
     - A START written while a layer runs has no defined outcome, and the
       shadow settings could change under the running layer.
     - medium
     - The START is acknowledged at once, the shadow settings are kept and
       START_IGNORED is set. BUSY shows the compute side's real state,
       also after a fabric reset.
     - bench runs test=layer_order and test=fabric_reset
   * - R15
     - A layer ends while IRQ_EN is 0, so DONE stays 1. One CTRL write then
       sets START and IRQ_EN. On that ``hclk`` edge DONE falls and IRQ_EN
       rises, and ``irq``, the AND of the two registers, can pulse for the
       difference of their clock-to-output times, which a receiver on
       another clock can take as an interrupt.
     - medium
     - ECO 2: ``irq`` comes from an ``hclk`` register loaded with the next
       values of DONE and IRQ_EN, built from spare cells in the metal
       layers (release 2.1), and part of the RTL from release 3.0.
     - bench run test=ahb with the per-edge ``irq`` check, and
       ``make irq-driver`` on the final netlist (fails on 2.0's)
   * - S1
     - The testbench takes its clock from the design file's first clock,
       and the 1.2 GHz design files give 0.833 ns. A grade that reuses them
       runs the workload, gate simulation and power at 1.2 GHz, so power
       and IR drop come out about 13% low. The 1.2 GHz power window takes
       in about 800 ns of the next test at 727 ps, and the top's common
       settings name the 1.2 GHz tile, so the grade's top passes its levels
       check with 1.2 GHz tiles inside.
     - high
     - Each grade has its own design files at its own period (0.727 ns)
       with the same RTL and testbench, its own power window at each level,
       and a common file whose tile macro names that grade's tile views,
       GDS and sign-off report.
     - ``make bench-workload GRADE=1375``, which prints the run's clock
       period beside its figure. The grade top's levels check names
       ``build/1375/tile_signoff/report.json``.
   * - S2
     - The block's external port delays are fixed in ps, so every top path
       loses the full 106 ps at 727 ps. Tile 5's drain bit 234 to the drain
       merge reads about -82 ps, and ``drain_ready`` and the functional
       ``scan_out`` path miss too. Every lever of the plan acted on the
       tile, and a smaller tile port budget would move time away from the
       top.
     - high
     - The tile keeps at least 400 ps outside its ports. The drain merge's
       input registers are clocked as late as the tiles' registers within
       the caps, and the skid counter and each chain's last flop stand
       beside their pins. A row-crossing class that still misses by more
       than 36 ps (5% of the period) at the first placed top gains one
       register stage in the common RTL, and the skid and credit depths
       and the workload figure are then derived again.
     - first placed top at 727 ps, worst paths by class,
       runs/grade_1375.rst
   * - S3
     - The 1.2 GHz tile fills 68.0% of its 13,651.5 um2 of rows, spare
       cells included. Faster adders or upsizing that add 3% of cell area
       take it to 70% in the locked outline.
     - medium
     - Levers that add no area come first (SLVT of the same footprint,
       placement), then synthesis and sizing with area recovered
       elsewhere. A trial synthesis and placement at 727 ps in the same
       outline decides before any routing, and an RTL change within the
       one-cycle loop is the fallback.
     - trial tile's cell area and utilization, runs/grade_1375.rst
   * - S4
     - Delayed bank entries use the 39 ps left under the 650 ps insertion
       cap and the 25 ps under the 120 ps skew cap, and take time from the
       victim paths to ``drain_pack``. The entry update is a register's
       loop onto itself, which latency cannot help.
     - medium
     - Clock latency of at most about 20 ps, never on a register's own
       loop. The self-loop's slack at 727 ps is measured first, because it
       bounds every lever but the RTL.
     - self-loop slack at the first placed tile, runs/grade_1375.rst
   * - S5
     - The interface gave the compute reset event's "reads 0 from" bound
       for ``rst_n`` low for eight ``clk`` cycles. One ``hclk`` cycle is
       3.44 ``clk`` cycles at 1.375 GHz, and with every synchronizer
       metastable the acknowledge can arrive after edge ``E + 12``, so
       COMPUTE_RESET can still read 1 at that time and a START written then
       is dropped.
     - medium
     - The interface gives the bounds and the minimum reset width per
       grade, 8 ``clk`` cycles at 1.2 GHz and 10 at 1.375 GHz, derived from
       the acknowledge's path (doc/interface.rst, section 8.2).
     - the locked testbench's reset runs at ``+period_ns=0.727``
       (``make bench GRADE=1375``)
   * - S6
     - Area and aspect goals alone pass a 448.2 x 345.6 um block, which
       does not fit the 1.2 GHz block's slot.
     - medium
     - The grade's locked limits hold the die width and height of both
       levels to the 1.2 GHz figures, and the project's LEF comparison
       holds each grade's abstracts to the 1.2 GHz ones.
     - die width and height goals in the grade's locked limits, and
       ``make lef-compare``, seen failing on a copy with one pin moved
       (tests/cases/lef)
