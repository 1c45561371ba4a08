diff -ruN a/tb/galago_pea_tb.sv b/tb/galago_pea_tb.sv
--- a/tb/galago_pea_tb.sv
+++ b/tb/galago_pea_tb.sv
@@ -270,6 +270,234 @@
   end
 
   // ==========================================================================
+  // Interrupt register model
+  // ==========================================================================
+
+  // From the edge after the first one that samples hresetn low, irq must
+  // equal DONE AND IRQ_EN at every hclk edge, as this model holds the two
+  // registers after the edge before. irq is sampled at the edge, before the
+  // edge's own updates, so the check compares values at edges only and holds
+  // alike for irq as the AND of the two registers and for irq as a register
+  // loaded with the AND of their next states. The model reads the ports alone: the CTRL and STATUS transfers on the
+  // AHB-Lite port, rst_n and hresetn, and the layer's end as the drain
+  // receiver sees it.
+  //
+  // IRQ_EN is exact. A CTRL write sets it to bit 1 at the edge that ends the
+  // write's data phase, and a fabric reset edge clears it.
+  //
+  // DONE is exact but in two cases. In both, irq is still held to 0 at every
+  // edge at which IRQ_EN is 0.
+  // * DONE's rising edge. The done event crosses from clk to hclk through
+  //   synchronizers, so the ports do not give the edge at which DONE rises.
+  //   From the layer's end as the bench sees it (the last drain_last beat of
+  //   the last enabled tile), DONE is 0 up to some edge and 1 from it on. In
+  //   that window irq may rise once while IRQ_EN is 1, and may not fall. The
+  //   window closes at the first edge at which irq is high with IRQ_EN 1 or
+  //   a STATUS read returns DONE 1, and a read that returns DONE 0 holds irq
+  //   to 0 at its own edge. DONE cannot rise before the window opens: the
+  //   done event passes two synchronizer stages and two registers on hclk
+  //   after the last drain beat. A START or a write of one to DONE inside
+  //   the window leaves DONE at 0 with the rise still to come, since the
+  //   ended layer's event may arrive after it.
+  // * A START written over a DONE of 1 while PENDING or COMPUTE_RESET is not
+  //   known to read 0, so that the design may drop the START. DONE is then
+  //   unknown until the next STATUS read. The bench writes START over DONE 1
+  //   only after reads that show both at 0, and the run's summary line
+  //   counts the edges with DONE unknown.
+  //
+  // Every STATUS.DONE and CTRL.IRQ_EN read outside those cases is also
+  // compared with the model, so that a model that strays fails the run
+  // rather than passes it, and an irq that rises inside the window while a
+  // later STATUS read still returns DONE 0 fails at that read.
+
+  // A COMPUTE_RESET of 0 shows that no compute reset holds only once the
+  // flag could have risen for the last time rst_n was low: the clk edge that
+  // samples rst_n low, 3 more to the flag and 2 hclk stages to the fabric
+  // side, each with one more for a metastable first stage
+  localparam int IRQM_RESET_CLK_EDGES  = 5;
+  localparam int IRQM_RESET_HCLK_EDGES = 3;
+
+  realtime rst_n_rise_ns = 0.0;
+
+  always @(posedge rst_n) begin
+    rst_n_rise_ns = $realtime;
+  end
+
+  // Layer ends as the drain receiver sees them
+  int layer_ends  = 0;
+  bit layer_ended = 1'b0;
+
+  always @(posedge clk) begin
+    if (layer_open && tiles_finished == enabled_tiles()) begin
+      if (!layer_ended) begin
+        layer_ends++;
+      end
+      layer_ended = 1'b1;
+    end else begin
+      layer_ended = 1'b0;
+    end
+  end
+
+  bit          irqm_valid        = 1'b0;   // a reset edge has set the registers
+  bit          irqm_en           = 1'b0;   // IRQ_EN
+  bit          irqm_done         = 1'b0;   // DONE, where known
+  bit          irqm_rising       = 1'b0;   // DONE 0, and may rise at an edge the ports do not give
+  bit          irqm_unknown      = 1'b0;   // DONE unknown until a STATUS read
+  bit          irqm_pinned       = 1'b0;   // a STATUS read at this edge showed DONE 0
+  bit          irqm_pending_free = 1'b0;   // PENDING known to read 0
+  bit          irqm_reset_free   = 1'b0;   // COMPUTE_RESET known to read 0
+  bit          irqm_phase        = 1'b0;   // data phase of a CTRL or STATUS transfer
+  bit          irqm_write        = 1'b0;
+  logic [11:0] irqm_addr         = '0;
+  realtime     irqm_phase_ns     = 0.0;    // edge that began that data phase
+  int          irqm_ends_seen    = 0;
+  int          irq_misses        = 0;
+  longint      irq_exact_edges   = 0;
+  longint      irq_window_edges  = 0;
+  longint      irq_unknown_edges = 0;
+  int          irq_windows       = 0;
+
+  always @(negedge rst_n) begin
+    irqm_reset_free = 1'b0;
+  end
+
+  function automatic bit irqm_reset_settled(realtime data_ns);
+    return rst_n === 1'b1
+        && rst_n_rise_ns + real'(IRQM_RESET_CLK_EDGES) * period_ns
+           + real'(IRQM_RESET_HCLK_EDGES) * hclk_period_ns <= data_ns;
+  endfunction
+
+  // A read that ends at this edge shows the registers as the edge before left them
+  function automatic void irqm_read();
+    if (irqm_addr == REG_STATUS) begin
+      if (hrdata[ST_PENDING] === 1'b0) begin
+        irqm_pending_free = 1'b1;
+      end
+      if (rst_n !== 1'b1) begin
+        irqm_reset_free = 1'b0;
+      end else if (hrdata[ST_COMPUTE_RESET] === 1'b0 && irqm_reset_settled(irqm_phase_ns)) begin
+        irqm_reset_free = 1'b1;
+      end
+      if (irqm_unknown) begin
+        irqm_unknown = 1'b0;
+        irqm_done = hrdata[ST_DONE] === 1'b1;
+        irqm_rising = irqm_rising && !irqm_done;
+      end else if (irqm_rising) begin
+        if (hrdata[ST_DONE] === 1'b1) begin
+          irqm_done = 1'b1;
+          irqm_rising = 1'b0;
+        end else begin
+          irqm_pinned = 1'b1;
+        end
+      end else if (hrdata[ST_DONE] !== irqm_done) begin
+        fail($sformatf("STATUS.DONE read %b where the register model holds %0d", hrdata[ST_DONE], irqm_done));
+      end
+    end else if (irqm_addr == REG_CTRL && hrdata[1] !== irqm_en) begin
+      fail($sformatf("CTRL.IRQ_EN read %b where the register model holds %0d", hrdata[1], irqm_en));
+    end
+  endfunction
+
+  // irq of this edge against the model after the edge before
+  function automatic void irqm_check();
+    if (irqm_unknown && irqm_en) begin
+      irq_unknown_edges++;
+      if (irq !== 1'b0 && irq !== 1'b1) begin
+        fail($sformatf("irq %b at an hclk edge with DONE unknown to the register model", irq));
+      end
+    end else if (irqm_rising && irqm_en && !irqm_pinned) begin
+      irq_window_edges++;
+      if (irq === 1'b1) begin
+        irqm_done = 1'b1;
+        irqm_rising = 1'b0;
+      end else if (irq !== 1'b0) begin
+        fail($sformatf("irq %b at an hclk edge in DONE's rise window", irq));
+      end
+    end else begin
+      irq_exact_edges++;
+      if (irq !== (irqm_done & irqm_en)) begin
+        fail($sformatf("irq %b at an hclk edge where the register model holds DONE %0d and IRQ_EN %0d",
+                       irq, irqm_done, irqm_en));
+        if (irq_misses == 0) begin
+          $error("irq %b at an hclk edge where the register model holds DONE %0d and IRQ_EN %0d",
+                 irq, irqm_done, irqm_en);
+        end
+        irq_misses++;
+      end
+    end
+    irqm_pinned = 1'b0;
+  endfunction
+
+  // A write that ends at this edge
+  function automatic void irqm_write_ends();
+    if (irqm_addr == REG_CTRL) begin
+      irqm_en = hwdata[1] === 1'b1;
+      if (hwdata[0] === 1'b1) begin
+        if (irqm_pending_free && irqm_reset_free) begin
+          irqm_done = 1'b0;
+          irqm_unknown = 1'b0;
+        end else if (irqm_done || irqm_unknown) begin
+          irqm_unknown = 1'b1;
+        end
+        irqm_pending_free = 1'b0;
+      end
+    end else if (irqm_addr == REG_STATUS && hwdata[ST_DONE] === 1'b1) begin
+      irqm_done = 1'b0;
+      irqm_unknown = 1'b0;
+    end
+  endfunction
+
+  always @(posedge hclk) begin
+    if (irqm_valid && irqm_phase && !irqm_write && hreadyout === 1'b1) begin
+      irqm_read();
+    end
+    if (irqm_valid) begin
+      irqm_check();
+    end
+
+    // The layer's end opens DONE's rise window
+    if (layer_ends != irqm_ends_seen) begin
+      irqm_ends_seen = layer_ends;
+      irq_windows++;
+      if (!irqm_done || irqm_unknown) begin
+        irqm_done = 1'b0;
+        irqm_rising = 1'b1;
+      end
+    end
+
+    if (hresetn !== 1'b1) begin
+      irqm_valid = 1'b1;
+      irqm_en = 1'b0;
+      irqm_done = 1'b0;
+      irqm_unknown = 1'b0;
+      irqm_pending_free = 1'b1;
+      irqm_phase = 1'b0;
+    end else if (hreadyout === 1'b1) begin
+      if (irqm_phase && irqm_write) begin
+        irqm_write_ends();
+      end
+      irqm_phase = hsel === 1'b1 && htrans[1] === 1'b1 && hsize === 3'd2
+                && (haddr === REG_CTRL || haddr === REG_STATUS);
+      irqm_write = hwrite === 1'b1;
+      irqm_addr = haddr;
+      irqm_phase_ns = $realtime;
+    end
+  end
+
+  // ECO 2's case (test=ahb): from a START written together with IRQ_EN over
+  // a DONE left set, to the new layer's end, irq stays low at every edge
+  bit     irq_quiet       = 1'b0;
+  longint irq_quiet_edges = 0;
+
+  always @(posedge hclk) begin
+    if (irq_quiet) begin
+      irq_quiet_edges++;
+      if (irq !== 1'b0) begin
+        fail($sformatf("irq %b after START and IRQ_EN were written over a DONE left set", irq));
+      end
+    end
+  end
+
+  // ==========================================================================
   // Run control
   // ==========================================================================
 
@@ -824,6 +1052,7 @@
 
   task automatic test_ahb();
     logic [31:0] value;
+    int quiet_ends;
 
     // First transfer after the power-on fabric reset
     u_ahb.clear();
@@ -958,6 +1187,50 @@
     random_layer(settings(1'b0, 2, 1, 504, 0, 12'h001), 50, 100);
     run_layer(layer, 1'b0);
 
+    // ECO 2: a layer ends with IRQ_EN 0, as when software polls, and leaves
+    // DONE set. IRQ_EN alone then raises irq and takes it down again. START
+    // and IRQ_EN written in one CTRL write clear DONE at the edge that sets
+    // IRQ_EN, so irq stays low across that edge and until the new layer's
+    // DONE. The register model checks every edge of it, and irq_quiet the
+    // edges from the write to the new layer's end on their own.
+    random_layer(settings(1'b1, 1, 1, 504, 0, 12'h006), 50, 100);
+    configure(layer, 1'b0);
+    start_layer(1'b0);
+    finish_layer(1'b0, 1'b0);
+    u_ahb.expect_read(REG_STATUS, 32'h2, 32'h2, "DONE left set with IRQ_EN 0");
+    irq_allowed = 1'b1;
+    u_ahb.write(REG_CTRL, 32'h2);
+    hclk_cycles(2);
+    if (irq !== 1'b1) begin
+      fail($sformatf("irq is %b after IRQ_EN was set over a DONE left set", irq));
+    end
+    u_ahb.write(REG_CTRL, 32'h0);
+    hclk_cycles(2);
+    if (irq !== 1'b0) begin
+      fail($sformatf("irq is %b after IRQ_EN was cleared over a DONE left set", irq));
+    end
+    irq_allowed = 1'b0;
+
+    random_layer(settings(1'b1, 1, 1, 504, 0, 12'h00C), 50, 100);
+    configure(layer, 1'b0);
+    quiet_ends = layer_ends;
+    irq_quiet_edges = 0;
+    irq_quiet = 1'b1;
+    start_layer(1'b1);
+    u_ahb.expect_read(REG_STATUS, 32'h2, 32'h0, "DONE after START and IRQ_EN in one write");
+    u_ahb.expect_read(REG_CTRL, 32'h2, 32'h2, "IRQ_EN written with START");
+    while (layer_ends == quiet_ends) begin
+      @(posedge hclk);
+    end
+    irq_quiet = 1'b0;
+    $display("START and IRQ_EN over a DONE left set: irq low for %0d hclk edges, to the layer's end",
+             irq_quiet_edges);
+    if (irq_quiet_edges < 10) begin
+      fail($sformatf("START and IRQ_EN over a DONE left set: irq watched for %0d hclk edges only",
+                     irq_quiet_edges));
+    end
+    finish_layer();
+
     // Fabric reset returns the defaults; first transfer after it
     fabric_reset_assert();
     hclk_cycles(3);
@@ -1498,6 +1771,11 @@
 
     clk_cycles(10);
     $display("test %s: %0d clk cycles", test_name, cycle);
+    $display("irq model: %0d hclk edges exact, %0d in DONE's rise windows of %0d layer ends, %0d with DONE unknown",
+             irq_exact_edges, irq_window_edges, irq_windows, irq_unknown_edges);
+    if (irq_exact_edges == 0) begin
+      fail("the irq register model checked no hclk edge");
+    end
     finish_run();
   end
 
