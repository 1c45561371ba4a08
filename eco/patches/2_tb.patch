diff -ruN a/tb/galago_pea_tb.sv b/tb/galago_pea_tb.sv
--- a/tb/galago_pea_tb.sv
+++ b/tb/galago_pea_tb.sv
@@ -206,6 +206,20 @@
   end
 
   // ==========================================================================
+  // Drain stall monitor
+  // ==========================================================================
+
+  // Edges at which the drain port holds a beat that is not taken. The count
+  // restarts at each START write, and the drain is idle between layers.
+  longint stall_count = 0;
+
+  always @(posedge clk) begin
+    if (drain_valid === 1'b1 && drain_ready === 1'b0) begin
+      stall_count++;
+    end
+  end
+
+  // ==========================================================================
   // Interrupt monitor
   // ==========================================================================
 
@@ -332,12 +346,15 @@
     u_ahb.write(REG_CTRL, {30'h0, irq_enable, 1'b0});
   endtask
 
-  longint start_cycle;
-  longint done_cycle;
+  longint      start_cycle;
+  longint      done_cycle;
+  logic [31:0] cycles_read;
+  logic [31:0] stalls_read;
 
   task automatic start_layer(bit irq_enable = 1'b1);
     layer_open = 1'b1;
     start_cycle = cycle;
+    stall_count = 0;
     u_ahb.write(REG_CTRL, {30'h0, irq_enable, 1'b1});
   endtask
 
@@ -372,10 +389,9 @@
     return 40 * longest + 4000;
   endfunction
 
-  // Waits for every step flush and for DONE, then checks CYCLES and the interrupt
+  // Waits for every step flush and for DONE, then checks CYCLES, DRAIN_STALLS and the interrupt
   task automatic finish_layer(bit irq_enable = 1'b1, bit clear_done = 1'b1);
     logic [31:0] status;
-    logic [31:0] cycles_read;
     int limit;
     int waited;
     longint span;
@@ -408,6 +424,14 @@
       fail($sformatf("CYCLES %0d outside %0d to %0d", cycles_read, span, done_cycle - start_cycle));
     end
 
+    u_ahb.read(REG_DRAIN_STALLS, stalls_read);
+    if (stalls_read !== 32'(stall_count)) begin
+      fail($sformatf("DRAIN_STALLS %0d, the drain port stalled on %0d edges", stalls_read, stall_count));
+    end
+    if (stalls_read > cycles_read) begin
+      fail($sformatf("DRAIN_STALLS %0d above CYCLES %0d", stalls_read, cycles_read));
+    end
+
     // Nothing may follow done
     layer_open = 1'b0;
     clk_cycles(20);
@@ -429,6 +453,14 @@
     finish_layer(irq_enable);
   endtask
 
+  // A layer run with the drain held back must read stalls, so that a counter stuck at 0 fails
+  function automatic void check_stalls_seen(string what);
+    $display("%s: CYCLES %0d, DRAIN_STALLS %0d", what, cycles_read, stalls_read);
+    if (stalls_read == 0) begin
+      fail($sformatf("%s: DRAIN_STALLS read 0 with the drain held back", what));
+    end
+  endfunction
+
   // Holds the streams of a built layer on offer with no START, so that any ready fails
   task automatic offer_without_start(int count);
     layer_open = 1'b0;
@@ -604,11 +636,13 @@
     $display("FIGURE cycles %0d", span);
     $display("workload window %.1f ns to %.1f ns", real'(first_handshake_cycle) * period_ns,
              real'(last_drain_cycle + 1) * period_ns);
+    $display("workload: CYCLES %0d, DRAIN_STALLS %0d", cycles_read, stalls_read);
 
     // Deep bank queues after the measured layer. The generator restarts so
     // that this layer does not depend on the workload's draws.
     random_seed(seed);
     run_queue_stress(3, 23);
+    $display("queue stress: CYCLES %0d, DRAIN_STALLS %0d", cycles_read, stalls_read);
   endtask
 
   task automatic test_conv1x1();
@@ -631,11 +665,13 @@
     u_drain.high_percent = 70;
     random_layer(settings(1'b1, 2, 1, 9, 0, 12'h00F), 70, 90);
     run_layer(layer);
+    check_stalls_seen("drain_stall 3x3");
 
     u_drain.mode = READY_RANDOM;
     u_drain.high_percent = 25;
     random_layer(settings(1'b0, 6, 1, 5, 0, 12'h0C3), 40, 100);
     run_layer(layer);
+    check_stalls_seen("drain_stall 1x1");
   endtask
 
   task automatic test_edge_cases();
@@ -733,6 +769,7 @@
     u_ahb.expect_read(REG_TILE_EN, 32'hFFF, 32'(ALL_TILES), "TILE_EN default");
     u_ahb.expect_read(REG_LATENCY, 32'hFF, 32'h0, "LATENCY default");
     u_ahb.expect_read(REG_CYCLES, 32'hFFFF_FFFF, 32'h0, "CYCLES default");
+    u_ahb.expect_read(REG_DRAIN_STALLS, 32'hFFFF_FFFF, 32'h0, "DRAIN_STALLS default");
 
     // Read and write
     u_ahb.write(REG_KERNEL, 32'h0);
@@ -754,10 +791,12 @@
     u_ahb.write(REG_CONFIG, 32'h0);
     u_ahb.write(REG_LATENCY, 32'hFF);
     u_ahb.write(REG_CYCLES, 32'hFFFF);
+    u_ahb.write(REG_DRAIN_STALLS, 32'hFFFF_FFFF);
     u_ahb.expect_read(REG_ID, 32'hFFFF_FFFF, 32'h4750_4541, "ID after write");
     u_ahb.expect_read(REG_CONFIG, 32'hF, 32'(N_TILES), "CONFIG after write");
     u_ahb.expect_read(REG_LATENCY, 32'hFF, 32'h0, "LATENCY after write");
     u_ahb.expect_read(REG_CYCLES, 32'hFFFF_FFFF, 32'h0, "CYCLES after write");
+    u_ahb.expect_read(REG_DRAIN_STALLS, 32'hFFFF_FFFF, 32'h0, "DRAIN_STALLS after write");
 
     // ERROR responses, each followed at once by a good transfer
     u_ahb.clear();
@@ -770,12 +809,20 @@
     u_ahb.add(1'b0, 12'hFFC, 32'h0);
     u_ahb.add(1'b0, REG_KERNEL, 32'h0);
     u_ahb.add(1'b0, REG_STEPS, 32'h0);
+    u_ahb.add(1'b0, 12'h03C, 32'h0);
+    u_ahb.add(1'b0, REG_DRAIN_STALLS, 32'h0);
+    u_ahb.add(1'b0, 12'h02C, 32'h0);
+    u_ahb.add(1'b1, 12'h03C, 32'h1);
+    u_ahb.add(1'b0, REG_CYCLES, 32'h0);
     u_ahb.run();
     foreach (u_ahb.op_error[i]) begin
-      if (u_ahb.op_error[i] !== (i != 1 && i != 7 && i != 8)) begin
+      if (u_ahb.op_error[i] !== !(i inside {1, 7, 8, 10, 13})) begin
         fail($sformatf("transfer %0d to %03h size %0d: hresp %b", i, u_ahb.op_addr[i], u_ahb.op_size[i],
                        u_ahb.op_error[i]));
       end
+      if (!u_ahb.op_write[i] && u_ahb.op_size[i] == 3'd2 && u_ahb.op_error[i] && u_ahb.op_rdata[i] !== 32'h0) begin
+        fail($sformatf("ERROR read of %03h gave %08h", u_ahb.op_addr[i], u_ahb.op_rdata[i]));
+      end
     end
     if (u_ahb.op_rdata[1] !== 32'h4750_4541) begin
       fail($sformatf("ID read after an ERROR gave %08h", u_ahb.op_rdata[1]));
@@ -797,6 +844,7 @@
     configure(layer);
     layer_open = 1'b1;
     start_cycle = cycle;
+    stall_count = 0;
     u_ahb.clear();
     u_ahb.add(1'b1, REG_CTRL, 32'h3);
     u_ahb.add(1'b0, REG_STATUS, 32'h0);
@@ -813,6 +861,7 @@
     configure(layer);
     layer_open = 1'b1;
     start_cycle = cycle;
+    stall_count = 0;
     u_ahb.clear();
     u_ahb.add(1'b1, REG_CTRL, 32'h3);
     u_ahb.add(1'b1, REG_CHANNELS, 32'h3);
@@ -847,12 +896,22 @@
 
   task automatic test_compute_reset();
     logic [31:0] status;
+    logic [31:0] stalls_kept;
+
+    // A completed layer with drain stalls, whose DRAIN_STALLS the reset keeps
+    u_drain.mode = READY_PERIODIC;
+    u_drain.high_cycles = 7;
+    u_drain.low_cycles = 1;
+    random_layer(settings(1'b0, 1, 1, 504, 0, 12'h001), 40, 100);
+    run_layer(layer);
+    check_stalls_seen("before the compute reset");
+    stalls_kept = stalls_read;
 
     // Alone in mid-traffic
     random_layer(settings(1'b1, 8, 1, 20, 2, 12'hFFF), 40, 100);
     configure(layer);
     start_layer();
-    while (accepted[WEIGHT_STREAM] < tuples / 3) begin
+    while (accepted[WEIGHT_STREAM] < tuples / 3 || stall_count < 8) begin
       @(posedge clk);
     end
     compute_reset_assert();
@@ -861,9 +920,11 @@
     if (status[ST_COMPUTE_RESET] !== 1'b1) begin
       fail($sformatf("STATUS %08h during a compute reset", status));
     end
+    u_ahb.expect_read(REG_DRAIN_STALLS, 32'hFFFF_FFFF, stalls_kept, "DRAIN_STALLS during a compute reset");
     random_layer(settings(1'b1, 2, 1, 504, 0, 12'h0F0), 40, 100);
     clk_cycles(30);
     compute_reset_release();
+    u_ahb.expect_read(REG_DRAIN_STALLS, 32'hFFFF_FFFF, stalls_kept, "DRAIN_STALLS just after a compute reset");
 
     // The new layer's first beats are on offer from the first cycle after the reset
     offer_without_start(60);
@@ -872,9 +933,12 @@
     if (status[ST_DONE] || status[ST_BUSY] || status[ST_PENDING]) begin
       fail($sformatf("STATUS %08h after a compute reset in mid-layer", status));
     end
+    u_ahb.expect_read(REG_DRAIN_STALLS, 32'hFFFF_FFFF, stalls_kept, "DRAIN_STALLS after a compute reset in mid-layer");
     configure(layer);
     start_layer();
     finish_layer();
+    check_stalls_seen("after the compute reset");
+    u_drain.mode = READY_ALWAYS;
 
     // START during a compute reset is dropped
     compute_reset_assert();
@@ -947,6 +1011,7 @@
     random_layer(settings(1'b1, 2, 1, 504, 0, 12'hFFF), 40, 100);
     layer_open = 1'b1;
     start_cycle = cycle;
+    stall_count = 0;
     u_ahb.write(REG_CTRL, 32'h3);
     compute_reset_pulse(1);
     offer_without_start(40);
@@ -1007,28 +1072,45 @@
     logic [31:0] status;
     bit started;
     int round;
+    int first;
 
-    // Mid-layer after one start and after two starts
+    // Mid-layer after one start and after two starts, with drain stalls
+    u_drain.mode = READY_PERIODIC;
+    u_drain.high_cycles = 7;
+    u_drain.low_cycles = 1;
     round = 0;
     while (round < 2) begin
       random_layer(settings(1'b1, 2, 1, 11, 1, 12'hFFF), 40, 100);
       configure(layer);
       start_layer();
-      while (accepted[WEIGHT_STREAM] < tuples / 2) begin
+      // The second round waits for drain stalls, so that the reset falls
+      // between stalls that DRAIN_STALLS must all count
+      while (accepted[WEIGHT_STREAM] < tuples / 2 || (round == 1 && stall_count < 8)) begin
         @(posedge clk);
       end
       fabric_reset_assert();
       hclk_cycles(3);
+
+      // The second round reads DRAIN_STALLS first, while the compute side
+      // still holds the count of the first round's layer
+      first = round;
       u_ahb.clear();
+      if (round == 1) begin
+        u_ahb.add(1'b0, REG_DRAIN_STALLS, 32'h0);
+      end
       u_ahb.add(1'b1, REG_CHANNELS, 32'h5);
       u_ahb.add(1'b0, REG_CHANNELS, 32'h0);
       u_ahb.add(1'b0, REG_CTRL, 32'h0);
       fabric_reset_release_with_transfers();
-      if (u_ahb.op_rdata[1][11:0] !== 12'h5 || u_ahb.op_rdata[2][1:0] !== 2'b00) begin
+      if (u_ahb.op_rdata[first + 1][11:0] !== 12'h5 || u_ahb.op_rdata[first + 2][1:0] !== 2'b00) begin
         fail($sformatf("first transfer after hresetn in mid-layer: CHANNELS %08h CTRL %08h",
-                       u_ahb.op_rdata[1], u_ahb.op_rdata[2]));
+                       u_ahb.op_rdata[first + 1], u_ahb.op_rdata[first + 2]));
+      end
+      if (round == 1 && u_ahb.op_rdata[0] !== 32'h0) begin
+        fail($sformatf("DRAIN_STALLS read %08h in the first cycle after hresetn", u_ahb.op_rdata[0]));
       end
       finish_layer(1'b0, 1'b1);
+      check_stalls_seen($sformatf("fabric reset round %0d", round));
 
       // No start may follow
       random_layer(settings(1'b1, 2, 1, 504, 0, 12'hFFF), 40, 100);
@@ -1040,6 +1122,7 @@
       withdraw();
       round++;
     end
+    u_drain.mode = READY_ALWAYS;
 
     // Fabric reset just after START: the layer runs whole or not at all
     random_layer(settings(1'b1, 2, 1, 504, 0, 12'hFFF), 40, 100);
diff -ruN a/tb/galago_tb_pkg.sv b/tb/galago_tb_pkg.sv
--- a/tb/galago_tb_pkg.sv
+++ b/tb/galago_tb_pkg.sv
@@ -52,6 +52,7 @@
   localparam logic [11:0] REG_TILE_EN  = 12'h020;
   localparam logic [11:0] REG_LATENCY  = 12'h030;
   localparam logic [11:0] REG_CYCLES   = 12'h034;
+  localparam logic [11:0] REG_DRAIN_STALLS = 12'h038;
 
   // STATUS bits
   localparam int ST_BUSY          = 0;
