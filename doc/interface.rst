.. ----------------------------------------------------------------------------
.. interface.rst : Galago-PEA ports, formats, handshakes and registers
.. ----------------------------------------------------------------------------

====================================
Galago-PEA Interface Specification
====================================


1. Block Ports
==============

``galago_pea`` has one parameter, ``N_TILES`` (6 to 12), which is 7 in the
built block. Its compute ports are on ``clk``, its AHB-Lite slave and
``irq`` are on ``hclk``, and the two clocks are asynchronous. The block is
built in two speed grades, with ``clk`` at 1.2 GHz or 1.375 GHz and the same
ports, registers and cycle behaviour. The ports are
listed below, with ``SCAN_CHAINS = 2 * N_TILES + 3``. At seven tiles there
are seven activation lanes (``act_data`` is 448 bits) and 17 scan chains.

===============  ===  ============  =====  ====================================================
Port             Dir  Width         Clock  Function
===============  ===  ============  =====  ====================================================
``clk``          in   1                    compute clock, 1.2 GHz or 1.375 GHz by grade
``rst_n``        in   1             async  compute reset, active low
``hclk``         in   1                    fabric clock, 400 MHz
``hresetn``      in   1             hclk   fabric reset, active low, synchronous
``act_valid``    in   N_TILES       clk    one bit per lane
``act_ready``    out  N_TILES       clk    one bit per lane, registered
``act_data``     in   64 * N_TILES  clk    lane ``t`` on bits ``64t + 63 : 64t``
``wgt_valid``    in   1             clk    weight tuple valid
``wgt_ready``    out  1             clk    registered
``wgt_data``     in   64            clk    one weight tuple
``drain_valid``  out  1             clk    registered
``drain_ready``  in   1             clk    ends at a register
``drain_data``   out  256           clk    eight 32-bit sum slots, registered
``drain_tile``   out  4             clk    source tile of the beat, registered
``drain_last``   out  1             clk    last beat of a tile's step, registered
``hsel``         in   1             hclk   AHB-Lite slave select
``haddr``        in   12            hclk   byte address
``htrans``       in   2             hclk   transfer type
``hwrite``       in   1             hclk   write when high
``hsize``        in   3             hclk   transfer size, only 2 (word) is supported
``hwdata``       in   32            hclk   write data
``hready``       in   1             hclk   previous transfer complete
``hrdata``       out  32            hclk   read data
``hreadyout``    out  1             hclk   transfer complete
``hresp``        out  1             hclk   ERROR when high
``irq``          out  1             hclk   level, STATUS.DONE and CTRL.IRQ_EN, registered
``scan_en``      in   1             both   scan shift enable, also the clock gates' test enable
``scan_in``      in   SCAN_CHAINS   both   scan chain inputs
``scan_out``     out  SCAN_CHAINS   both   scan chain outputs
===============  ===  ============  =====  ====================================================

Chains ``2t`` and ``2t + 1`` are the two chains of tile ``t``. Chains
``2 * N_TILES`` and ``2 * N_TILES + 1`` are the top's own ``clk`` chains,
and chain ``2 * N_TILES + 2`` is the top's ``hclk`` chain. In the RTL the
top's own ``scan_out`` bits are tied low and the tile scan ports connect
straight to the top ports.


2. Tile Ports
=============

The ports of ``galago_tile`` are the pins of the hardened tile. The tile has
no parameters and one clock. Every input is captured by a register in the
tile and each output comes from a register. The ports are listed below.

=================  ===  =====  ====================================================
Port               Dir  Width  Function
=================  ===  =====  ====================================================
``clk``            in   1      compute clock
``rst_n``          in   1      synchronous reset, active low, registered by the top and again in the tile
``scan_en``        in   1      scan shift enable
``scan_in``        in   2      scan chain inputs
``scan_out``       out  2      scan chain outputs, tied low in RTL
``cfg_kernel3``    in   1      1 for 3x3, 0 for 1x1
``cfg_chunk``      in   9      ``F``, tuples per chunk (1 to 511)
``cfg_first``      in   9      tuples in the first chunk of each step (1 to 511)
``act_valid``      in   1      activation beat, sent only with a credit
``act_data``       in   64     activation beat
``act_credit``     out  1      one pulse per beat freed from the lane buffer
``wgt_valid``      in   1      weight tuple, sent only with a credit
``wgt_data``       in   64     weight tuple
``wgt_step_last``  in   1      the tuple is the last of a step
``wgt_credit``     out  1      one pulse per tuple freed from the weight buffer
``drain_count``    out  6      running count (mod 64) of committed drain beats
``drain_grant``    in   1      one pulse per beat the top takes
``drain_valid``    out  1      one beat for each grant
``drain_data``     out  256    drain beat
``drain_last``     out  1      last beat of a step flush
``bank_update``    out  1      some bank entry was written in the previous cycle
=================  ===  =====  ====================================================

The settings inputs are held stable while the tile has work.


3. Beat Formats
===============

3.1 Activation beat
-------------------

An activation beat carries one group of up to four nonzero values of one
input channel in one 7x4 pixel tile. A pixel index is ``x + 7y`` with ``x``
from 0 to 6 and ``y`` from 0 to 3. The fields are given below.

=======  ==========================================================
Bits     Field
=======  ==========================================================
31:0     values 0 to 3, signed INT8, value ``i`` on bits ``8i + 7 : 8i``
36:32    pixel index of value 0 (0 to 27)
40:37    zero run before value 1
44:41    zero run before value 2
48:45    zero run before value 3
50:49    number of valid values minus one
51       last group of this channel for the current tuple
52       empty channel
63:53    zero
=======  ==========================================================

The pixel of value ``i`` is the pixel of value ``i - 1`` plus the run before
value ``i`` plus one. Values and runs beyond the count are set to zero by the
source and ignored by the tile. A zero run longer than 15 cannot be coded,
so the source starts a new group. An empty beat has bits 52 and 51 set and
carries no values, but still consumes the tuple, and the tile treats it as
last whatever bit 51 holds. A pixel beyond 27 is a source error that is not
checked, and the result is undefined.

3.2 Weight beat
---------------

A weight beat carries one tuple, which holds one weight of each of four
kernels at one tap and channel. The fields are given below.

=======  ==========================================================
Bits     Field
=======  ==========================================================
11:0     kernel 0, ``{tap[3:0], value[7:0]}``
23:12    kernel 1
35:24    kernel 2
47:36    kernel 3
51:48    kernel valid mask, bit ``k`` for kernel ``k``
63:52    zero
=======  ==========================================================

The tap is ``3r + s`` for row ``r`` and column ``s`` of a 3x3 kernel, and 0
for a 1x1 kernel. A zero weight is sent as invalid. Every valid kernel of a
tuple carries the same tap, and a tuple with different taps is a source
error whose result is undefined.

3.3 Drain beat
--------------

A drain beat carries eight slots. Slot ``j`` lies on bits ``32j + 31 : 32j``
and holds an entry of bank ``8 * kernel + j``, in the format below.

=======  ==========================================================
Bits     Field
=======  ==========================================================
23:0     sum, signed
26:24    tag (0 to 6)
28:27    kernel
30:29    zero
31       valid
=======  ==========================================================

The slot carries footprint position ``8 * tag + j`` of that kernel in the
tile's current step, with positions as defined in doc/plan.rst, section 2.3.
A slot with valid 0 is all zero. Eviction beats can mix kernels across
slots.

3.4 Flush beats
---------------

A flush sends 16 beats. Beat ``b = 4k + e`` (kernel first, then entry) holds
in slot ``j`` entry ``e`` of bank ``8k + j``, with the valid bit of that
entry. A flush leaves all banks of the tile empty. A chunk flush has
``drain_last`` low on all 16 beats. A step flush has ``drain_last`` high on
beat 16 only, which is the tile's final beat of that step.


4. Handshakes
=============

4.1 Operand ports
-----------------

A lane, the weight port and the drain each transfer a beat at a ``clk`` edge
at which their valid and ready are both high. ``act_ready`` and
``wgt_ready`` come from registers and do not depend on the valid inputs of
the same cycle. A beat offered while ready is low is not taken and stays
with the source, which may change or withdraw a beat that has not been
taken.

The weight port carries the tuples of a layer in the order steps, taps,
channels (one tuple per tap and channel). For each tuple, lane ``t`` carries
that channel's groups of tile ``t`` in increasing pixel order with the last
one marked, or one empty beat. Beats and tuples may arrive in any relative
timing.

4.2 Drain port
--------------

Once ``drain_valid`` is high it stays high, with the beat unchanged, until
the beat is taken. The only exception is a compute reset, which withdraws
the beat. ``drain_ready`` may change in any cycle. ``drain_tile`` gives the
source tile of each beat, and ``drain_last`` marks the final beat of each
step of that tile. A layer ends after ``STEPS`` beats with ``drain_last``
from every enabled tile.

4.3 Tile credits
----------------

After reset the top holds 8 activation credits (``LANE_DEPTH``) and 16
weight credits (``WEIGHT_DEPTH``) for each tile. It spends one for each
beat or tuple it sends and regains one for each ``act_credit`` or
``wgt_credit`` pulse. The tile holds each beat and tuple sent under a
credit, and has no ready. An activation credit returns when a beat moves
from the lane buffer into the decoder's group register, so the tile holds
up to nine beats. A weight credit returns when a tuple leaves the tile's 15
buffer entries and current-tuple register. The weight credits of tiles
above row 0 pass one more register at the foot of their column. The top marks each ``taps * C``-th tuple with
``wgt_step_last``, where ``taps`` is 9 for a 3x3 kernel and 1 for a 1x1
kernel.

4.4 Tile drain protocol
-----------------------

The tile raises ``drain_count`` when it commits beats. An eviction beat is
committed when the fullest slot queue holds more entries than there are
committed beats not yet granted. A flush commits 16 beats at once, when the
tile has stopped issue, its pipeline and slot queues are empty and no
committed eviction beat is outstanding. The top counts its grants to each
tile, and ``drain_count`` minus that count (mod 64) gives the beats
outstanding. The top grants only while beats are outstanding.

Each grant makes the tile send one beat, with ``drain_valid`` high one cycle
after the tile's input register captures the grant. An eviction beat takes
one entry from each non-empty slot queue, and its empty slots have valid 0.
A flush beat reads the next kernel and entry. Evictions committed before a
step flush always leave first.

``bank_update`` is a registered pulse that rises one edge after some bank
entry was written. The top uses it for the LATENCY register, through a
register at the foot of the tile's column and a second one in the
sequencer.


5. Registers
============

5.1 Register map
----------------

The registers are 32-bit words at ``haddr[11:0]``. The access types are RO
(read only, writes ignored), WO (write only, reads 0), RW, and W1C (read,
and cleared by writing 1). Bits not listed read 0 and ignore writes.
The map is given below.

=======  ============  ===============  ======  ==========  ================================================
Address  Register      Bits             Access  Reset       Function
=======  ============  ===============  ======  ==========  ================================================
0x000    ID            31:0             RO      0x47504541  identification ("GPEA")
0x004    CONFIG        3:0              RO      N_TILES     number of tiles
0x008    CTRL          0 START          WO      0           writing 1 requests a layer start
0x008    CTRL          1 IRQ_EN         RW      0           enables ``irq``
0x00C    STATUS        0 BUSY           RO      0           PENDING, or the compute side's busy level
0x00C    STATUS        1 DONE           W1C     0           a layer completed
0x00C    STATUS        2 START_DROPPED  W1C     0           a START was lost to a compute reset
0x00C    STATUS        3 START_IGNORED  W1C     0           a START arrived while a layer ran
0x00C    STATUS        4 COMPUTE_RESET  RO      1           compute reset, or its event not yet acknowledged
0x00C    STATUS        5 PENDING        RO      0           a START waits for the acknowledge
0x010    KERNEL        0 KERNEL3        RW      1           1 for 3x3, 0 for 1x1
0x014    CHANNELS      11:0             RW      1           input channels ``C``, 1 to 4095
0x018    STEPS         15:0             RW      1           steps per tile in the layer, 1 to 65535
0x01C    CHUNK         8:0 F            RW      504         tuples per chunk, 1 to 511
0x01C    CHUNK         24:16 PHASE      RW      0           first-chunk offset per tile
0x020    TILE_EN       N_TILES-1:0      RW      all ones    enabled tiles, at least one
0x030    LATENCY       7:0              RO      0           operand to bank update, in edges
0x034    CYCLES        31:0             RO      0           ``clk`` cycles of the last completed layer
0x038    DRAIN_STALLS  31:0             RO      0           cycles of that layer in which the drain was held
=======  ============  ===============  ======  ==========  ================================================

5.2 Register fields
-------------------

The settings are KERNEL, CHANNELS, STEPS, CHUNK and TILE_EN. A START copies
them to the compute side, and the layer uses that copy until it ends.
Settings outside the ranges in the map give an undefined layer. The first
chunk of each step in tile ``t`` holds ``F - t * PHASE`` tuples, clamped to
at least 1, where ``t`` is the tile's index whether or not lower tiles are
enabled.

BUSY reads PENDING or the compute side's busy level, which is synchronized
to ``hclk``. The compute side holds the busy level high from the edge at
which it takes a start until its done request has been acknowledged, so BUSY
falls only after DONE is set at the end of a layer, whichever way either
synchronizer resolves. A compute reset clears the busy level with the
running layer. DONE is set when a layer completes, after its last drain beat
has left the drain port, at the ``hclk`` edge given in section 7.3. It is
cleared by writing 1 and by a START write that sets PENDING. When a set and
a write of 1 fall in the same cycle, the bit is set. A START write that sets
PENDING clears DONE even against a done event in the same cycle, because
that event belongs to the earlier layer. COMPUTE_RESET reads 1 while the
compute domain is in reset or its reset event has not been acknowledged. The
synchronizers of the reset event and of the busy level are not cleared by
``hresetn``, so after a fabric reset alone COMPUTE_RESET and BUSY show the
compute side's state at once. The reset value 1 of COMPUTE_RESET holds when
both domains are reset together. ``irq`` is high while DONE and IRQ_EN are
both 1. It is the output of an ``hclk`` register loaded with the next values
of DONE and IRQ_EN, so it changes only on an ``hclk`` edge, together with
them, and never pulses when one of them falls as the other rises.

LATENCY, CYCLES and DRAIN_STALLS are defined by the ``clk`` edges below,
where ``H`` is the edge of the layer's first activation handshake on the
lowest enabled lane and ``a`` is the edge at which the compute side takes
the start (section 7.3).

* LATENCY = ``U - H - 3``, where ``U`` is the edge at which the sequencer's
  registered ``bank_update`` of that tile rises. The three registers
  between the tile's bank write and ``U`` (the tile's ``bank_update``
  register, the column foot register and the sequencer's register) are
  subtracted, so LATENCY is the number of edges from the handshake to the
  first bank write. It reads 6 when the tuple and the beat arrive together,
  and the testbench's ``+test=latency`` run reads 6 with all twelve tiles
  enabled and with a partial TILE_EN. LATENCY saturates at 255 (a tuple
  that arrives 294 cycles after the first beat reads 255). A layer in which
  the lowest enabled tile writes no bank entry (every weight sent invalid,
  or only empty channels on that lane) has no edge ``U``, and LATENCY then
  reads the last value measured since the compute reset, or 0 if there is
  none. A layer that reads 6 followed by a layer with every weight zero
  reads 6 twice.
* CYCLES = ``L - a + 2``, where ``L`` is the edge of the layer's last
  ``drain_last`` handshake at the drain port.
* DRAIN_STALLS is the number of edges ``e`` with ``a < e <= L + 2`` at which
  ``drain_valid`` is 1 and ``drain_ready`` is 0 at the drain port, that is
  the cycles of the CYCLES window in which the buffer partition held off a
  beat. It never exceeds CYCLES. ``drain_valid`` is 0 at edge ``a`` and at
  edges ``L + 1`` and ``L + 2``, since a layer sends no beat before its
  readies rise or after its last ``drain_last`` beat.

All three are measured in the compute domain and copied to the fabric side
in the cycle in which DONE is set, so they describe the last completed layer
and stay stable until the next one completes. A fabric reset clears them and
a compute reset leaves them unchanged, apart from the case in section 9.


6. AHB-Lite Responses
=====================

The slave takes a transfer in the address phase in which ``hsel``,
``hready`` and ``htrans[1]`` are high. IDLE and BUSY transfers get a
zero-wait OKAY and have no effect. The responses to a transfer are given
below.

==============================================  ===========================================
Transfer                                        Response
==============================================  ===========================================
Read of a mapped register                       OKAY, no wait state
Write to a setting while PENDING is set         wait states until PENDING clears, then OKAY
Other write to a mapped register                OKAY, no wait state
Write to ID, CONFIG or a counter                OKAY, ignored
``hsize`` other than 2, or an unmapped address  two-cycle ERROR, no effect
==============================================  ===========================================

The two-cycle ERROR drives ``hresp`` high with ``hreadyout`` low in the first
cycle and ``hresp`` high with ``hreadyout`` high in the second. The mapped
addresses are the words from 0x000 to 0x020, 0x030, 0x034 and 0x038. The
counters are LATENCY, CYCLES and DRAIN_STALLS. A word access
with ``haddr[1:0]`` not zero also gets the ERROR response. Reads never wait.
The slave takes a transfer in the first cycle after ``hresetn`` rises.


7. Layer Operation
==================

7.1 Normal sequence
-------------------

A layer is run as follows.

#. Wait until STATUS.COMPUTE_RESET and STATUS.BUSY read 0.
#. Write the settings.
#. Write CTRL with START set (and IRQ_EN as needed). PENDING and BUSY read 1
   and DONE reads 0 from the next transfer on.
#. Send the layer's tuples and activation beats, and take its drain beats.
#. Wait for DONE, by ``irq`` or by polling, and clear it.

The settings of the next layer can be written while a layer runs, once
PENDING has cleared. CHANNELS = 0 and STEPS = 0 are outside the register
ranges and give an undefined layer.

7.2 Operand readies
-------------------

The operand readies of a layer follow the rules of doc/plan.rst, section
5.4. Operands offered outside those windows are not taken.

From edge ``a + 5`` (section 7.3), at which the layer's readies rise, to
the end of the layer, ``act_ready[t]`` is set at every ``clk`` edge from the
top's credit count for lane ``t``. All 8 credits of section 4.3 are back at
edge ``a + 5``, because a layer ends only after its tiles have taken every
beat and a compute reset restores them. The terms of the rule for edge ``n``
are listed below, each counted over the edges of the layer.

==========  ================================================================
Term        Meaning
==========  ================================================================
``B(n)``    beats taken on lane ``t`` before edge ``n``
``L(n)``    beats among them with bit 51 or bit 52 set
``K(n)``    ``act_credit`` pulses of tile ``t`` captured by the top before
            edge ``n``
``R(n)``    ``act_ready[t]`` in the cycle before edge ``n``
``T``       tuples of the layer, ``STEPS * taps * C``
==========  ================================================================

After edge ``n``, ``act_ready[t]`` is high exactly when tile ``t`` is
enabled, no compute reset holds it low (section 8), and the following
hold:

#. ``L(n) < T``, and no beat is taken at edge ``n`` when ``L(n) = T - 1``.
#. ``8 - B(n) + K(n) - R(n) >= 1``.

Rule 2 counts a high ready as a beat taken at edge ``n``, so that the credit
test does not wait on ``act_valid``. The ready therefore falls for one cycle
when only one credit is left and no beat arrives. Rule 1 counts only a
handshake. While the lane's final beat marked last is due, the ready falls
for one cycle after each beat taken and stays high until a beat is taken. A
source that offers its final beat at least every other cycle therefore has
it taken, and the ready falls at the edge that takes it.

The top captures each ``act_credit`` pulse one edge after the tile raises
it. A beat taken at edge ``h`` that finds the tile's lane buffer and
decoder empty counts in ``K(n)`` from edge ``h + 4``, and no beat counts
sooner. The first beat of every layer finds the tile empty, and without a
tuple the tile frees no further beat, so a lane takes at most nine beats
before the layer's first tuple is taken.

7.3 Start timing
----------------

The edges of a start are given below. ``hclk`` edges count from the edge
that completes the START write, and ``clk`` edges from the edge ``a`` at
which the compute side takes the start.

============================  ========================================================
Event                         Edge
============================  ========================================================
PENDING set, DONE cleared     the START write's ``hclk`` edge
Start request rises           one ``hclk`` edge later, once the acknowledge is low
Start taken (``a``)           the third or fourth ``clk`` edge after the request rises
Running and busy levels rise  ``a``
Start acknowledge rises       ``a + 1``
Tile settings registered      ``a + 2``
``act_ready``, ``wgt_ready``  ``a + 5``
============================  ========================================================

PENDING clears when the fabric side sees the synchronized acknowledge, and
START_IGNORED is set at the same ``hclk`` edge when a running layer ignored
the start. At the end of a layer the done request rises. DONE is set, and
LATENCY, CYCLES and DRAIN_STALLS are copied, at the third ``hclk`` edge after
it rises (the fourth when the synchronizer's first stage goes metastable),
and the done acknowledge rises at that edge. The compute side lowers the
done request at the third or fourth ``clk`` edge after the acknowledge
rises and the busy level one edge later, and BUSY falls at the second or
third ``hclk`` edge after that. BUSY therefore reads 1 for a few ``hclk``
cycles after DONE is set, until the done handshake ends.


8. Resets
=========

``rst_n`` is asynchronous and is held low for at least two ``clk`` cycles
with ``clk`` running. ``act_ready``, ``wgt_ready`` and ``drain_valid`` are
cleared at the third ``clk`` edge after ``rst_n`` falls (the fourth when
the synchronizer's first stage goes metastable) and stay low until the
reset ends. STATUS.COMPUTE_RESET reads 1 through the reset and its settle
time, as given in section 8.1. The compute reset
discards all partial sums and in-flight beats and ends a running layer
without DONE. AHB-Lite accesses still complete. After the reset ends the
readies stay low until a layer starts.

``hresetn`` is synchronous to ``hclk``. It returns the registers to their
reset values, so ``irq`` is low, and lowers the start request. A running
layer finishes on its own copy of the settings. It sets DONE if it ends (its
done request rises) after ``hresetn`` rises or in the last ``hclk`` cycle of
the reset. A layer that ends earlier while ``hresetn`` is low sets no DONE,
and BUSY reads 1 until its done handshake ends after ``hresetn`` rises and 0
from then on. Near the start of that last cycle the done request's crossing
delay decides between the two. The compute ports are not affected. A reset
of either domain alone does not start a layer, and DONE is set only by a
layer that completes.


8.1 Compute reset event
-----------------------

STATUS.COMPUTE_RESET shows a flag of the compute side through a two-flop
synchronizer on ``hclk``, and a STATUS read returns it as it stands in the
read's data phase. Let edge ``A`` be the first ``clk`` edge at which
``rst_n`` is sampled low and edge ``E`` the first at which it is sampled
high again, each one edge later when the reset synchronizer's first stage
goes metastable. The flag is set at edge ``A + 3``. It is cleared at edge
``E + 12``, or at the first later edge at which the fabric side's
acknowledge has arrived. The 12 edges are the two synchronizer stages, the
two stages that hold the top's units in reset after the tiles, each unit's
own reset register and 7 settle cycles. COMPUTE_RESET follows the flag at
the second ``hclk`` edge after it changes, the third when the fabric
synchronizer's first stage goes metastable.

The bounds that follow from these edges are given below, with ``t_A`` and
``t_E`` the times of edges ``A`` and ``E``. Each applies to a STATUS read
whose data phase begins at the time given. The nominal times are those of
each grade's clocks, with ``T_hclk`` = 2.5 ns at both.

=========================  ================================  ==========  ===========
COMPUTE_RESET              Data phase begins                 1.2 GHz     1.375 GHz
=========================  ================================  ==========  ===========
reads 1 from               ``t_A + 3 T_clk + 2 T_hclk``      7.50 ns     7.18 ns
reads 1 until at least     ``t_E + 12 T_clk + T_hclk``       12.50 ns    11.22 ns
reads 0 from               ``t_E + 12 T_clk + 2 T_hclk``     15.00 ns    13.72 ns
=========================  ================================  ==========  ===========

The second bound holds for any reset. The first moves one ``hclk`` cycle
later when the fabric synchronizer goes metastable on the rising flag, and
the last likewise on the falling flag. The last bound also needs
COMPUTE_RESET to have read 0 before ``rst_n`` fell, ``hresetn`` to stay
high, and ``rst_n`` to stay low for at least the grade's width of section
8.2. The acknowledge then arrives before edge ``E + 12`` even when every
synchronizer on its path goes metastable. Otherwise the flag waits for it.
Note that the synchronizer's uncertainty of one ``hclk`` cycle equals 3.0
``clk`` cycles at 1.2 GHz and 3.44 ``clk`` cycles at 1.375 GHz.

8.2 Reset width per grade
-------------------------

The minimum width of ``rst_n`` for the last bound of section 8.1 follows
from the path of the acknowledge, taken at its worst. The flag rises at
edge ``A + 3`` and reaches the fabric synchronizer within the crossing
bound ``d``. The fabric side sees it within three ``hclk`` cycles (the wait
for the next edge, a metastable first stage and the second stage) and
raises its acknowledge at the next edge. The acknowledge reaches the
compute synchronizer within ``d`` more, and the flag register takes it no
later than the fourth ``clk`` edge after it arrives (the wait for the next
edge, a metastable first stage, the second stage and the flag itself). The
flag is therefore cleared at edge ``E + 12`` when the following holds, with
``W = E - A`` the number of ``clk`` cycles for which the reset synchronizer
sees ``rst_n`` low::

  4 T_hclk + 2 d  <  (W + 6) T_clk

The terms and the resulting widths of the two grades are given below.

=============================================  ================  ==================
Item                                           1.2 GHz           1.375 GHz
=============================================  ================  ==================
``T_clk``                                      0.833 ns          0.727 ns
One ``hclk`` cycle                             3.0 ``clk``       3.44 ``clk``
Crossing bound ``d``                           0.8 ns            0.7 ns
``4 T_hclk + 2 d``                             11.6 ns           11.4 ns
``W + 6`` must exceed                          13.9              15.7
Minimum ``rst_n`` low width                    8 ``clk`` cycles  10 ``clk`` cycles
Minimum width in time                          6.67 ns           7.27 ns
``(W + 6) T_clk`` at the minimum               11.66 ns          11.63 ns
=============================================  ================  ==================

Eight cycles of reset are too short at 1.375 GHz, where they give 10.18 ns
against 11.4 ns, and nine give 10.91 ns. A shorter reset is still a full
reset, and only the last bound of section 8.1 is lost, since the flag then
waits for the acknowledge.

Every other bound of this document is counted in edges of one clock and
holds at both grades.


9. Concurrent Requests
======================

The outcome wherever requests can meet on one address or resource is given
below. Where the order is free, the outcome holds for any order.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Several products of one group to one bank
     - The group is issued in parts with at most two products to any bank.
       Every product is added once, in any order, and the sums are exact.
   * - Back-to-back updates to one entry
     - Each update adds to the result of the previous one. The entry holds
       the sum of both.
   * - One footprint position evicted, refilled and evicted again in a step
     - Each part leaves in its own beat. The same output address can appear
       in consecutive beats, and the receiver adds all valid slots.
   * - Evictions queued when a step flush is due
     - The eviction beats leave before the 16 flush beats, and
       ``drain_last`` is on the tile's final beat of the step.
   * - Chunk flush and step flush on one tuple
     - One flush with ``drain_last`` on beat 16.
   * - Evictions and flushes of several tiles at the drain
     - Tiles are granted in round robin, each for a burst of its
       outstanding beats. Beats of one tile keep the tile's order. The order
       between tiles is free, and ``drain_tile`` names the source.
   * - ``drain_ready`` low during a burst
     - Beats wait in the skid. None is lost or duplicated, and the order is
       kept.
   * - Tuple and activation beats of one tile arriving apart
     - The tile waits for both. The order of arrival is free.
   * - Operands offered before the layer runs
     - Not taken. The readies rise once the tiles hold the layer's
       settings.
   * - Operands offered after the layer's last beat or tuple
     - Not taken until the next layer's readies rise.
   * - Settings write while PENDING is set
     - Waits with ``hreadyout`` low until PENDING clears, then applies to
       the next START.
   * - Settings write while a layer runs
     - Completes at once and applies to the next START.
   * - STATUS read right after a START write
     - BUSY 1, DONE 0, PENDING 1 until the acknowledge returns.
   * - START while PENDING is set
     - Ignored, with no second request, and no flag is set. DONE is
       unchanged.
   * - START while a layer runs
     - Acknowledged at once. The running layer keeps its settings and
       results, START_IGNORED is set at the edge at which PENDING clears,
       and DONE is set when the running layer completes.
   * - START while the running layer is ending
     - The compute side decides when it sees the request. The START either
       begins a new layer or is ignored with START_IGNORED, and a DONE that
       follows can belong to the earlier layer.
   * - Access while the compute domain is in reset
     - Completes normally. A settings write does not wait.
   * - START during a compute reset
     - Dropped with START_DROPPED and DONE unchanged. No layer starts when
       the reset ends.
   * - Compute reset during the start handshake
     - PENDING clears and START_DROPPED is set at the ``hclk`` edge after
       COMPUTE_RESET rises, and waiting writes complete. No layer runs after
       the reset. A layer that had already started ends without DONE.
   * - Fabric reset just after START
     - The request falls. The compute side either starts the layer on that
       START's settings or starts nothing, and BUSY shows which. Default or
       mixed settings are never used.
   * - Fabric reset during a layer
     - The layer finishes. It sets DONE if it ends after ``hresetn`` rises,
       and no DONE if it ends while ``hresetn`` is low, apart from the last
       ``hclk`` cycle of the reset (section 8). ``irq`` stays low, because
       IRQ_EN is 0.
   * - First transfer after ``hresetn`` rises
     - Taken. A START in it is dropped with START_DROPPED only if
       COMPUTE_RESET reads 1.
   * - Activation beat in the first cycle after a compute reset ends
     - Not taken, because no layer runs.
   * - Compute reset while a drain beat is offered
     - ``drain_valid`` falls and the beat is discarded with the partial
       sums.
   * - DONE or an error flag set as it is cleared
     - The bit is set.
   * - Compute reset in the two ``hclk`` cycles before the edge at which
       DONE is set
     - DONE is still set for that layer. LATENCY, CYCLES and DRAIN_STALLS,
       copied at that edge, can read reset in part or in full.

Software should write START only while BUSY reads 0 (section 7.1). The
outcomes above hold for a START written while BUSY reads 1, and
START_IGNORED reports one that a running layer ignored.


10. Revisions
=============

Release 1.3 added DRAIN_STALLS at 0x038.

From release 2.1, ``irq`` is driven by an ``hclk`` register (section 5.2).
It has the same value as in release 2.0 at every ``hclk`` edge. In 2.0 it
was the AND of the DONE and IRQ_EN registers, which could pulse for the
difference of their clock-to-output times when one CTRL write set START and
IRQ_EN over a DONE of 1.

From release 3.0, the block also comes as a 1.375 GHz grade with the same
ports, registers and cycle behaviour. The bounds of the compute reset event
are given per grade (section 8.1), and so is the minimum ``rst_n`` width
for its last bound (section 8.2), which is 10 ``clk`` cycles at 1.375 GHz.

From release 3.1, BUSY falls only after DONE is set (section 5.2),
START_IGNORED and START_DROPPED are set at the edge that clears PENDING,
and rule 1 of the operand readies counts only a handshake as a take
(section 7.2).
