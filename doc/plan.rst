.. ----------------------------------------------------------------------------
.. plan.rst : Galago-PEA specification, floorplan and clocking
.. ----------------------------------------------------------------------------

==========================
Galago-PEA Specification
==========================


1. Description
==============

Galago-PEA is the sparse INT8 convolution array of one neural core. Each of
the four neural cores of the SoC holds one array. The array is an ASAP7 hard
macro with a 1.2 GHz compute clock and a 400 MHz AHB-Lite fabric clock. It
contains twelve copies of one hardened tile (``galago_tile``) and a top level
(``galago_pea``) that holds the registers, the layer sequencer, operand
distribution and the drain merge. The block holds no SRAM.

The neighbouring buffer partition abuts the south edge. It sends compressed
activations on twelve 64-bit lanes and weight tuples on one 64-bit port, and
it receives partial sums on a 256-bit drain that feeds its banked
accumulation SRAMs. The core's fabric programs a layer over AHB-Lite and
starts it. Each tile forms sixteen products a cycle, so the array peaks at
192 multiply-accumulates per cycle.

The compression format, the channel-first order and the tagged accumulator
banks follow "CANDLES: Channel-Aware Novel Dataflow-Microarchitecture
Co-Design for Low Energy Sparse NNA" (sections "Pixel-first Compression and
Channel-first Dataflow", "PSUM Filter" and "Tiled Pixel-first
Compression"). The tagged banks correspond to the first accumulator level of
that design. The second level is the buffer partition's SRAM, which receives
evicted and flushed sums.

The main names of the design are listed below.

================  ==============================================================
Item              Name
================  ==============================================================
Top module        ``galago_pea``, parameter ``N_TILES`` (6 to 12, planned 12)
Tile module       ``galago_tile``, instance ``g_tile[t].u_tile``
Compute clock     ``clk``, 1.2 GHz (period 0.833 ns)
Fabric clock      ``hclk``, 400 MHz, asynchronous to ``clk``
Resets            ``rst_n`` (compute), ``hresetn`` (fabric), both active low
Modes             ``func``, and ``shift`` (scan shift, both clocks at 200 MHz)
Limits            ``signoff/galago_tile.limits.toml``, ``signoff/galago_pea.limits.toml``
================  ==============================================================

Tile ``t`` is placed in row ``t / 4`` (row 0 is the south row) and column
``t % 4``. Activation lane ``t`` feeds tile ``t``. Ports, beat formats and
registers are specified in doc/interface.rst.

Cell counts, areas and outlines in this document are the plan's estimates,
and the first synthesis will replace them.


2. Dataflow
===========

2.1 Order
---------

The weight stream runs over steps, then taps, then input channels, with one
tuple per (tap, channel). A tuple carries one weight of each of four kernels
at that tap and channel. For each tuple, lane ``t`` sends the nonzero
activations of that channel in its own 7x4 pixel tile as groups of up to
four, and marks the last group. A channel with no nonzeros is sent as one
empty beat. The tile consumes the tuple once the marked beat has issued all
its products. One step of a tile covers one 7x4 input tile and four kernels
over all taps and channels of the layer, so a step holds ``taps * C``
tuples (``taps`` is 9 for a 3x3 kernel and 1 for a 1x1 kernel).

2.2 Formats
-----------

An activation beat carries up to four signed INT8 values of one channel, the
5-bit pixel index (``x + 7y``) of the first value and 4-bit zero runs before
the others. A zero run longer than 15 cannot be coded, so the source starts a
new group. A weight beat carries four ``{tap, value}`` fields and a kernel
valid mask, and a zero weight is sent as invalid. The valid kernels of one
tuple carry the same tap, which is ``3r + s`` for a 3x3 kernel and 0 for a
1x1 kernel. A drain beat carries eight 32-bit slots, each holding a valid
bit, the kernel, the tag and a 24-bit sum. Bit positions are given in
doc/interface.rst, section 3.

2.3 Footprint addressing
------------------------

Partial sums are addressed in the footprint of the step, which is the input
tile grown by the kernel's halo (9x6 positions for a 3x3 kernel). The product
of pixel ``(x, y)`` and tap ``(r, s)`` lands on the following position:

* 3x3: ``p = 9(y + 2 - r) + (x + 2 - s)``, range 0 to 53
* 1x1: ``p = 9y + x``, range 0 to 33

The position does not depend on the kernel. For kernel ``k`` the product
goes to bank ``8k + (p mod 8)`` with tag ``p div 8`` (0 to 6). A drain slot
``j`` of kernel ``k`` therefore carries the sum of footprint position
``8 * tag + j``. The receiver's accumulation SRAMs are banked by footprint
position modulo eight, so a beat never writes one SRAM bank twice.

2.4 Bank occupancy
------------------

Because ``9 = 1 mod 8``, the bank offset of a 3x3 product is
``(x + y + 4 - r - s) mod 8``, the sum of a pixel term and a tap term. At one
tap the 28 pixels of a tile fall on the eight offsets as shown below (x + y
ranges from 0 to 9, and 8 and 9 wrap onto 0 and 1).

=====================  ===  ===  ===  ===  ===  ===  ===  ===
(x + y) mod 8          0    1    2    3    4    5    6    7
=====================  ===  ===  ===  ===  ===  ===  ===  ===
Pixels                 3    3    3    4    4    4    4    3
=====================  ===  ===  ===  ===  ===  ===  ===  ===

No bank receives more than four positions at one tap, so a whole tap's
window fits the four entries of each bank. A change of tap shifts the
window, and entries of the previous tap are evicted as the new tap's
positions miss.


3. Tile
=======

3.1 Units
---------

The tile is a stream processor that knows only the kernel size and its flush
settings. Its units are listed below.

==================  ==========================================================
Unit                Function
==================  ==========================================================
``lane_buffer``     8 activation beats, bypassed when empty
``weight_buffer``   16 tuples, bypassed when empty
``decoder``         pixel positions of a group, conflict split, issued mask
``index_gen``       footprint positions, banks, tags, bank credits
``mul_array``       sixteen signed 8x8 multipliers
``crossbar``        four 4-to-8 crossbars, one per kernel, with the bank input queues
``acc_bank``        32 banks of four tagged 24-bit entries
``drain_pack``      eight slot queues, flush reads, drain beats
``tile_ctrl``       chunk and step counting, flush control, credits, drain count
==================  ==========================================================

3.2 Pipeline and latency
------------------------

The operand pipeline is given below, with edges counted from the edge at
which the top's port register accepts the activation beat (edge 1).

====  ============================================================  ==========
Edge  Register                                                      Location
====  ============================================================  ==========
1     Top port register                                             south band
2     Tile input register                                           tile
3     Decoded positions and values                                  tile
4     Footprint positions, banks, tags, multiplier operands         tile
5     Multiplier outputs                                            tile
6     Crossbar outputs (bank queue heads)                           tile
7     Bank entry written                                            tile
====  ============================================================  ==========

The weight path has one more register, on the column spine, so a tuple that
is accepted with its first group reaches the tile input register at edge 3
and is used at edge 4. Counting the accepting cycle as the first, a bank is
updated in cycle 7, against the specification's bound of 9 cycles. The two
spare cycles can hold a second multiplier stage or a second top-level stage
if placed timing needs one. The LATENCY register gives the same count in
edges after the accepting edge (doc/interface.rst, section 5.2).

3.3 Bank conflicts and the decoder split
----------------------------------------

Up to four products of one kernel can land in one bank, for example pixels
3, 9, 15 and 21, which share ``x + y = 3``. Because the bank offset is the
pixel term plus a tap term common to the group, the decoder knows each
conflict from the pixel indices alone. It splits a group so that no bank
receives more than two products in one issue, and issues the remaining
values in later cycles under a per-value issued mask. No product is
dropped, and four products to one bank cannot deadlock.

3.4 Bank input queues and credits
---------------------------------

Each bank has an input queue of 6 entries (``BANK_QUEUE_DEPTH``) that takes
two writes and retires one product a cycle. Room is kept by per-bank credits
at the index stage. An issue spends one credit for each product it sends to
a bank and waits while any target bank lacks credits. A credit returns when
its bank retires a product, about five cycles after it was spent, and six
entries keep about 0.997 of issue slots at the sustained workload.

3.5 Accumulation, replacement and eviction
------------------------------------------

A bank performs one read-modify-write a cycle. The head's tag is compared
with the four entry tags, the hit entry (or the victim on a miss) is
selected, the product is added and the entry is written back. The next cycle
can update the same entry. A miss takes a free entry if there is one.
Otherwise the least recently used entry is evicted into slot queue
``bank mod 8`` of ``drain_pack`` and the entry is reused.

Banks ``j``, ``8 + j``, ``16 + j`` and ``24 + j`` hold the same footprint
positions, so they miss together at a change of tap. Each slot queue
therefore takes four writes a cycle and holds 8 entries
(``SLOT_QUEUE_DEPTH``). A bank that must evict while its slot queue has
fewer than four free entries holds its head and returns no credits until
the queue has room.

3.6 Overflow bound
------------------

A tuple fixes the tap and channel, and distinct pixels map to distinct
positions, so an entry receives at most one product per tuple and kernel. A
chunk holds at most 511 tuples and each flush empties the banks. The
largest product is ``-128 * -128 = 16384``, and
``511 * 16384 = 8,372,224 < 2^23 = 8,388,608``, so the sums leaving the tile
are exact in 24 bits. The most negative sum is ``511 * -16256 = -8,306,816``.


4. Flushes and the Drain
========================

4.1 Chunk, step and layer flushes
---------------------------------

The tile counts consumed tuples. The first chunk of each step holds
``cfg_first`` tuples and later chunks hold ``cfg_chunk`` (``F``). The
sequencer sets ``cfg_first`` of tile ``t`` to ``F - t * PHASE``, clamped to
at least 1, so that chunk flushes of different tiles do not meet at the
drain. When a chunk completes the tile flushes. When a tuple marked
``wgt_step_last`` completes, the tile does a step flush and the next step
starts with a first chunk. A step flush that falls on the same tuple as a
chunk flush replaces it. The last tuple of a layer is also the last of a
step, so the layer ends with a step flush in each enabled tile.

A flush stops issue, waits until the pipeline, the bank queues and the slot
queues are empty and every committed eviction beat has been granted, and
then commits 16 beats at once. Beat ``b = 4k + e`` carries entry ``e`` of
banks ``8k`` to ``8k + 7``. A flush leaves all banks empty, and issue
resumes once the sixteenth beat has been read.

4.2 Drain burst order
---------------------

The tile commits an eviction beat whenever the fullest slot queue holds more
entries than there are committed beats not yet granted. Each granted
eviction beat takes one entry from each non-empty slot queue. Because a
flush commits only after the slot queues are empty, evictions queued before
a step flush leave before it. ``drain_last`` marks beat 16 of a step flush,
which is the tile's final beat of that step. Chunk flushes send the same 16
beats with ``drain_last`` low.

The tile's ``drain_count`` is a 6-bit running count of committed beats. At
most 16 beats are outstanding (one flush), so the count modulo 64 is never
ambiguous.

4.3 Drain merge
---------------

The top keeps its own count of grants to each tile, and a tile's
outstanding beats are its ``drain_count`` minus that count, modulo 64. A
round-robin arbiter picks a tile with outstanding beats and grants it a
burst, one grant a cycle, covering the beats outstanding when the burst
began. A single tile therefore streams one beat a cycle. Requests, grants
and the 12-to-1 select are registered, and the beats pass an output skid so
that ``drain_ready`` ends at a register. The arbiter never has more beats
granted than the skid has free entries, and the skid holds at least the
beats of one grant round trip (about six). No beat is lost when
``drain_ready`` falls.


5. Top and Layer Control
========================

5.1 Registers
-------------

The registers are listed below. Bit fields, access types and reset values
are given in doc/interface.rst, section 5.

=======  =========  ======================================================
Address  Name       Purpose
=======  =========  ======================================================
0x000    ID         identification
0x004    CONFIG     number of tiles
0x008    CTRL       START and IRQ_EN
0x00C    STATUS     BUSY, DONE, error flags, COMPUTE_RESET, PENDING
0x010    KERNEL     3x3 or 1x1
0x014    CHANNELS   input channels ``C``
0x018    STEPS      steps per tile in the layer
0x01C    CHUNK      ``F`` and ``PHASE``
0x020    TILE_EN    enabled tiles
0x030    LATENCY    operand to bank update latency of the last completed layer
0x034    CYCLES     length of the last completed layer
=======  =========  ======================================================

The settings (0x010 to 0x020) are copied into compute-domain shadow
registers at start, so the next layer can be written while one runs.

5.2 Layer sequencer
-------------------

On a start the sequencer copies the settings into the shadow registers,
sends ``cfg_kernel3``, ``cfg_chunk`` and each tile's ``cfg_first`` to the
tiles through registers, clears its beat and tuple counters and raises the
operand readies a fixed number of cycles later, once all tiles hold the
new settings. It marks each ``taps * C``-th tuple with ``wgt_step_last``.
The layer is done when every enabled tile has sent ``STEPS`` beats with
``drain_last`` and the last drain beat has left the drain port. The
sequencer then records CYCLES and raises the done request.

5.3 Pacing and credits
----------------------

``act_dist`` holds a port register for each lane and a credit counter for
each tile, which starts at 8 after reset. ``act_ready[t]`` comes from a
register and is high only while tile ``t`` has a credit. ``weight_bcast``
holds the port register, one register per column spine and a credit counter
per tile that starts at 16. It broadcasts each tuple to all enabled tiles,
so ``wgt_ready`` is high only while every enabled tile has a credit. A tile
returns a credit pulse for each beat or tuple it frees.

The activation credit round trip (port register, tile input, buffer,
credit pulse, top register, counter, ready register) is about six cycles,
which 8 beats cover. The 16-tuple weight buffer covers the weight round
trip and about seven more tuples, which is the work a tile misses during a
chunk flush of about 21 cycles at about 3.2 cycles a tuple. Other tiles
therefore keep receiving tuples while one tile flushes.

5.4 Operand readies per layer
-----------------------------

The readies of one layer obey the following rules.

* ``act_ready[t]`` is high only while a layer runs, tile ``t`` is enabled,
  the top holds a credit for it, and lane ``t`` has delivered fewer than
  ``STEPS * taps * C`` beats marked last.
* ``wgt_ready`` is high only while a layer runs, every enabled tile holds a
  weight credit, and fewer than ``STEPS * taps * C`` tuples of the layer
  have been accepted.
* Both rise only after the tiles hold the new layer's settings, and both
  stay low after the layer's last beat or tuple until the next layer starts.

Activation beats and tuples may arrive in any relative timing, because a
tile waits for both.


6. Clock Domains and Resets
===========================

6.1 Crossings
-------------

The fabric domain holds ``ahb_regs`` and the fabric half of ``config_cdc``.
All other units are in the compute domain. The signals that cross are listed
below. Crossing paths are bounded to 0.8 ns, and the synchronizers are
``sync_2ff`` instances.

===================  ============  ==============================================
Signal               Direction     Scheme
===================  ============  ==============================================
start request        hclk to clk   level, four-phase with start acknowledge
start acknowledge    clk to hclk   level
transfer registers   hclk to clk   held data, qualified by the start request
ignored flag         clk to hclk   held data, read when the acknowledge rises
reset event          clk to hclk   level, four-phase with its acknowledge
reset event ack      hclk to clk   level
done request         clk to hclk   level, four-phase with done acknowledge
done acknowledge     hclk to clk   level
running              clk to hclk   level, for STATUS.BUSY
LATENCY, CYCLES      clk to hclk   held data, copied when the done request rises
``rst_n``            async to clk  ``reset_sync``, then applied synchronously
===================  ============  ==============================================

6.2 Layer start
---------------

A START write sets PENDING at once, clears DONE and makes BUSY read 1. While
PENDING is set, writes to the settings wait with ``hreadyout`` low, so the
settings cannot change between the START write and the copy. The settings
are loaded into the transfer registers at the START write, while the request
is low, and the request rises once the synchronized acknowledge is low. The
compute side copies the transfer registers only on a rising request, so
they never change while it copies them. ``hresetn`` does not clear the
transfer registers.

The compute side acts on a rising request only after it has seen the
request low since its own reset. If no layer runs, it copies the transfer
registers into the shadow registers, starts the layer and raises its running
level. If a layer runs, it leaves the shadow registers alone. The ignored
flag is set to show which case applied, and then the acknowledge rises. In
the start case the acknowledge rises at least one ``clk`` cycle after the
running level, so that BUSY never reads 0 between the clearing of PENDING
and the arrival of the running level. The fabric side lowers the
request, clears PENDING and sets START_IGNORED if the ignored flag is set.
The compute side lowers the acknowledge when it sees the request low. A
falling request is never a start.

6.3 Layer done
--------------

The done request rises when the layer is done, at least one ``clk`` cycle
before the running level falls, so that DONE is never later than BUSY
falling. The fabric side sets DONE on a rising done request that it has seen
low since its own reset, and acknowledges it. A done request already high
when ``hresetn`` ends is acknowledged without setting DONE. A compute reset
lowers the done request, and a falling done request never sets DONE.

6.4 Compute reset event
-----------------------

A compute-side flag with reset value 1 stays set until the fabric side has
acknowledged it through a four-phase handshake. On the event the fabric side
lowers the request, clears PENDING, sets START_DROPPED if PENDING was set and
releases waiting settings writes. STATUS.COMPUTE_RESET reads 1 while the
synchronized flag is 1, and a START written then is dropped with
START_DROPPED. A compute reset therefore cannot leave the start handshake or
an AHB-Lite transfer waiting.

6.5 Reset of one domain
-----------------------

A reset of one domain leaves the other running and never produces a start.
The effects of each reset alone are given below.

================================  ============================================  ===============================================
Item                              ``rst_n`` alone                               ``hresetn`` alone
================================  ============================================  ===============================================
Running layer                     ended without done                            finishes on its shadow copy
Partial sums and in-flight beats  discarded, credits return to 8 and 16         kept
``act_ready``, ``wgt_ready``      low from the first ``clk`` edge of the        unchanged
                                  synchronized reset until a layer runs
``drain_valid``                   low from the first ``clk`` edge of the        unchanged
                                  synchronized reset
Settings and CTRL                 kept                                          return to defaults, ``irq`` low
PENDING                           cleared by the reset event (START_DROPPED)    cleared, request lowered
STATUS                            COMPUTE_RESET reads 1                         defaults, BUSY shows the compute side
AHB-Lite                          accesses complete                             no transfer while ``hresetn`` is low
LATENCY, CYCLES                   kept                                          cleared
================================  ============================================  ===============================================

``rst_n`` is asynchronous and passes a two-flop ``reset_sync``. The
synchronized reset is applied synchronously and is distributed to the tiles
through registers, and doc/interface.rst, section 8, gives its timing at
the ports.
``hresetn`` is deasserted synchronously to ``hclk``, as AHB-Lite defines it,
so it is a timed input used without a synchronizer and the slave takes a
transfer in the first cycle after reset. No ASAP7 scan flop has an
asynchronous reset, so both resets are applied synchronously. Datapath registers that
a valid bit qualifies have no reset.


7. Scan and Clock Gating
========================

Full scan covers all flops. Chains stay within one clock domain and are
stitched by location after global placement at each level. A tile has two
chains of about 4,500 flops each. The top brings each tile chain to its own
ports and adds three chains of its own, so ``SCAN_CHAINS = 2 * N_TILES + 3``
(27 for twelve tiles). The chains are numbered at the top ports as shown
below.

=====================  ==============================================
Chain                  Contents
=====================  ==============================================
``2t``, ``2t + 1``     tile ``t`` chains 0 and 1
``2 * N_TILES``        top ``clk`` chain 0
``2 * N_TILES + 1``    top ``clk`` chain 1
``2 * N_TILES + 2``    top ``hclk`` chain
=====================  ==============================================

In the RTL the top's own ``scan_out`` bits are tied low and the tile scan
ports pass straight through to the top ports. One ``scan_en`` serves both
domains. Both clocks run at 200 MHz in ``shift``.

Clock gates are ICG cells behind the ``clock_gate`` wrapper, whose test
enable is ``scan_en``. Bank entries, bank and slot queue storage, buffer
storage and pipeline registers are gated by their write or valid enables.
Synchronizers use ``sync_2ff`` and the reset synchronizer uses
``reset_sync``.


8. Timing Budgets
=================

The specification's timing budgets are given below. Corner SS (0.63 V,
100 C) sets setup, and hold is also met at the fast corner.

============================================  ==============================
Item                                          Budget
============================================  ==============================
``clk`` period                                0.833 ns
``hclk`` period                               2.5 ns
Both clocks in ``shift``                      5.0 ns
Setup and hold uncertainty                    20 ps and 8 ps
``act_`` and ``wgt_`` ports                   320 ps input and output delay
``drain_`` ports                              360 ps input and output delay
AHB-Lite, ``hresetn``, ``irq``                1.1 ns input and output delay
``scan_`` ports, and every port in shift      40% of the period
Clock-domain crossings                        0.8 ns maximum delay
Operand to bank update                        9 cycles without contention
============================================  ==============================

Port budgets count from the mean clock arrival at the port registers, so the
port registers of each interface are placed on one balanced branch of the
tree, within 30 ps of their mean arrival. ``rst_n`` is an asynchronous input
with a bounded delay. The limits on clock insertion delay and skew are given
with the clock tree in section 10.1.


9. Floorplan
============

9.1 Tile
--------

The tile outline is planned at 88 x 82 um (section 11.1). The tile is
arranged as follows.

====================  ==========================================================
Item                  Plan
====================  ==========================================================
Utilization           68%
Routing               M1 to M6, supply pins on M6
South edge, west      activation, weight, settings, reset, scan and ``bank_update`` pins
South edge, east      drain pins
West edge             ``clk`` pin at the middle
South-west            lane and weight buffers, decoder, index generator
Centre                multiplier array, crossbars above it
North and east        32 banks in four kernel columns of eight
South-east            ``drain_pack``
====================  ==========================================================

The multiplier output, crossbar output and bank registers are placed by
script in bit-ordered slices and fixed before the rest of the tile is placed.
They keep their sites through routing.

9.2 Block
---------

The block holds three rows of four tiles, with row 0 on the south band. It is
arranged as follows.

====================  ==========================================================
Item                  Plan
====================  ==========================================================
Outline               about 420 x 315 um (1.33:1), fixed at RTL freeze
Channels              12 um, one west of each column and one between adjacent rows
South band            about 40 um tall, lane port registers under their
                      columns, weight broadcast root and drain merge in the middle
West band             about 14 um wide, AHB-Lite slave, CDC, sequencer and
                      reset synchronizers, column 0 clock spine
South pins            west to east: lanes of column 0, lanes of column 1, weight
                      port, drain, lanes of column 2, lanes of column 3
West pins             ``clk`` at the south-west corner, then AHB-Lite,
                      ``hclk``, ``hresetn`` and ``irq``, with ``rst_n`` and
                      the scan ports above them
Routing               M1 to M7, power on M8 and M9
====================  ==========================================================

Buses to the upper rows run vertically over the tiles on M7 and horizontally
in the channels and the south band. All top-to-tile and tile-to-top signals
are registered on both sides.


10. Clock Tree and Power Grid
=============================

10.1 Clock tree
---------------

A scripted trunk runs from the corner pin east along the south band. A spine
runs north in the west band for column 0 and in the channel west of each
other column, with a tap to each tile's clock pin. The taps are balanced to
within 20 ps, and the top's own registers are balanced to the tiles'
registers.

The clock budget at SS is given below.

=========================================  =========  =========
Item                                       Plan       Limit
=========================================  =========  =========
Pin to tile clock pin                      380 ps
Tile clock pin to flop                     220 ps
Insertion delay                            600 ps     650 ps
Skew in a tile                             50 ps      60 ps
Skew in the block                          100 ps     120 ps
=========================================  =========  =========

10.2 Power grid
---------------

The tile grid has M1 and M2 rails and M5 and M6 straps, with supply pins on
M6. The top has the same grid in its bands, and an M8 and M9 mesh over the
whole block joined to the tiles' M6 pins through M7. The block is fed at
flip-chip bump pads on M9, 16 um wide at a 50 um pitch for each rail, which
the power sources list as points on the straps under each pad. The IR drop
limit of 3% per rail is shared as 1.0% in the tile and 2.0% at the top.


11. Derivation of Sizes and Margins
===================================

11.1 Tile outline
-----------------

The tile budget is 27,000 cells with about 9,000 flops. Its cell area is
estimated at 4,500 um2 in the budget and at about 4,750 um2 in a bottom-up
count (8,000 scan flops at 0.3645 um2 are 2,916 um2, and multipliers,
adders, bank selects, crossbars, queues, drain path, clock gates and repair
cells make up the rest). The outline is sized for 68% utilization with at
least 5% area margin, so it needs ``area / 0.68 * 1.05``.

=====================================  ===========  ==============
Cell area                              Outline      Example
=====================================  ===========  ==============
4,500 um2 (budget)                     6,949 um2    85 x 82 um
4,673 um2                              7,216 um2    88 x 82 um
4,750 um2 (bottom-up count)            7,335 um2    90 x 82 um
=====================================  ===========  ==============

The planned 88 x 82 um outline gives the 5% margin up to 4,673 um2 of cells.
The outline is set from the first synthesis's area by the same formula and
fixed at RTL freeze.

11.2 Block outline and channels
-------------------------------

The block width is four tiles, four 12 um channels (one west of each column)
and the 14 um west band. The height is three tiles, two 12 um channels and
the 40 um south band.

* width: ``4 * 88 + 4 * 12 + 14 = 414 um``
* height: ``3 * 82 + 2 * 12 + 40 = 310 um``

Rounded up to 420 x 315 um, the ratio is 1.33:1, near the specification's
1.3:1. The channels are at the specification's 12 um maximum. They hold the
clock spines of columns 1 to 3 and the repeaters and via stacks of the buses
to rows 1 and 2. About 780 signals reach rows 1 and 2 of a column (about 360
a tile, and a 66-bit weight spine), against about 1,375 M7 tracks at 64 nm
pitch over an 88 um tile, which is 57% of the tracks. The south band height
comes from the lane port registers, the weight root, the drain merge and
the 1,121 south pins.

11.3 Clock budget
-----------------

The farthest clock pin is that of tile 11, in the north-east corner, about
600 um of trunk and spine from the corner pin. The trunk gets 380 ps and the
tile's own tree 220 ps, which leaves 50 ps of the 650 ps cap for placement
and extraction. Within-tile skew of 50 ps plus 20 ps between taps gives 70
ps between tiles, which leaves 30 ps for the top's own registers within the
planned 100 ps.

11.4 IR drop
------------

The drops of the two levels add, because a tile's cells are fed through its
own grid from the top's mesh. The top takes 2.0%, because its mesh carries
the current of all twelve tiles from the bumps to the tiles' M6 pins. The
tile takes 1.0% from its M6 pins to its cells. Together they use the whole
3% per rail, so neither share can grow without shrinking the other.

11.5 Throughput
---------------

Throughput counts multiply-accumulates of nonzero pairs over 192 per cycle,
from the first operand handshake to the last drain beat. The sustained
workload is a 3x3 stride-1 layer with 256 input channels and four kernels,
dense nonzero weights, one step on each of the twelve tiles, 40% of
activations nonzero at random, ``F = 504`` and ``PHASE = 42``. The budget is
built from the following factors.

============================  ======  ===================================================
Factor                        Value   Basis
============================  ======  ===================================================
Partly filled groups          0.88    ``E[n] / 4E[max(1, ceil(n/4))]``, n ~ B(28, 0.4)
Bank queue stalls             0.99    conflict splits, six credited entries per bank
Step flush                    0.974   192 drain cycles against about 7,300 of a step
Pacing and chunk flushes      0.99    four or five flushes of about 21 cycles a step, 16-tuple buffers
Tap-change evictions          0.98    eight-entry slot queues
Product                       0.82    against the specification's 75%
============================  ======  ===================================================

A tuple takes ``max(1, ceil(n/4))`` issue cycles, 3.18 on average, so a step
of 2,304 tuples takes about 7,300 cycles. All twelve step flushes meet at
the drain, which takes 192 cycles for them at one beat a cycle. The
reference model must show at least 80% before the RTL is written, and its
sweep of bank queue, slot queue and weight buffer depths is recorded in
runs/model.rst. The testbench's workload run prints
``FIGURE mac_utilization_pct``.

11.6 Cell and area budget
-------------------------

The budget per level is given below. The total is 12 x 27,000 + 20,000 =
344,000 cells.

===================  ===============  ===============
Item                 Tile             Top
===================  ===============  ===============
Cells, planned       27,000           20,000 own
Cells, limit         54,000           40,000
Cell area            about 4,500 um2  about 3,000 um2
IR drop share        1.0%             2.0%
Routing layers       M1 to M6         M1 to M7
SLVT share           under 25%        under 25%
===================  ===============  ===============

The SLVT limit is 32% of cells at either level.
