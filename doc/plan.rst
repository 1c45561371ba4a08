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
macro with a 1.2 GHz compute clock and a 400 MHz AHB-Lite fabric clock,
and from release 3.0 also a 1.375 GHz grade of the same block (section 14).
It contains seven copies of one hardened tile (``galago_tile``) and a top level
(``galago_pea``) that holds the registers, the layer sequencer, operand
distribution and the drain merge. The block holds no SRAM.

The neighbouring buffer partition abuts the south edge. It sends compressed
activations on seven 64-bit lanes and weight tuples on one 64-bit port, and
it receives partial sums on a 256-bit drain that feeds its banked
accumulation SRAMs. The core's fabric programs a layer over AHB-Lite and
starts it. Each tile forms sixteen products a cycle, so the array peaks at
112 multiply-accumulates per cycle.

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
Top module        ``galago_pea``, parameter ``N_TILES`` (6 to 12, set to 7)
Tile module       ``galago_tile``, instance ``g_tile[t].u_tile``
Compute clock     ``clk``, 1.2 GHz (period 0.833 ns), or 1.375 GHz (0.727 ns) in
                  the second grade
Fabric clock      ``hclk``, 400 MHz, asynchronous to ``clk``
Resets            ``rst_n`` (compute), ``hresetn`` (fabric), both active low
Modes             ``func``, and ``shift`` (scan shift, both clocks at 200 MHz)
Limits            ``signoff/galago_tile.limits.toml``, ``signoff/galago_pea.limits.toml``,
                  and ``galago_tile_1375`` and ``galago_pea_1375`` for the second grade
================  ==============================================================

Tile ``t`` is placed in row ``t / 4`` (row 0 is the south row) and column
``t % 4``, so the seven tiles fill two rows of four and the north-east slot
is empty. Activation lane ``t`` feeds tile ``t``. Ports, beat formats and
registers are specified in doc/interface.rst.

``N_TILES`` was set from the first synthesis (runs/synthesis.rst, section
5). A tile synthesized to 49,947 cells and the top's own logic to 15,062
cells at seven tiles, which gives 7 x 49,947 + 15,062 = 364,691 cells. That
is the count nearest the planned 344,000 cells, against 313,582 for six
tiles and about 620,600 for twelve. Sizes and outlines in this document are
those of the synthesized and placed design, and each names its run record.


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
``decoder``         beat unpack ahead of the lane buffer, group register,
                    conflict split, issued mask
``lane_buffer``     8 unpacked groups of 61 bits, bypassed when empty
``weight_buffer``   15 tuples and a current-tuple register, tap offset on
                    write, bypassed while empty
``index_gen``       footprint positions, banks, tags, bank credits
``mul_array``       sixteen signed 8x8 multipliers
``crossbar``        four 4-to-8 crossbars, one per kernel, with the bank queues
``acc_bank``        32 banks of four tagged 24-bit entries and an eviction register
``drain_pack``      eight slot queues, flush reads, drain beats
``tile_ctrl``       chunk and step counting, flush control, drain count
==================  ==========================================================

The tile captures ``rst_n`` in its own register, and every unit is reset
from that copy.

3.2 Pipeline and latency
------------------------

The operand pipeline is given below, with edges counted from the edge at
which the top's port register accepts the activation beat (edge 1).

====  ============================================================  ==========
Edge  Register                                                      Location
====  ============================================================  ==========
1     Top port register                                             south band
2     Tile input register                                           tile
3     Decoder group register (lane buffer bypassed when empty)      tile
4     Footprint positions, banks, tags, multiplier operands         tile
5     Multiplier outputs                                            tile
6     Bank queue heads and their hit vectors                        tile
7     Bank entry written                                            tile
====  ============================================================  ==========

A beat is unpacked between the tile input register and the lane buffer.
Each value's pixel ``x + 7y`` becomes its footprint base ``9y + x``, so the
buffer holds 61-bit groups (four values, four 6-bit bases, a valid mask and
the last flag), and the prefix adds of the zero runs stay off the buffer's
read path. The weight buffer stores each tuple with its tap offset
``20 - 9r - s`` (0 for a 1x1 kernel), so the index stage only adds base and
offset. The weight path has one more register, on the column spine, so a
tuple accepted with its first group reaches the tile input register at edge
3. While the weight buffer holds no tuple, the input register serves as the
current tuple and is used at edge 4.

Counting the accepting cycle as the first, a bank is updated in cycle 7,
against the specification's bound of 9 cycles. The LATENCY register reads
the same count in edges after the accepting edge, which is 6
(doc/interface.rst, section 5.2).

3.3 Bank conflicts and the decoder split
----------------------------------------

Up to four products of one kernel can land in one bank, for example pixels
3, 9, 15 and 21, which share ``x + y = 3``. The bank offset is the pixel
term plus a tap term common to the group, so the decoder knows each conflict
from the bases alone. A value waits when two earlier pending values of its
group share its bank class (base modulo 8). No bank therefore receives more
than two products in one issue, and the waiting values issue in later
cycles under a per-value issued mask. No product is dropped, and four
products to one bank cannot deadlock.

3.4 Bank queues and credits
---------------------------

Each bank has a queue of 6 entries (``BANK_QUEUE_DEPTH``) that takes two
writes and retires one product a cycle. It is a shift queue whose slot 0 is
the head. The tag compare for the next head is made in the queue against
the bank entries as they will be after the current write, and is registered
as a one-hot hit vector. The bank loop is therefore select, add and write.

Room is kept by a 3-bit credit counter per bank at the index stage, reset to
6. The counter drops by the bank's demand (one or two products) when the
index stage advances and rises one edge after the bank retires a product.
The index stage holds while any bank it needs lacks credit. With six entries
the reference model keeps 82.61% utilization on the sustained workload,
against 80.87% with five (runs/model.rst, section 4).

3.5 Accumulation, replacement and eviction
------------------------------------------

A bank performs one read-modify-write a cycle. The head's registered hit
vector selects the entry, the product is added and the entry is written
back, and the next cycle can update the same entry. A miss takes the first
invalid entry, and on a full bank the least recently used one, which six
pairwise older bits track. The victim passes the bank's eviction register on
its way to slot queue ``bank mod 8`` of ``drain_pack``, and the entry is
reused.

Banks ``j``, ``8 + j``, ``16 + j`` and ``24 + j`` hold the same footprint
positions, so they miss together at a change of tap. Each slot queue takes
four writes a cycle, packed in kernel order, and holds 8 entries
(``SLOT_QUEUE_DEPTH``). Its ready is high while its count plus the writes
pending in the eviction registers is at most 4. A bank that must evict while
its slot queue is not ready holds its head and returns no credits until the
queue has room.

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

A flush stops issue one cycle after the completing tuple. It waits until the
pipeline, the bank queues and the slot queues are empty and every committed
beat has been sent, and then commits 16 beats at once. Beat ``b = 4k + e``
carries entry ``e`` of banks ``8k`` to ``8k + 7``. The banks are cleared
at the read of the last flush beat, and issue resumes in the next cycle.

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
outstanding beats are its ``drain_count`` minus that count, modulo 64. The
count is taken from the grant register, so it lags the grants by up to two
cycles, and a tile needs one, two or three outstanding beats for its next
grant depending on the grants in flight. A round-robin arbiter keeps one
tile as owner while it has beats to grant, one grant a cycle, so a single
tile streams one beat a cycle through a burst.

The returning beats are selected in two levels. A register at the foot of
each column takes the beat of tile ``c``, ``c + 4`` or ``c + 8`` of column
``c``, and the second level selects one of the four columns into the skid.
Only four 256-bit buses therefore cross the south band (runs/top_place_5.rst
and top_place_6.rst). The skid holds eight beats plus its output register,
so ``drain_ready`` ends at a register. The arbiter spends a skid credit for
each grant and regains it when the beat leaves the skid, a loop of eight
edges that the eight entries cover. No beat is lost when ``drain_ready``
falls.


5. Top and Layer Control
========================

5.1 Registers
-------------

The registers are listed below. Bit fields, access types and reset values
are given in doc/interface.rst, section 5.

=======  =============  ======================================================
Address  Name           Purpose
=======  =============  ======================================================
0x000    ID             identification
0x004    CONFIG         number of tiles
0x008    CTRL           START and IRQ_EN
0x00C    STATUS         BUSY, DONE, error flags, COMPUTE_RESET, PENDING
0x010    KERNEL         3x3 or 1x1
0x014    CHANNELS       input channels ``C``
0x018    STEPS          steps per tile in the layer
0x01C    CHUNK          ``F`` and ``PHASE``
0x020    TILE_EN        enabled tiles
0x030    LATENCY        operand to bank update latency of the last completed layer
0x034    CYCLES         length of the last completed layer
0x038    DRAIN_STALLS   cycles of that layer in which the drain was held off
=======  =============  ======================================================

The settings (0x010 to 0x020) are copied into compute-domain shadow
registers at start, so the next layer can be written while one runs.

5.2 Layer sequencer
-------------------

The sequencer takes a start at ``clk`` edge ``a``, copies the settings into
the shadow registers and raises its running level. It registers the derived
limits at ``a + 1`` and each tile's ``cfg_kernel3``, ``cfg_chunk`` and
``cfg_first`` at ``a + 2``, clears the beat and tuple counters, and opens
the layer so that the readies rise at ``a + 5``. It marks each
``taps * C``-th tuple with ``wgt_step_last``. The layer is done when every
enabled tile has sent ``STEPS`` beats with ``drain_last`` and the last of
them has left the drain port. The sequencer then records CYCLES and
DRAIN_STALLS and raises the done request. DRAIN_STALLS counts the cycles of
the CYCLES window in which ``drain_valid`` was high and ``drain_ready`` low
at the port. The stall is registered once before it is counted, because
``drain_ready`` ends at a register, and the count is the same, since the
drain holds no beat at the start edge or in the last two cycles of the
window, which the testbench checks in every run. DRAIN_STALLS came in
release 1.3 by ECO 1 and is part of the RTL from release 2.0 on (section
13). The start timing at the ports is given in doc/interface.rst, section
7.3.

CHANNELS = 0 and STEPS = 0 lie outside the register ranges, and a layer
started with either has an undefined outcome.

5.3 Pacing and credits
----------------------

``act_dist`` holds a port register for each lane and a credit counter for
each tile, which starts at 8 after reset. ``act_ready[t]`` comes from a
register and is high only while tile ``t`` has a credit. ``weight_bcast``
holds the port register, one register per column spine and a credit counter
per tile that starts at 16. It broadcasts each tuple to all enabled tiles,
so ``wgt_ready`` is high only while every enabled tile has a credit.

The tile returns an activation credit when a group moves from the lane
buffer into the decoder's group register, so it holds up to nine beats
under eight credits. It returns a weight credit when a tuple leaves its
15-entry buffer or the current-tuple register. The weight credits of tiles
above row 0 pass a register at the foot of their column. Credits are spent
from the port register, one cycle after the handshake, and the credit test
of each ready assumes that a beat is taken whenever ready is high, so
neither waits on the late valid input. The end-of-layer term of each ready
counts only a handshake as a take (section 5.4), so the paths from
``act_valid`` and ``wgt_valid`` to the ready registers are timed against
the ports' 320 ps input delay (section 8).

The 16-tuple weight buffer covers the weight round trip and the work a tile
misses during a chunk flush, so other tiles keep receiving tuples while one
tile flushes. Note that the credit test of both readies also counts the
beat that a high ready may admit, so a ready falls for one cycle whenever
only one credit is left, even when that credit would cover the next beat.
The model puts 16 weight credits at 82.61% and 8 at 79.39%
(runs/model.rst, section 4).

5.4 Operand readies per layer
-----------------------------

The readies of one layer obey the following rules.

* ``act_ready[t]`` is high only while a layer runs, tile ``t`` is enabled,
  the top holds a credit for it, and lane ``t`` has delivered fewer than
  ``STEPS * taps * C`` beats marked last.
* ``wgt_ready`` is high only while a layer runs, every enabled tile holds a
  weight credit, and fewer than ``STEPS * taps * C`` tuples of the layer
  have been accepted.
* Both rise at ``a + 5``, three edges after the tiles' settings registers
  are written. ``wgt_ready`` falls at the edge that takes the layer's last
  tuple. Once lane ``t`` has delivered all but one of its beats marked
  last, ``act_ready[t]`` falls for one cycle at each edge that takes a
  beat, because the beat's last bit is seen only in the port register, and
  it falls at the edge that takes the last one. Only a handshake counts as
  a take, so a ready stays high until the final beat or tuple is taken, and
  a source that offers it at least every other cycle has it taken. Each
  ready stays low after its last beat or tuple until the next layer's
  readies rise.

Activation beats and tuples may arrive in any relative timing, because a
tile waits for both.


6. Clock Domains and Resets
===========================

6.1 Crossings
-------------

The fabric domain holds ``ahb_regs`` and the fabric half of ``config_cdc``.
All other units are in the compute domain. The signals that cross are listed
below. Crossing paths are bounded to 0.8 ns (0.7 ns in the 1.375 GHz
grade), and the synchronizers are ``sync_2ff`` instances.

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
busy level           clk to hclk   level, for STATUS.BUSY
LATENCY, CYCLES      clk to hclk   held data, copied when the done request rises
DRAIN_STALLS         clk to hclk   held data, as CYCLES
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
request low since its own reset. It takes the start at the third or fourth
``clk`` edge after the request rises (edge ``a``). If no layer runs, it
copies the transfer registers into the shadow registers, starts the layer
and raises its running level at ``a``. If a layer runs, it leaves the
shadow registers alone. The ignored flag is set at ``a`` to show which case
applied, and the acknowledge rises at ``a + 1``, one edge after the busy
level (section 6.3), so that BUSY never reads 0 between the clearing of
PENDING and the arrival of the busy level. The fabric side lowers the
request and clears PENDING at one ``hclk`` edge, and sets START_IGNORED at
that edge if the ignored flag is set, so the first STATUS read with PENDING
0 shows it. The compute side lowers the acknowledge when it sees the
request low. A falling request is never a start.

6.3 Layer done
--------------

The done request rises when the layer is done. STATUS.BUSY shows PENDING or
the busy level, which the compute side holds high from the edge at which it
takes a start until the done request has been acknowledged, so BUSY falls
only after DONE is set, whichever way either synchronizer resolves. After a
layer ends, BUSY reads 1 for a few ``hclk`` cycles after DONE is set, until
the done handshake ends. A compute reset clears the busy level with the
running layer. LATENCY, CYCLES and DRAIN_STALLS are held on the compute
side while the done request is high. The fabric side sets DONE at the
``hclk`` edge at which it sees the done request rise, and copies the three
counters at that same edge.

A compute reset inside the two ``hclk`` cycles in which the fabric side
captures the done request can clear the compute-side counters while they
are being copied. If DONE is set for that layer, the three counters can
then read reset in part or in full. The fabric side sets DONE on a rising
done request that it has seen low since its own reset, and acknowledges it.
A done request already high when ``hresetn`` ends is acknowledged without
setting DONE. A compute reset lowers the done request, and a falling done
request never sets DONE.

6.4 Compute reset event
-----------------------

A compute-side flag with reset value 1 stays set for at least 7 ``clk``
cycles after the compute reset ends and until the fabric side's acknowledge
is seen, so the fabric side samples every event even when its acknowledge
is still high from an earlier one. At the ``hclk`` edge after the
synchronized flag rises, the fabric side lowers the request, clears
PENDING, sets START_DROPPED if PENDING was set and releases waiting
settings writes, so the first STATUS read with PENDING 0 shows
START_DROPPED. STATUS.COMPUTE_RESET reads 1 while the synchronized flag is
1, and a START written then is dropped with START_DROPPED. A compute reset
therefore cannot leave the start handshake or an AHB-Lite transfer waiting.
The edges at which the flag is set and cleared, and the bounds that a
STATUS read sees, are given in doc/interface.rst, section 8.1.

6.5 Reset of one domain
-----------------------

A reset of one domain leaves the other running and never produces a start.
The effects of each reset alone are given below.

================================  ============================================  ===============================================
Item                              ``rst_n`` alone                               ``hresetn`` alone
================================  ============================================  ===============================================
Running layer                     ended without done                            finishes on its shadow copy
Partial sums and in-flight beats  discarded, credits return to 8 and 16         kept
``act_ready``, ``wgt_ready``      low from the third ``clk`` edge after          unchanged
                                  ``rst_n`` falls until a layer runs
``drain_valid``                   low from the third ``clk`` edge after          unchanged
                                  ``rst_n`` falls
Settings and CTRL                 kept                                          return to defaults, ``irq`` low
PENDING                           cleared by the reset event (START_DROPPED)    cleared, request lowered
STATUS                            COMPUTE_RESET reads 1                         defaults, BUSY shows the compute side
AHB-Lite                          accesses complete                             no transfer while ``hresetn`` is low
LATENCY, CYCLES, DRAIN_STALLS     kept                                          cleared
================================  ============================================  ===============================================

``rst_n`` is asynchronous and passes a two-flop ``reset_sync``. The readies
and ``drain_valid`` are cleared from the synchronizer's output, at the
third ``clk`` edge after ``rst_n`` falls (the fourth when the first stage
goes metastable). Each tile gets a registered copy of the synchronized
reset and captures it again in its own register. Each top unit takes its
own registered copy, held two edges longer after the reset ends so that the
tiles present their post-reset outputs first, and no reset net spans the
die. The valid bits that the units drive into the tiles have a reset, which
clears them before the tiles leave reset, so that a tile leaving reset
first sees no tuple or beat, not even one taken at the reset's first edges
(``test=reset_offer``, runs/bench_5.rst). The synchronizers of the crossing
have no reset, so BUSY and COMPUTE_RESET show the compute side's state as
soon as ``hresetn`` ends. ``hresetn`` is deasserted synchronously to
``hclk``, as AHB-Lite defines it, so it is a timed input used without a
synchronizer and the slave takes a transfer in the first cycle after reset.
No ASAP7 scan flop has an asynchronous reset, so both resets are applied
synchronously. Datapath registers that a valid bit qualifies have no reset.


7. Scan and Clock Gating
========================

Full scan covers all flops. Chains stay within one clock domain and are
stitched after global placement at each level. A tile has two chains of
6,577 flops each (runs/tile_place_5.rst). The tile's stitch keeps the flops
behind one clock gate together, because neighbours by location behind
different gates cost 5,194 hold buffers against 433. The top brings each
tile chain to its own ports and adds three chains of its own, so
``SCAN_CHAINS = 2 * N_TILES + 3``, which is 17 for seven tiles. The chains
are numbered at the top ports as shown below.

=====================  ==============================================
Chain                  Contents
=====================  ==============================================
``2t``, ``2t + 1``     tile ``t`` chains 0 and 1
``2 * N_TILES``        top ``clk`` chain 0 (chain 14)
``2 * N_TILES + 1``    top ``clk`` chain 1 (chain 15)
``2 * N_TILES + 2``    top ``hclk`` chain (chain 16)
=====================  ==============================================

In the RTL the top's own ``scan_out`` bits are tied low and the tile scan
ports pass straight through to the top ports. One ``scan_en`` serves both
domains. Both clocks run at 200 MHz in ``shift``. The routed tile shifts
128 bits through both chains without a mismatch (runs/tile_route_1.rst,
section 5). The top's 7,328 flops are swapped to their scan twins after
the power grid and stitched after global placement into two ``clk`` chains
of 3,558 flops each and one ``hclk`` chain of 212, by the rule below.
The routed top shifts 128 bits through its own three chains without a
mismatch (runs/top_route_2.rst, and each release since).

A shift hop from a flop to the next one in a chain has no logic, so it
meets hold only where the capture's clock comes no later than the launch's
by more than the launch's clock-to-output covers. Two flops behind one
clock gate differ by a few picoseconds. Two flops on different gates or
leaves differ by up to 28 ps at FF, and the 5% derate acts on the parts of
their clock paths that are not shared, so such a hop needed a hold cell
whichever flop was the later (runs/top_place_7.rst, section 1). The stitch
therefore follows the clock tree:

* Flops behind one clock gate follow one another in a chain. At the top,
  the ``clk`` flops without a gate form one group for each part of the
  band cut at the spines, which is the register tree that the tree stage
  builds below that part's tap (section 10.1); the ``hclk`` flops, which
  have no gate, form one group. In the tile, each ungated flop is a unit
  of its own, ordered with the gate groups by its location.
* Within a group, flops follow a snake over the group's placed area, in
  strips of 1, 2, 3, 4, 6, 8 or 12 rows, east and west or north and south,
  whichever gives the shortest path between flops.
* At the top, the groups of a domain follow one another west to east by
  the x of their centre, each entered from the end nearer the last flop of
  the group before, and the domain's sequence is cut into its chains with
  equal counts, so that only the group at the cut is shared by two chains
  and the two ``clk`` chains differ by at most one flop.
* The order of the groups is chosen for wire, not for clock arrival. The
  stitch runs before the tree exists, and the tree stage then balances
  every group to one target (section 10.1), so no group's arrival is known
  or fixed against another's when the order is chosen. There are few
  crossings (37 at the top), and hold cells cover them. No lockup latch is
  used, because the largest difference at a crossing (28 ps at FF) is
  covered by one or two hold cells.
* No chain ends on a synchronizer's first stage.

The tile's stitch is kept as in release 1.1. Its 189 shift-path hold cells
stand on hops between branches that any order of its 446 gate groups
keeps, and grouping its ungated flops by 20 um bins gave 286
(runs/top_place_7.rst, section 4).

Clock gates are ICG cells behind the ``clock_gate`` wrapper, whose test
enable is ``scan_en``. Bank entries, bank and slot queue storage, buffer
storage and pipeline registers are gated by their write or valid enables.
The synthesized tile holds 446 clock gates (runs/synthesis.rst).
Synchronizers use ``sync_2ff`` and the reset synchronizer uses
``reset_sync``.


8. Timing Budgets
=================

The specification's timing budgets are given below. Corner SS (0.63 V,
100 C) sets setup, and hold is also met at the fast corner. The budgets of
the 1.375 GHz grade are derived in section 14.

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
tree. ``rst_n`` is an asynchronous input with a bounded delay. The limits on
clock insertion delay and skew are given with the clock tree in section
10.1.

The minimum input delay of 0 ps counts from the early clock arrival at the
reference register, the top register nearest the mean, while hold is
checked against the capture register's late arrival. The 5% derate acts on
both clock paths with no common-path credit between them, so every input
bit needs hold delay. The requirement of one bit of each interface is given
below, in ps, from ``scripts/port_hold_budget.tcl`` on the layout of
runs/top_route_4.rst with the sign-off extraction. The reference offset is
the mean less the reference register's early arrival, the capture derate
is the capture register's late less its mean arrival, and the distance is
that mean less the mean of all top registers.

=================  ======  =========  =======  ========  ====  ===========  ===========
Bit                Corner  Reference  Capture  Distance  Hold  Uncertainty  Requirement
                           offset     derate
=================  ======  =========  =======  ========  ====  ===========  ===========
``act_data[0]``    SS      36.7       36.0     19.6      -9.8  8.0          90.4
``act_data[0]``    FF      19.3       19.8     3.1       3.9   8.0          54.2
``wgt_data[0]``    SS      36.7       36.0     1.5       -9.0  8.0          73.2
``wgt_data[0]``    FF      19.3       19.9     -5.8      4.5   8.0          46.0
``drain_ready``    SS      36.7       33.9     -7.3      3.9   8.0          75.1
``drain_ready``    FF      19.3       20.3     12.7      5.6   8.0          65.9
``hwdata[0]``      SS      6.9        6.9      0.0       6.3   8.0          28.1
``hwdata[0]``      FF      3.6        3.5      -0.4      5.7   8.0          20.5
=================  ======  =========  =======  ========  ====  ===========  ===========

The derate on the two clock paths makes up 60 to 80% of the requirement on
``clk``, and the distance of the lane data registers, which sit behind their
lane's clock gate, adds 20 ps at SS. The hold of the interfaces is met as
follows, with these reasons.

* Hold repair may take the kit's hold buffers (HB1xp67 to HB4xp67), which
  stay barred from every other repair. An HB4xp67 gives 52 ps at SS and
  30 ps at FF against 21 ps and 12 ps for a BUFx2, at 1.4 times its area,
  so a lane bit needs two cells instead of six to nine.
* Hold is not repaired after the clock tree. The tree stage estimates the
  clock wires, and on the routes most of the 7,481 buffers that it had
  inserted stood on paths with 30 to 90 ps to spare.
* Repair adds no delay to ends that already meet their margin (5 ps on the
  global routes, 10 ps on the extracted wires).
* A timing ECO on the routed database repairs hold at FF on parasitics
  extracted as sign-off extracts them, with 12 ps in hand for the port
  reference register, which the router's timer chooses differently.

Moving the lane data registers onto a branch at the mean arrival would take
about one more cell from each of the 448 lane bits. It is not done, because
the registers share their lane's clock gate with the lane's other port
registers.

The hold cells of the top, counted by ``scripts/hold_cells.py`` on the
routed netlists, are given below.

======================  ====================  ====================  ====================  ====================
Paths                   runs/top_route_3.rst  runs/top_route_4.rst  runs/release_2.rst    runs/release_3.rst
======================  ====================  ====================  ====================  ====================
Scan shift              10,091                4,065                 3,904                 212
Internal                4,360                 1,240                 463                   411
Lanes                   3,128                 917                   1,026                 1,000
Weights                 430                   128                   133                   129
AHB                     56                    74                    73                    77
Drain                   20                    6                     13                    5
Scan ports              22                    8                     18                    15
Tile outputs            21                    0                     0                     0
Total                   18,128                6,438                 5,630                 1,849
Top cells, routed       46,733                34,970                33,715                28,905
======================  ====================  ====================  ====================  ====================

Up to release 1.1 the scan shift paths held the most, because the chains
were stitched by location and neighbouring flops often sat on different
clock gate branches. Since release 1.2 the chains follow the clock tree
(section 7), and the lane inputs hold the most: each of the 448 lane bits
needs about two hold cells for the reasons above.


9. Floorplan
============

9.1 Tile
--------

The tile outline is 97.2 x 145.8 um, tall and narrow so that two rows of
four keep the block near 1.3:1 (section 11.1). The tile is arranged as
follows.

====================  ==========================================================
Item                  As built
====================  ==========================================================
Utilization           67.2% of 13,652 um2 of rows after routing (runs/tile_route_1.rst)
Routing               M1 to M6, supply pins on M6
South edge, west      ``act_``, ``wgt_`` and ``cfg_`` pins, on M3 and M5
South edge, east      ``drain_`` pins and ``bank_update``, on M3 and M5
West edge             ``clk`` at the middle, ``rst_n`` and scan pins within 8 um of it, on M4
West strip            multiplier output slices, full height above the south band
North and east        32 banks with their queue heads, in bit-ordered slices
South band            buffers, decoder and index generator in the west, ``drain_pack`` in the east
====================  ==========================================================

The multiplier output, bank queue head and bank entry registers (4,688 in
all) are placed by script in bit-ordered slices and fixed before the rest
of the tile is placed. All of them keep their sites, orientation and size
through routing (runs/tile_route_1.rst, section 4).

9.2 Block
---------

The block holds two rows of four tile slots, with row 0 on the south band.
Tiles 0 to 3 fill row 0 and tiles 4 to 6 the west three slots of row 1. The
north-east slot is empty and has no rows. The block is arranged as follows
(runs/top_place_6.rst).

====================  ==========================================================
Item                  As built
====================  ==========================================================
Outline               453.6 x 345.6 um (1.31:1)
Tile pitch            108.864 x 157.632 um
Channels              11.664 um west of each column, 11.832 um between the rows
South band            38.9 um from the die edge to the tile halo, lane port
                      registers under their columns, weight broadcast root
                      and drain merge in the middle
West band             14.3 um to the channel of column 0, AHB-Lite slave, CDC,
                      sequencer, reset synchronizer and column 0 clock spine
South pins            west to east: lanes of column 0, lanes of column 1, weight
                      port, drain, lanes of column 2, lanes of column 3
Tile chain pins       at the channel west of the tile's column, on the north
                      edge for row 1 and on the south edge for row 0, except
                      tile 0, whose chain pins are on the west edge
West pins             ``clk`` at the south-west corner on M4, ``rst_n``,
                      ``scan_en``, tile 0 and top chain pins from 1 to 38 um,
                      AHB-Lite, ``hclk``, ``hresetn`` and ``irq`` from 40 to 130 um
Routing               M1 to M7, power on M8 and M9
====================  ==========================================================

A tile's ``scan_out`` leaves it about 500 ps after its clock pin, so each
tile's chain pins are placed next to it. With all chain pins on the west
edge the far tiles missed the 40% scan budget by up to 149.3 ps
(runs/top_place_6.rst, section 4). Buses to row 1 run vertically over the
tiles on M7 and horizontally in the channels and the south band. All
top-to-tile and tile-to-top signals are registered on both sides.

9.3 Outline at RTL freeze
-------------------------

The RTL was frozen at commit ``86070d3``, which set ``N_TILES`` to 7. The
outlines below hold from then on, and each later RTL change names the
report, review or failing test that calls for it. The utilizations are
those of the routed layouts of runs/tile_route_1.rst and
runs/top_route_3.rst.

===========  ====================  ========  ===========================================
Level        Die (um)              Ratio     Utilization
===========  ====================  ========  ===========================================
Tile         97.2 x 145.8          1:1.50    68% of 13,652 um2 of rows (9,235 um2 of cells)
Block        453.6 x 345.6         1.31:1    15.4% of 36,892 um2 of rows outside the tiles
                                             (5,697 um2 of cells), seven tiles of 14,172 um2
===========  ====================  ========  ===========================================

The RTL changes below took into the sources a change that a release had
already made to the block by an ECO.

=======  ==========================================  ==========================================
Release  Change                                      Reason
=======  ==========================================  ==========================================
2.0      DRAIN_STALLS at 0x038 (section 5.2)         release 1.3 had added it by ECO 1
                                                     (section 13, runs/eco_1.rst)
3.0      ``irq`` from an ``hclk`` register loaded    release 2.1 had made the change in the
         with the next states of DONE and IRQ_EN     metal layers by ECO 2 (sections 13.5 to
         (``ahb_regs``)                              13.8, runs/eco_2.rst)
=======  ==========================================  ==========================================


10. Clock Tree and Power Grid
=============================

10.1 Clock tree
---------------

A scripted trunk runs from a root buffer beside the corner pin east along
the south band, with a buffer at each spine and none more than 100 um
apart. A spine runs north in the west band for column 0 and in the channel
west of each other column, with a tap buffer beside each tile's clock pin.
Each column also has a register tap and a gate tap at its spine's trunk
node. The tree builder makes the register trees below the register taps,
the trees behind each clock gate and the ``hclk`` tree. The gate tap drives
the column's clock gates (2 to 17) without a tree, so that a gate's own
tree does not stack on the register tree (runs/top_route_3.rst, section 2).
The script balances groups of sinks (a tile pin counted with the tile's
own insertion, the registers behind one gate, the registers of one leaf
buffer) with delay buffers, judged on global routes.

The clock figures below come from the final layouts, the tile's from
runs/tile_route_1.rst and the block's from flat timing at SS with all
seven tiles' netlists and sign-off parasitics (runs/release_3.rst).
The flat session counts the port budgets from the mean clock arrival of
the top's own registers, which the top's sign-off session takes and
doc/integration.rst gives the integrator. Taken over every flop of the
block, the mean would lie 48 ps later at SS and move every port budget
with it (runs/flat_timing_1.rst).

=========================================  =================  =========  =========
Item                                       Measured           Plan       Limit
=========================================  =================  =========  =========
Pin to tile clock pins, late, SS           363.9 to 394.0 ps  380 ps
Tile pin to flop, final tile, mean, max    143.0, 151.8 ps    220 ps
Top registers, late arrival, SS            522.1 to 572.3 ps
Insertion delay, any flop, SS              599.9 ps (tile 5)  600 ps     650 ps
Skew within a tile, SS                     20.9 ps            50 ps      60 ps
Skew across the block, SS                  77.8 ps            100 ps     120 ps
=========================================  =================  =========  =========

The sink groups were balanced to between 520.6 and 546.1 ps with 230 delay
buffers (the tree stage's log of release 1.2). The balance pads a group by
the nearest whole number of delay buffers and leaves one that lacks less
than half a buffer, and the register and gate trees have leaves of up to
32 sinks, since each leaf is a group of its own (runs/top_place_7.rst,
section 3). On the sign-off extraction tile 5 is the latest, at 599.9 ps,
50.1 ps under the limit. The tile pins' arrivals are the tiles' earliest
flops less the tile's own earliest pin-to-flop delay at SS, 185.0 ps.

10.2 Power grid
---------------

The tile grid has M1 and M2 rails and M5 and M6 straps, with supply pins on
M6. The top has M1 and M2 rails, M5 straps at 4.32 um and M6 straps at the
10.8 um mesh pitch in its bands and channels, and M7, M8 and M9 straps at
10.8 um over the whole block. M7 joins the tiles' M6 pins, and the block's
supply pins are its M9 straps. The block is fed at flip-chip bump pads on
M9, 16 um wide at a 50 um pitch for each rail, with the two rails on a
checkerboard. The 453.6 x 345.6 um outline holds 126 pads of each rail, fed
at 567 VDD and 546 VSS points on the M9 straps under the pads
(runs/top_place_6.rst). The IR drop limit of 3% per rail is shared as 1.0%
in the tile and 2.0% at the top.


11. Derivation of Sizes and Margins
===================================

11.1 Tile outline
-----------------

The tile outline follows from the synthesized tile (48,095 cells, 7,688 um2,
13,154 flops, runs/tile_place_5.rst). Each flop swapped for its scan twin
adds 0.0729 um2, so the scan netlist holds 8,647 um2. At 68% with a 5% area
margin it needs ``8,647 / 0.68 * 1.05 = 13,352 um2`` of core.

With 1.08 um of core margin on each side, a width of 97.2 um (18 strap
pitches of 5.4 um) leaves 95.04 um of core and needs 140.5 um of core
height. The next strap pitch above that is 145.8 um (27 pitches), which
gives 95.04 x 143.64 = 13,652 um2 of core, 63.3% for the scan netlist and a
7.4% margin over 68%. The routed tile uses 67.2% of it
(runs/tile_route_1.rst).

The plan's 88 x 82 um tile was sized for about 4,500 um2 of cells and
9,000 flops. The RTL holds 13,154 flops, mainly in the bank queues, slot
queues and buffers, and the tile came out 1.85 times the planned cell count
(runs/synthesis.rst, section 2).

11.2 Block outline and channels
-------------------------------

The block width is the west band and four tile pitches, each a column
channel and a tile. The height is the south band, two tiles and one
channel.

* width: ``14.3 + 4 * (11.664 + 97.2) = 449.8 um``
* height: ``38.9 + 2 * 145.8 + 11.832 = 342.3 um``

The tile halo and the core margin at the east and north edges take the
rest of the 453.6 x 345.6 um outline. Both sides are whole multiples of the 10.8 um mesh pitch, and the ratio is
1.31:1, near the specification's 1.3:1. The channels are the largest gaps
under the specification's 12 um maximum that keep every tile origin on the
common grid of the routing tracks. The routed top's cells take 5,697 um2
of 36,892 um2 of rows (15.4%), so the area margin is far above 5%. The
routed top has no router DRC violation, and the sign-off deck none either
(runs/top_route_4.rst, runs/make_signoff_2.rst).

11.3 Clock budget
-----------------

The farthest clock pin is that of tile 6, in row 1 and column 2. The plan
gave the trunk 380 ps and the tile's own tree 220 ps, which left 50 ps of
the 650 ps cap for placement and extraction. The balance of the top's
groups holds every tile pin near the latest top register group, so the tile
pins arrive at 351.1 to 391.0 ps and the final tile's own tree adds
151.8 ps at most. Flat timing gives 598.2 ps to the latest flop, 51.8 ps
under the cap (section 10.1).

11.4 IR drop
------------

The drops of the two levels add, because a tile's cells are fed through its
own grid from the top's mesh. The top takes 2.0%, because its mesh carries
the current of all seven tiles from the bumps to the tiles' M6 pins. The
tile takes 1.0% from its M6 pins to its cells. Together they use the whole
3% per rail, so neither share can grow without shrinking the other. The
sign-off command's static analysis gives 0.36% (VDD) and 0.38% (VSS) in
the tile, fed at its M6 pins, and 0.77% and 0.81% at the top, fed at the
bump pads' points on M9 (runs/make_signoff_2.rst),
so the worst rail drops 1.19% in all.

11.5 Throughput
---------------

Throughput counts multiply-accumulates of nonzero pairs over the peak of
16 per tile and cycle, from the first operand handshake to the last drain
beat. The sustained workload is a 3x3 stride-1 layer with 256 input
channels and four kernels, dense nonzero weights, one step on each tile,
40% of activations nonzero at random, ``F = 504`` and ``PHASE = 42``. The
plan's budget for twelve tiles is built from the following factors.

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
of 2,304 tuples takes about 7,300 cycles. With seven tiles the step flushes
take 112 drain cycles instead of 192. The measured figures are given below.

=================================  ===========  =======  ================================
Run                                Utilization  Tiles    Record
=================================  ===========  =======  ================================
Reference model, seed 1            82.61%       12       runs/model.rst, section 3
Reference model, seeds 1 to 6      80.59% to    12       runs/model.rst, section 3
                                   82.75%
Testbench, ``+test=workload``      81.57%       12       bench run on the twelve-tile RTL
Testbench, ``+test=workload``      84.23%       7        runs/bench_1.rst, runs/bench_2.rst
=================================  ===========  =======  ================================

All exceed the specification's 75%. The testbench's workload run prints
``FIGURE mac_utilization_pct``, and the sign-off command records it.

11.6 Cell and area budget
-------------------------

The plan's budget was 12 x 27,000 + 20,000 = 344,000 cells. The measured
counts per level are given below.

===================  ===================================  ====================================
Item                 Tile                                 Top
===================  ===================================  ====================================
Cells, planned       27,000                               20,000 own
Cells, synthesized   49,947 (synth-2)                     15,062 at 7 tiles (synth-n7),
                                                          16,141 after the drain merge
                                                          change (synth-n7b)
Cells, routed        52,196 (runs/tile_route_1.rst)       28,898 with the clock tree and hold
                                                          cells (runs/release_3.rst)
Cells, limit         54,000                               40,000
Cell area            7,909.5 um2 synthesized,             2,989.1 um2 synthesized (synth-n7b)
                     9,235 um2 routed
IR drop share        1.0%                                 2.0%
Routing layers       M1 to M6                             M1 to M7
SLVT share           7.2% routed                          4.6% routed (runs/release_3.rst)
===================  ===================================  ====================================

Synthesis figures are from runs/synthesis.rst and runs/runs.csv. The SLVT
limit is 32% of cells at either level. The cell limits bound the
synthesized cells without buffers and ties, which the sign-off command
counts as 48,095 in the tile and 16,145 in the top. With the routed top,
the block holds 7 x 52,196 + 28,898 = 394,270 cells, 15% over the planned
344,000. The tiles' own growth from synthesis makes most of the excess, and
1,849 of the top's cells are hold cells (section 8).


12. Spare Cells
===============

Both levels carry spare cells from release 2.0 on, so that a late fix can
be made in the metal layers alone. They stand in clusters, each able to
build a fix of four registers and about sixteen gates, which is the ratio
of ECO 1 (98 registers and 459 gates, section 13). Spare cells are counted
apart from the design's cells in every cell count of this document, the
flow's reports and the project's checks.

12.1 Mix
--------

The mix follows the changes that late fixes of each level are likely to
need: bank, tag, pacing and flush control in the tile, and register
decode, status and control in the top. Each cluster also holds its tie
cells. The cells of one cluster are listed below (all LVT).

==================  ====  ====  ==============================================
Cell                Tile  Top   Use
==================  ====  ====  ==============================================
``SDFHx1``          4     4     registers, with scan
``NAND2x1``         4     4     decode, enables
``NOR2x1``          4     4     decode, flags
``INVx1``           4     4     polarity
``NAND3x1``         1     2     address decode
``AOI21x1``         2     2     enables, hit selects
``OAI21x1``         2     2     enables, flags
``AOI22x1``         1     1     read data and hit selects
``OAI22x1``         0     1     read data selects
``XNOR2x1``         3     1     tag and index compares, counter bit
``XOR2x1``          1     1     compares, counter bit
``BUFx2``           2     2     short legs
``BUFx4``           1     1     a long leg out of the cluster
``TIELOx1``         6     6     input ties
Cells               35    35
==================  ====  ====  ==============================================

12.2 Amount and placement
-------------------------

Each level holds about 1% of its own placed cells as spares. The tile has
15 clusters on a grid of three columns by five rows over its core, and the
top 8 clusters: six along the middle of the south band and two in the west
band, at a quarter and three quarters of its height. The placement step
(``spares.tcl`` of each level, after global placement and the scan stitch)
puts each cluster in four rows at the nearest place to its grid point where
its whole bounding box lies on free sites, away from fixed cells, tiles and
placement blockages. So no cluster covers a scripted slice register in the
tile, and none stands in a channel between tiles at the top, whose soft
blockages count as taken. The cells are fixed at once, and legalization
moves the design's cells off them. The counts of the release 2.0 layout
(runs/spares_1.rst) are given below.

=========================  ==================  ==================
Item                       Tile                Top
=========================  ==================  ==================
Clusters                   15                  8
Spare cells                525                 280
Design cells, routed       52,781              30,742
Share                      0.99%               0.91%
Spare cell area            64.7 um2            34.2 um2
Largest move from grid     4.9 um              0.0 um
=========================  ==================  ==================

The tile's utilization counts the spare cells as cells. It is 65.7% at
placement and 68.0% routed, within the floorplan check's bound of 70%.

.. image:: images/galago_tile_spares.png
   :width: 300

The routed tile is shown above with its clusters highlighted
(``make doc/images/galago_tile_spares.png``).

12.3 Reach
----------

A fix through one cluster is a path from a register to the cluster, through
up to four of its gates, and on to a register. Its first leg is driven by
the source register's ``QN`` (an x1 output, 5.8 kohm at SS) and its last
by the cluster's ``BUFx4`` (1.3 kohm), both unbuffered on the level's two
upper signal layers. The reach is the length of each leg at which the
path still fits in the 833 ps period and the x1 driver stays within its
46.08 fF load limit. The budget at SS is derived below, from the kit's
Liberty tables and the flow's layer resistance and capacitance.

=====================================  ============  ============
Item                                   Tile          Top
=====================================  ============  ============
Layers of the legs                     M5, M6        M6, M7
Wire resistance, capacitance per um    15.6 ohm,     12.2 ohm,
                                       0.174 fF      0.162 fF
Clock to ``QN`` of ``SDFHx1``          55 ps         55 ps
Four gates at 3 fF                     120 ps        120 ps
``BUFx4`` at light load                28 ps         28 ps
Setup, slow input slew                 45 ps         45 ps
Setup uncertainty, 5% derate           62 ps         62 ps
Left for the two legs                  523 ps        523 ps
Leg length at the 46 fF limit          259 um        278 um
Two legs at that length                502 ps        472 ps
Reach (``spare_reach``)                255 um        275 um
=====================================  ============  ============

The load limit binds at both levels. A leg is counted as the Manhattan
distance from a register's centre to the centre of the cluster's bounding
box. Any cluster reaches the whole tile, so the tile's grid only keeps a
fix's wires short. At the top the farthest register is a tile reset
register in the channel beside tile 6.

=========================  ===================================  ===================================
Item                       Tile                                 Top
=========================  ===================================  ===================================
Farthest register          33.8 um                              259.4 um (``tile_rst_n[6]``)
Registers beyond reach     0 of 13,154                          0 of 7,330
=========================  ===================================  ===================================

12.4 Connections
----------------

Every spare input is tied low through a ``TIELOx1`` of its own cluster, and
each tie cell holds at most 12 inputs, the inputs of the cells that follow
it in the cluster's rows, so that each tie net stays within about a quarter
of the cluster. Outputs are left open. A spare flop's ``D``, ``SI`` and
``SE`` are tied, its ``QN`` is open, and its ``CLK`` is a sink of the clock
tree from the start: the tile's flops hang on ungated leaves of ``clk``,
and the top's on the band registers' taps of ``clk``, except cluster 0 of
the top, beside the AHB-Lite slave, whose flops are on ``hclk``. The tree
builder balances them with the other sinks.

A fix that uses a spare flop cuts its ``D`` from the tie net and joins it
to the fix's cone. ``SE`` joins the scan enable net of the nearest
functional flop, and ``SI`` and ``QN`` are spliced into the chain of the
flop's clock at the hop that adds the least wire, as in ECO 1. The flop
keeps its clock leaf. A register that needs a gated clock takes the gated
leaf net instead, and a synchronous reset is built from the cluster's
gates, since ``SDFHx1`` has no reset. A spare gate is used by cutting its
inputs from the tie net and joining its output.

The spare gates, tie cells and tie nets are marked dont_touch at placement,
and the flops once the clock tree is built, because the tree builder will
not take a sink that it may not touch. Being fixed, they keep their sites
through repair, the clock tree, the hold ECO and fill, which the flow's
fixed-site check confirms on the final layout.

12.5 Checks
-----------

The floorplan check (``scripts/check_floorplan.py``, in CI) measures on the
placed DEF of each level: the share against ``spare_share`` (0.8% to
1.5%), each cluster's mix, every spare input on its own cluster's tie net,
the tie fan-out against ``spare_tie_fanout``, open outputs, clocked flops,
the reach against ``spare_reach``, no slice register inside a cluster and
no spare cell in a channel, and fixed placement. Its test
(``tests/floorplan/test_spare_checks.py``) sees it fail on four bad copies
of each level's DEF. Spare flops are kept off the scan chains, and the scan
shift check and the floorplan check count them apart from the functional
flops, every one of which is still on a chain. The sign-off command needed
no new entry for the spare cells.


13. ECOs
========

Release 1.3 added DRAIN_STALLS (section 5.1) to the signed-off 1.2 layout by
a functional ECO (runs/eco_1.rst). Release 2.0 takes the register into the
RTL and the testbench after the RTL freeze, because release 1.3 had already
added it to the block, and lays both levels out again with spare cells
(section 12). The sections below keep ECO 1 as it was made. Release 1.3
still builds from its commit, ``50d5ae2`` (``make eco``).

Release 2.1 is release 2.0 with ECO 2, a fix in the metal layers alone
that drives ``irq`` from a register built of spare cells (sections 13.5 to
13.8, runs/eco_2.rst). Release 2.0 builds from its commit, ``75bb80f``, and
release 2.1 from ``4ff4e2a`` with ``make eco``. From release 3.0 the change
of ECO 2 is part of the RTL (section 9.3), and the top of each grade is
laid out from those sources. Sections 13.5 to 13.8 keep ECO 2 as it was
made.

A later fix starts, as ECO 1 did, from the frozen netlist and one
synthesized from the changed sources. ``make eco-differences`` lists the
register inputs and output ports whose function differs, and
``make eco-cones`` lists the registers and gates that the layout must gain
(``eco/README.rst``). A metal-only fix then maps them onto the spare
clusters within reach (section 12.3), from the list that each level's final
stage writes (``make spares``).

ECO 1 kept the tiles, the outline, the pins, the power grid and the clock
tree's own cells of 1.2.

13.1 ECO 1 change
-----------------

The sequencer registers ``drain_valid & !drain_ready`` once and counts it
while the layer's cycle counter counts, in two 16-bit halves with a carry
register, as CYCLES is counted (section 5.2). The count is held in
``stalls_result`` when the layer finishes, and ``config_cdc`` copies it
into ``stalls_held`` on the fabric side in the cycle in which DONE is set.
``ahb_regs`` maps ``stalls_held`` at 0x038. The change adds 98 registers
(66 on ``clk``, 32 on ``hclk``) and changes the read data and the address
decode of the AHB-Lite slave. No other register's next state and no other
output changes, which an equivalence run of the 1.2 and the patched
netlists proves.

13.2 ECO 1 cells and placement
------------------------------

The ECO copies the 98 registers and the 459 gates of their fan-in cones
and of the changed read data and decode cones from the patched netlist,
and removes the 102 gates of the 1.2 cones that are left without a load.
It shares no gate of the 1.2 layout, so that no loaded 1.2 net takes new
loads, and connects only to register outputs, port buffers and tile pins.
Every 1.2 cell stays in place. The new cells stand in the south band, in
the free sites of the region from x = 0 to 130 um and y = 18 to 54 um
beside the AHB-Lite slave, the sequencer and the drain merge
(doc/images/galago_pea_eco_region.png).

13.3 ECO 1 clock and scan
-------------------------

Each new flop hangs on the leaf of the nearest flop whose clock reaches it
through buffers alone, so that it joins no gated branch, and a leaf takes
new flops up to 40 sinks. The ``clk`` flops went to nine leaves of the
band's register tree and the ``hclk`` flops to three leaves of the
``hclk`` tree. The new flops are scan flops and take the scan enable of
their nearest neighbour. The flops of each clock form one segment, ordered
by nearest neighbour, which enters that clock's chain at the hop that adds
the least wire. Chain 14 grows from 3,524 to 3,590 flops and chain 16 from
183 to 215, and no chain ends on a synchronizer's first stage.

13.4 ECO 1 crossing
-------------------

``stalls_result`` is held data from ``clk`` to ``hclk``, held on the compute
side while the done request is high and taken on the fabric side only on
the synchronized request, as ``cycles_result``. It is listed as a qualified
crossing in the top's sign-off configuration, and its paths are bounded to
0.8 ns by the SDC's bound between the two clocks, which needed no change.

13.5 ECO 2 fault
----------------

In release 2.0, ``irq`` is the AND of the ``hclk`` registers DONE and
IRQ_EN, taken to the port through a gate and two buffers. An interrupt
controller that samples ``irq`` on another clock sees the AND between the
two registers' outputs. In the start sequence of doc/interface.rst, a layer
ends while IRQ_EN is 0 and software polls, so DONE stays 1. Software then
writes CTRL with START and IRQ_EN set. On that ``hclk`` edge DONE falls and
IRQ_EN rises, and the AND can pulse for the difference of the two
clock-to-output times and their skew. A receiver can take the pulse as an
interrupt for the layer that has only just started.

13.6 ECO 2 change
-----------------

``ahb_regs`` gains ``irq_q``, an ``hclk`` register loaded with the next
states of DONE and IRQ_EN, and ``irq`` is its output. At every ``hclk`` edge
``irq`` holds the value of release 2.0, and it changes only at a register's
output. In release 2.1 the change came as patches to a copy of the
sources (``eco/patches``), so that the same sources still built release
2.0. Release 3.0 takes it into ``rtl/ahb_regs.sv`` and the testbench.
``make eco-differences`` finds one changed endpoint, the port ``irq``, and
one new register. The next states of DONE and IRQ_EN already stand in the
2.0 layout as the ``D`` nets of their registers, which are on ungated
leaves of ``hclk`` and carry the synchronous reset. The fix therefore needs
one spare ``SDFHx1`` and one spare ``NAND2x1``, whose output loads the
flop's ``D``, so that the flop's ``QN`` is the AND. ``make eco-cones``
lists 30 gates for the new register's cone because it copies the patched
netlist's own next-state logic, which the fix does not need.

13.7 ECO 2 cells and wiring
---------------------------

The ECO stage (``eco/irq_register.tcl``) finds every object by query. It
walks back from the port through buffers to the first gate, the 2.0 AND
(``_18736_``, a ``NOR2`` of the two registers' ``QN``), and checks that
its inputs are those registers. The cluster is chosen from the spare list
of the 2.0 top by the distance from its centre to both registers and to
the ``irq`` pin, among the clusters that hold a free flop on ``hclk`` and a
free ``NAND2``. Only cluster ``c00`` has flops on ``hclk``, and it is also
the nearest, at 106.6 um in total, against 287.7 um for ``c06``. The
connections made are listed below.

============================  ==========================================================
Pin                           Connection
============================  ==========================================================
``spare_c00_nand23/A``        next DONE, the ``D`` net of ``u_ahb_regs.status_done``
``spare_c00_nand23/B``        next IRQ_EN, the ``D`` net of ``u_ahb_regs.irq_enable``
``spare_c00_nand23/Y``        new net ``eco2_irq_next_n``
``spare_c00_sdfh3/D``         ``eco2_irq_next_n``
``spare_c00_sdfh3/QN``        the net that the AND drove, to the port's buffers
``_18736_/Y``                 cut, the gate stays in place with its output open
============================  ==========================================================

No cell is added, removed, moved or resized, and fill stays. Only the
changed nets are routed. Every other signal net is held as fixed wiring in
the routing session, and the routed nets are spliced into the 2.0 DEF
(``eco/splice_nets.py``). The changed nets route on M2 to M4, the layers
that their 2.0 wires already took, so that M5 to M9 and their cuts keep
every shape of release 2.0.

13.8 ECO 2 clock, reset and scan
--------------------------------

The flop keeps its clock leaf, ``clknet_leaf_3_hclk``, as section 12.4
asks. It needs no reset gate, unlike the rule of section 12.4, because both
``D`` nets that it reads hold the synchronous reset: with ``hresetn`` low
both next states are 0, the ``NAND2`` gives 1 and ``QN`` gives 0. ``SE``
joins the scan enable net of the nearest functional flop, 2.0 um away. The
flop enters chain 16, the ``hclk`` chain, at the hop that adds the least
wire, 11.1 um, between ``u_config_cdc.cycles_held[5]`` and
``u_config_cdc.latency_held[4]``. Its ``SI`` takes the net of the second
flop's ``SI``, and that ``SI`` moves to the flop's ``QN``. Chain 16 grows
from 215 to 216 flops (``scan_chains.txt`` of the ECO top), and no hold
buffer was needed on the new paths (runs/eco_2.rst). The spare list of the
ECO top marks the two cells used.


14. Speed Grade at 1.375 GHz
============================

14.1 Grade
----------

Release 3.0 adds a second grade of the block with ``clk`` at 1.375 GHz
(727 ps), twice the 687.5 MHz command clock of LPDDR5-5500, so that an SoC
with that memory keeps one PLL for the core and the memory system. ``hclk``
stays at 400 MHz. The grade is a drop-in part: the same function, ports,
outline, pins and pin order, supply pins and hand-off set as the 1.2 GHz
block, so that the neural core can take either macro in the same slot. Its
levels are ``galago_tile_1375`` and ``galago_pea_1375``, with their own
constraints per mode, design files, flow settings, power window and
sign-off configurations. Every other target of the specification holds in
the same units at both grades.

Both grades build from one source tree and one testbench. ECO 2 entered the
sources and the testbench first (section 9.3), and the testbench was then
locked for the grade. An RTL change for the grade needs a report, a review
finding or a failing test, and goes into the common sources, so that the
1.2 GHz grade is laid out again with it. It must keep each bank's
read-modify-write in one cycle and the latency within 9 cycles, and pass
the locked testbench. Release 3.0 holds both grades from
one commit: the 1.2 GHz tile, unchanged unless an RTL change reaches it, a
1.2 GHz top laid out from the sources with ECO 2 in them, and the 1.375 GHz
tile and top. Their figures are given in runs/release_7.rst, and the trial
tile and first placed top of the grade in runs/grade_1375.rst.

14.2 Tile budgets
-----------------

Every tile port is registered on both sides and keeps 400 ps of the period
outside the tile, as at 1.2 GHz, so the whole 106 ps of the shorter period
falls inside the tile. The loop's budget is the period less the setup
uncertainty, the capture flop's setup and the launch flop's clock-to-output
(about 45 and 55 ps for ``SDFHx1`` at SS, section 12.3). The clock figures
are those of section 11.3, with the release 2.0 layout's flat figures
(runs/release_5.rst). The tile's budgets at both grades are given below, in
ps.

============================================  =============  =============
Item                                          1.2 GHz        1.375 GHz
============================================  =============  =============
Period                                        833            727
Port delay outside the tile                   400            400
Register to pin inside, less 20 uncertainty   413            307
Accumulate loop, logic and wires              about 713      about 607
Accumulate loop slack                         +36.8          about -69
Clock pin to tile pin, plan                   380            380
Tile pin to flop, plan                        220            220
Insertion cap, left at release 2.0            650, 39        650
Skew within a tile, cap                       60             60
Skew across the block, cap, left at 2.0       120, 25        120
Clock latency, head to entries                n/a            at most 20
============================================  =============  =============

The loop slack at 727 ps is the 1.2 GHz tile's +36.8 ps less 106 ps, an
estimate until the trial tile is placed. The worst path is the accumulate
loop (a head's registered hit vector, the entry select, the 24-bit add and
the write). Its port paths run from a register straight to the pin, and
their budget counts from the mean clock arrival of the tile's registers,
so the 307 ps inside hold a flop's clock-to-output and its wire to the
pin.

14.3 Tile levers
----------------

The entry update (``entry_sum_q`` through the select and the add back to
itself) is a register's loop onto itself, which no clock latency can help.
Its slack at 727 ps is therefore measured first, at the first placed tile,
because it bounds every lever but the RTL. The tile's rows are full at 68%,
so the levers that add no area come first. They are used in the order
below.

#. SLVT of the same footprint on the loop and on the queue's next-head tag
   compare, within the 32% cap (the 1.2 GHz tile uses 8.4%).
#. The slice pitch and the order of the loop's cells in the scripted
   placement.
#. Synthesis at the grade's period, and sizing, with area recovered on
   paths that have slack.
#. Clock latency between head registers and bank entries, at most about
   20 ps, and never on a register's own loop. Only 39 ps of the 650 ps
   insertion cap and 25 ps of the 120 ps skew cap are left, and delayed
   entries take time from the victim paths to ``drain_pack``.

A trial synthesis and placement at 727 ps in the 1.2 GHz outline decides
before any routing whether the tile fits. If it does not, the RTL changes
within the one-cycle loop, under the rules of section 14.1.

14.4 Tile area
--------------

The outline is fixed, so the grade's tile takes 68% of the same
13,651.5 um2 of rows, which is at most about 9,283 um2 of cells, spare
cells included. The 1.2 GHz tile of release 2.0 holds 9,284.3 um2 (68.0%,
runs/release_5.rst), so any cell area that a lever adds must be recovered
elsewhere in the tile.

14.5 Top budgets
----------------

The external delays of the block's ports are fixed in ps, so the top's own
share of every ``clk`` port path falls by the full 106 ps. Only the ``clk``
scan ports, whose budget is 40% of the period, get 43 ps of it back. The
shares are the period less the external delay and 20 ps of uncertainty.
The top's budgets at both grades are given below, in ps.

============================================  =============  =============
Item                                          1.2 GHz        1.375 GHz
============================================  =============  =============
Lanes and weight port, external               320            320
Lanes and weight port, share inside           493            387
Drain ports, external                         360            360
Drain ports, share inside                     453            347
``clk`` scan ports, external                  334            291
``clk`` scan ports, share inside              479            416
AHB-Lite and ``irq`` on ``hclk``, external    1,100          1,100
Crossing bound                                800            700
Row-crossing miss that adds a stage           n/a            36
============================================  =============  =============

The path classes that miss at 727 ps are estimated below from the
1.2 GHz figures, by taking 106 ps from each slack (63 ps for the scan
port, whose budget also falls). Tile 5's drain bit 234 is read from the
release 2.0 top's sign-off, and without the detour from the release 1.3
top, whose worst path was elsewhere (runs/spares_1.rst). The ports are read
from the views of release 2.1 (doc/integration.rst, section 4.2).

==================================================  ==============  ==============
Path class                                          1.2 GHz slack   727 ps, about
==================================================  ==============  ==============
Tile 5's drain bit 234 to the drain merge           +24.1           -82
The same, without its repair detour                 +52.1 or more   -54 or better
``drain_ready`` (to the skid counter)               +34.1           -72
Functional ``scan_out``                             +59.2           -4
==================================================  ==============  ==============

The top's time comes from three places:

* The tile keeps at least 400 ps outside its ports (section 14.2), so the
  cut stays inside the tile and does not move onto the top's paths.
* The drain merge's input registers are clocked as late as the tiles'
  registers, within the insertion and skew caps, so that the paths from
  the tiles' drain pins gain the difference between that arrival and the
  top's own.
* The skid counter and each chain's last flop stand beside their pins.

If a class of row-crossing paths (the drain from row 1, the pacing ready or
the weight broadcast) still misses by more than 5% of the period (36 ps) at
the first placed top with these in, that class gains one register stage in
the common RTL. The skid and credit depths are then derived again for the
longer round trip with the reference model, and the workload's figure is
measured again.

14.6 Resets, power and IR drop
------------------------------

The compute reset event's bound on the time from which COMPUTE_RESET reads
0 holds with ``rst_n`` low for at least 8 ``clk`` cycles at 1.2 GHz and 10
at 1.375 GHz, because one ``hclk`` cycle is 3.44 ``clk`` cycles at the
faster clock (doc/interface.rst, section 8.2).

Power rises with the clock, by about 15% at the same work per cycle, and
the static IR drop rises with it. The release 2.0 drops of 0.83% at the
top and 0.41% in the tile would become about 0.95% and 0.47%, within the
2.0% and 1.0% shares. These are estimates. The power window of the grade's
top is the sustained layer of its own workload run at 727 ps, from 84.3 to
5,641.5 ns. That run reads 84.23% utilization, as the 1.2 GHz run does.
