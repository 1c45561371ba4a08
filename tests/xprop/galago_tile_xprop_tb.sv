// ----------------------------------------------------------------------------
// galago_tile_xprop_tb.sv : tile control outputs known after reset
// ----------------------------------------------------------------------------
module galago_tile_xprop_tb;

  timeunit 1ns;
  timeprecision 100fs;

  localparam realtime CLK_HALF     = 0.4165ns;
  localparam int      RESET_CYCLES = 8;
  localparam int      CHECK_CYCLES = 256;
  localparam int      REPORT_LIMIT = 10;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;

  logic         act_credit;
  logic         wgt_credit;
  logic [5:0]   drain_count;
  logic         drain_valid;
  logic [255:0] drain_data;
  logic         drain_last;
  logic         bank_update;
  logic [1:0]   scan_out;

  always #(CLK_HALF) clk = ~clk;

  // ==========================================================================
  // Design, every input held at a known value
  // ==========================================================================
  galago_tile dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .scan_in       (2'b00),
    .scan_out      (scan_out),
    .cfg_kernel3   (1'b1),
    .cfg_chunk     (9'd504),
    .cfg_first     (9'd504),
    .act_valid     (1'b0),
    .act_data      (64'd0),
    .act_credit    (act_credit),
    .wgt_valid     (1'b0),
    .wgt_data      (64'd0),
    .wgt_step_last (1'b0),
    .wgt_credit    (wgt_credit),
    .drain_count   (drain_count),
    .drain_grant   (1'b0),
    .drain_valid   (drain_valid),
    .drain_data    (drain_data),
    .drain_last    (drain_last),
    .bank_update   (bank_update)
  );

  // ==========================================================================
  // Reset, then checks
  // ==========================================================================
  int unknown_count = 0;
  int checked_cycles = 0;

  task automatic check_known(input string name, input logic [63:0] value);
    if ($isunknown(value)) begin
      unknown_count++;
      if (unknown_count <= REPORT_LIMIT) begin
        $error("XPROP galago_tile: %s is %0b at %t, cycle %0d after reset", name, value, $realtime, checked_cycles);
      end
    end
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // Outputs are registered, so each cycle is sampled just before its edge.
    repeat (CHECK_CYCLES) begin
      @(negedge clk);
      checked_cycles++;
      check_known("act_credit", 64'(act_credit));
      check_known("wgt_credit", 64'(wgt_credit));
      check_known("drain_count", 64'(drain_count));
      check_known("drain_valid", 64'(drain_valid));
      check_known("drain_last", 64'(drain_last));
      check_known("bank_update", 64'(bank_update));
    end

    if (unknown_count != 0) begin
      $error("XPROP FAIL galago_tile: %0d unknown control outputs in %0d cycles", unknown_count, checked_cycles);
    end else begin
      $display("XPROP PASS galago_tile: 6 control outputs known for %0d clk cycles after reset", checked_cycles);
    end
    $finish;
  end

endmodule
