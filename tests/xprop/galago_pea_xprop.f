rtl/galago_pkg.sv
rtl/clock_gate.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/lane_buffer.sv
rtl/weight_buffer.sv
rtl/decoder.sv
rtl/index_gen.sv
rtl/mul_array.sv
rtl/bank_queue.sv
rtl/crossbar.sv
rtl/acc_bank.sv
rtl/slot_queue.sv
rtl/drain_pack.sv
rtl/tile_ctrl.sv
rtl/galago_tile.sv
rtl/tuple_counter.sv
rtl/ahb_regs.sv
rtl/config_cdc.sv
rtl/sequencer.sv
rtl/act_dist.sv
rtl/weight_bcast.sv
rtl/drain_arbiter.sv
rtl/drain_skid.sv
rtl/drain_merge.sv
rtl/galago_pea.sv
tb/models/ICGx1_ASAP7_75t_L.sv
tests/xprop/galago_pea_xprop_tb.sv
