diff -ruN a/rtl/ahb_regs.sv b/rtl/ahb_regs.sv
--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -133,6 +133,9 @@
 
   logic irq_enable;
   logic status_done;
+  logic irq_enable_next;
+  logic status_done_next;
+  logic irq_q;
   logic status_dropped;
   logic status_ignored;
   logic start_write;
@@ -151,12 +154,8 @@
       chunk       <= 9'd504;
       phase       <= 9'd0;
       tile_enable <= '1;
-      irq_enable  <= 1'b0;
     end else if (write_now) begin
       case (phase_word)
-        ADDR_CTRL: begin
-          irq_enable <= hwdata[1];
-        end
         ADDR_KERNEL: begin
           kernel3 <= hwdata[0];
         end
@@ -184,17 +183,9 @@
   // event, because that event can only belong to the layer before it.
   always_ff @(posedge hclk) begin
     if (!hresetn) begin
-      status_done    <= 1'b0;
       status_dropped <= 1'b0;
       status_ignored <= 1'b0;
     end else begin
-      if (start_request) begin
-        status_done <= 1'b0;
-      end else if (layer_done) begin
-        status_done <= 1'b1;
-      end else if (status_write && hwdata[1]) begin
-        status_done <= 1'b0;
-      end
       if ((start_write && compute_in_reset) || start_aborted) begin
         status_dropped <= 1'b1;
       end else if (status_write && hwdata[2]) begin
@@ -208,7 +199,43 @@
     end
   end
 
-  assign irq = status_done & irq_enable;
+  // IRQ_EN and DONE, and the interrupt. The next states are written once, so
+  // that both registers and the interrupt register take the same values.
+  always_comb begin
+    irq_enable_next = irq_enable;
+    if (write_now && (phase_word == ADDR_CTRL)) begin
+      irq_enable_next = hwdata[1];
+    end
+  end
+
+  always_comb begin
+    status_done_next = status_done;
+    if (start_request) begin
+      status_done_next = 1'b0;
+    end else if (layer_done) begin
+      status_done_next = 1'b1;
+    end else if (status_write && hwdata[1]) begin
+      status_done_next = 1'b0;
+    end
+  end
+
+  // The interrupt is a register of its own, loaded with the next states of
+  // DONE and IRQ_EN, so that it equals their AND at every hclk edge and
+  // changes only at a register's output: a receiver on another clock never
+  // sees a pulse from the two registers' different clock-to-output times.
+  always_ff @(posedge hclk) begin
+    if (!hresetn) begin
+      irq_enable  <= 1'b0;
+      status_done <= 1'b0;
+      irq_q       <= 1'b0;
+    end else begin
+      irq_enable  <= irq_enable_next;
+      status_done <= status_done_next;
+      irq_q       <= status_done_next & irq_enable_next;
+    end
+  end
+
+  assign irq = irq_q;
 
   // Read data
   always_comb begin
