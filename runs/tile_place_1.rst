=====================================
Tile placement 1: first placed timing
=====================================

1. Setup
========

The first placement of ``galago_tile`` used a quick synthesis of the tile RTL
(48,845 cells, 7,820 um2, 12,979 flops, LVT, RVT and SLVT), the functional SDC,
an outline of 124.2 x 113.4 um and the scripted slices of the multiplier
output, bank queue head and bank entry registers. The placement stage ran
timing-driven global placement, design repair and detailed placement, with no
setup repair.

2. Result
=========

Placed timing at SS with estimated parasitics missed by far. The summary
lines of the run were these::

  FLOW: 4_place wns_ps -277.4 tns_ps -178932.6 hold_ps -5.5
  FLOW: 4_place loop_slack_ps -63.9 longest_net_um 85.1 net _015073_
  FLOW: 4_place cells 49642 taps 1652

The failing endpoints fall into a few groups of RTL paths, listed below with
the worst path of each group.

=========================================================  =========  =====  =====  ========
Group (start to end)                                        Slack ps   Ends   Gates  Wire um
=========================================================  =========  =====  =====  ========
``u_drain.flush_beat_q`` to ``u_drain.drain_data_q``           -277.4    216     13       297
``u_mul.product_valid_q`` to queue ``head_hit_q``              -194.5     36     10       139
bank ``evict_valid_q`` to queue ``head_product_q``             -178.5    391     13       215
bank ``evict_valid_q`` to queue ``store_product_q``            -136.6   1611     15       138
``cfg_kernel3_q`` to ``u_index.need_two_q``                    -106.9      8     12        45
``u_index.operand_weight_q`` to ``u_mul.product_q``             -93.5     43     21       111
bank ``entry_sum_q`` to bank ``entry_sum_q``                    -59.9     84     24        43
=========================================================  =========  =====  =====  ========

3. Diagnosis
============

The flush read runs from ``flush_beat_q`` through ``read_entry`` to the entry
select of all 32 banks, then through the kernel group select in
``drain_pack`` to ``drain_data_q``, in one cycle and across the tile.

The slot-ready path is a round trip. ``evict_valid_q`` of the four banks of a
slot enters the slot queue's ``ready`` term (``count_q + write_total <= 4``),
which returns to the banks as ``slot_ready``, sets ``pop`` and steers the
shift and write selects of every queue slot of the bank.

The crossbar path decodes the bank of each product, picks the first and second
requester and compares the written tag with the bank entries for the new
head's hit vector, in the cycle after the multiplier register.

All three are RTL depth plus wire that placement alone cannot recover. The
accumulate loop itself missed by 64 ps with logic of 24 gates.

4. Follow-up
============

A tighter multiplier region was judged next (run 2), and setup repair was
added to the placement stage (run 3). The RTL paths above stay listed as the
tile's timing risk.
