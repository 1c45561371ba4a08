--- a/design.json
+++ b/design.json
@@ -1,32 +1,32 @@
 {
   "top": "galago_pea",
   "files": [
-    "rtl/galago_pkg.sv",
-    "rtl/acc_bank.sv",
-    "rtl/act_dist.sv",
-    "rtl/ahb_regs.sv",
-    "rtl/bank_queue.sv",
-    "rtl/clock_gate.sv",
-    "rtl/config_cdc.sv",
-    "rtl/crossbar.sv",
-    "rtl/decoder.sv",
-    "rtl/drain_arbiter.sv",
-    "rtl/drain_merge.sv",
-    "rtl/drain_pack.sv",
-    "rtl/drain_skid.sv",
-    "rtl/galago_pea.sv",
-    "rtl/galago_tile.sv",
-    "rtl/index_gen.sv",
-    "rtl/lane_buffer.sv",
-    "rtl/mul_array.sv",
-    "rtl/reset_sync.sv",
-    "rtl/sequencer.sv",
-    "rtl/slot_queue.sv",
-    "rtl/sync_2ff.sv",
-    "rtl/tile_ctrl.sv",
-    "rtl/tuple_counter.sv",
-    "rtl/weight_bcast.sv",
-    "rtl/weight_buffer.sv"
+    "build/eco/src/rtl/galago_pkg.sv",
+    "build/eco/src/rtl/acc_bank.sv",
+    "build/eco/src/rtl/act_dist.sv",
+    "build/eco/src/rtl/ahb_regs.sv",
+    "build/eco/src/rtl/bank_queue.sv",
+    "build/eco/src/rtl/clock_gate.sv",
+    "build/eco/src/rtl/config_cdc.sv",
+    "build/eco/src/rtl/crossbar.sv",
+    "build/eco/src/rtl/decoder.sv",
+    "build/eco/src/rtl/drain_arbiter.sv",
+    "build/eco/src/rtl/drain_merge.sv",
+    "build/eco/src/rtl/drain_pack.sv",
+    "build/eco/src/rtl/drain_skid.sv",
+    "build/eco/src/rtl/galago_pea.sv",
+    "build/eco/src/rtl/galago_tile.sv",
+    "build/eco/src/rtl/index_gen.sv",
+    "build/eco/src/rtl/lane_buffer.sv",
+    "build/eco/src/rtl/mul_array.sv",
+    "build/eco/src/rtl/reset_sync.sv",
+    "build/eco/src/rtl/sequencer.sv",
+    "build/eco/src/rtl/slot_queue.sv",
+    "build/eco/src/rtl/sync_2ff.sv",
+    "build/eco/src/rtl/tile_ctrl.sv",
+    "build/eco/src/rtl/tuple_counter.sv",
+    "build/eco/src/rtl/weight_bcast.sv",
+    "build/eco/src/rtl/weight_buffer.sv"
   ],
   "inc": [],
   "clocks": [
@@ -56,11 +56,11 @@
   "bench": {
     "top": "galago_pea_tb",
     "files": [
-      "tb/galago_tb_pkg.sv",
-      "tb/galago_stream_driver.sv",
-      "tb/galago_drain_receiver.sv",
-      "tb/galago_ahb_master.sv",
-      "tb/galago_pea_tb.sv"
+      "build/eco/src/tb/galago_tb_pkg.sv",
+      "build/eco/src/tb/galago_stream_driver.sv",
+      "build/eco/src/tb/galago_drain_receiver.sv",
+      "build/eco/src/tb/galago_ahb_master.sv",
+      "build/eco/src/tb/galago_pea_tb.sv"
     ],
     "inc": [],
     "data": [],
