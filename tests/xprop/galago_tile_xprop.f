rtl/galago_pkg.sv
rtl/clock_gate.sv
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
tb/models/ICGx1_ASAP7_75t_L.sv
tests/xprop/galago_tile_xprop_tb.sv
