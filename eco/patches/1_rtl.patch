diff -ruN a/rtl/ahb_regs.sv b/rtl/ahb_regs.sv
--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -34,7 +34,8 @@
   input  logic                    start_aborted,
   input  logic                    layer_done,
   input  logic [7:0]              latency,
-  input  logic [31:0]             cycles
+  input  logic [31:0]             cycles,
+  input  logic [31:0]             drain_stalls
 );
 
   // ==========================================================================
@@ -52,6 +53,7 @@
   localparam logic [9:0] ADDR_TILE_EN  = 10'h008;
   localparam logic [9:0] ADDR_LATENCY  = 10'h00C;
   localparam logic [9:0] ADDR_CYCLES   = 10'h00D;
+  localparam logic [9:0] ADDR_STALLS   = 10'h00E;
 
   localparam logic [31:0] ID_VALUE     = 32'h4750_4541;
 
@@ -83,7 +85,8 @@
       ADDR_CHUNK,
       ADDR_TILE_EN,
       ADDR_LATENCY,
-      ADDR_CYCLES: address_mapped = 1'b1;
+      ADDR_CYCLES,
+      ADDR_STALLS: address_mapped = 1'b1;
       default:     address_mapped = 1'b0;
     endcase
   end
@@ -251,6 +254,9 @@
         ADDR_CYCLES: begin
           hrdata = cycles;
         end
+        ADDR_STALLS: begin
+          hrdata = drain_stalls;
+        end
         default: begin
         end
       endcase
diff -ruN a/rtl/config_cdc.sv b/rtl/config_cdc.sv
--- a/rtl/config_cdc.sv
+++ b/rtl/config_cdc.sv
@@ -22,6 +22,7 @@
   output logic                    layer_done,
   output logic [7:0]              latency_held,
   output logic [31:0]             cycles_held,
+  output logic [31:0]             stalls_held,
 
   // Compute side
   input  logic                    clk,
@@ -37,7 +38,8 @@
   input  logic                    layer_finished,
   output logic                    done_raised,
   input  logic [7:0]              latency_result,
-  input  logic [31:0]             cycles_result
+  input  logic [31:0]             cycles_result,
+  input  logic [31:0]             stalls_result
 );
 
   // ==========================================================================
@@ -198,6 +200,7 @@
       layer_done    <= 1'b0;
       latency_held  <= '0;
       cycles_held   <= '0;
+      stalls_held   <= '0;
     end else begin
       done_ack   <= done_req_seen;
       layer_done <= done_rise;
@@ -207,6 +210,7 @@
       if (done_rise) begin
         latency_held <= latency_result;
         cycles_held  <= cycles_result;
+        stalls_held  <= stalls_result;
       end
     end
   end
diff -ruN a/rtl/galago_pea.sv b/rtl/galago_pea.sv
--- a/rtl/galago_pea.sv
+++ b/rtl/galago_pea.sv
@@ -112,6 +112,7 @@
   logic                    layer_done;
   logic [7:0]              latency_held;
   logic [31:0]             cycles_held;
+  logic [31:0]             stalls_held;
 
   logic                    start_take;
   logic                    xfer_kernel3;
@@ -125,6 +126,7 @@
   logic                    done_raised;
   logic [7:0]              latency_result;
   logic [31:0]             cycles_result;
+  logic [31:0]             stalls_result;
 
   ahb_regs #(
     .N_TILES (N_TILES)
@@ -156,7 +158,8 @@
     .start_aborted    (start_aborted),
     .layer_done       (layer_done),
     .latency          (latency_held),
-    .cycles           (cycles_held)
+    .cycles           (cycles_held),
+    .drain_stalls     (stalls_held)
   );
 
   config_cdc #(
@@ -179,6 +182,7 @@
     .layer_done       (layer_done),
     .latency_held     (latency_held),
     .cycles_held      (cycles_held),
+    .stalls_held      (stalls_held),
     .clk              (clk),
     .rst_n            (cdc_rst_n),
     .start_take       (start_take),
@@ -192,7 +196,8 @@
     .layer_finished   (layer_finished),
     .done_raised      (done_raised),
     .latency_result   (latency_result),
-    .cycles_result    (cycles_result)
+    .cycles_result    (cycles_result),
+    .stalls_result    (stalls_result)
   );
 
   // ==========================================================================
@@ -244,7 +249,10 @@
     .cfg_first         (cfg_first),
     .lane_accepted     (lane_accepted),
     .tile_bank_update  (tile_bank_update),
-    .last_beat_taken   (last_beat_taken)
+    .last_beat_taken   (last_beat_taken),
+    .drain_valid       (drain_valid),
+    .drain_ready       (drain_ready),
+    .stalls_result     (stalls_result)
   );
 
   // ==========================================================================
diff -ruN a/rtl/sequencer.sv b/rtl/sequencer.sv
--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -20,6 +20,7 @@
   input  logic                    done_raised,
   output logic [7:0]              latency_result,
   output logic [31:0]             cycles_result,
+  output logic [31:0]             stalls_result,
 
   output logic                    layer_begin,
   output logic                    layer_open,
@@ -36,7 +37,10 @@
 
   input  logic [N_TILES-1:0]      lane_accepted,
   input  logic [N_TILES-1:0]      tile_bank_update,
-  input  logic                    last_beat_taken
+  input  logic                    last_beat_taken,
+
+  input  logic                    drain_valid,
+  input  logic                    drain_ready
 );
 
   logic                new_layer;
@@ -251,6 +255,48 @@
     end
   end
 
+  // Drain stall counter (release 1.3, ECO 1). drain_ready ends at a
+  // register, so the stall is registered before it is counted. The count is
+  // one edge late, which changes nothing, because the drain holds no beat at
+  // the start edge or in the last two cycles of the window.
+  logic [15:0] stalls_low;
+  logic [15:0] stalls_high;
+  logic        stalls_low_at_max;
+  logic        stall_seen;
+  logic        stalling;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      stall_seen <= 1'b0;
+    end else begin
+      stall_seen <= drain_valid & !drain_ready;
+    end
+  end
+
+  assign stalling = counting & stall_seen;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n || new_layer) begin
+      stalls_low        <= '0;
+      stalls_high       <= '0;
+      stalls_low_at_max <= 1'b0;
+    end else if (stalling) begin
+      stalls_low        <= stalls_low + 16'd1;
+      stalls_low_at_max <= (stalls_low == 16'hFFFE);
+      if (stalls_low_at_max) begin
+        stalls_high <= stalls_high + 16'd1;
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      stalls_result <= '0;
+    end else if (layer_finished) begin
+      stalls_result <= {stalls_high, stalls_low};
+    end
+  end
+
   // Latency counter
   // Bank updates pass a register at the foot of each column before the one
   // here, and the accept flag gets the same two stages, so the count is
