// ----------------------------------------------------------------------------
// scan_shift_tb.sv : shift through both scan chains of a tile netlist
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS    = 2;
  localparam real PERIOD_NS = 5.0;

  logic          clk;
  logic          scan_en;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  // ==========================================================================
  // Design
  // ==========================================================================
  // Functional inputs are held low. With scan_en high every flop takes SI, so
  // their values never reach the chains.
  galago_tile dut (
    .clk           (clk),
    .rst_n         (1'b0),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .cfg_kernel3   (1'b0),
    .cfg_chunk     (9'd0),
    .cfg_first     (9'd0),
    .act_valid     (1'b0),
    .act_data      (64'd0),
    .act_credit    (),
    .wgt_valid     (1'b0),
    .wgt_data      (64'd0),
    .wgt_step_last (1'b0),
    .wgt_credit    (),
    .drain_count   (),
    .drain_grant   (1'b0),
    .drain_valid   (),
    .drain_data    (),
    .drain_last    (),
    .bank_update   ()
  );

  initial clk = 1'b0;
  always #(PERIOD_NS / 2.0) clk = ~clk;

  // ==========================================================================
  // Shift and compare
  // ==========================================================================
  // After edge n, the last flop of a chain of length L holds the bit shifted
  // in at edge n - L + 1. Every SDFH stage drives the next SI from QN, so
  // scan_out carries that bit inverted when L is odd.
  int  length [CHAINS];
  int  compared [CHAINS];
  int  mismatches [CHAINS];
  bit  sent [CHAINS][$];
  int  bits;
  int  seed;
  int  longest;
  bit  expected;

  initial begin
    if (!$value$plusargs("length0=%d", length[0]) || !$value$plusargs("length1=%d", length[1])) begin
      $fatal(1, "SCAN FAIL: +length0= and +length1= are required");
    end
    if (!$value$plusargs("bits=%d", bits)) begin
      bits = 128;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    longest = (length[0] > length[1]) ? length[0] : length[1];

    scan_en = 1'b1;
    scan_in = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain]   = 0;
      mismatches[chain] = 0;
    end

    for (int edge_index = 0; edge_index < longest + bits; edge_index++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        // A fixed 0011 run opens the pattern, random bits follow
        scan_in[chain] = (edge_index < 4) ? (edge_index >= 2) : $urandom_range(1, 0);
        sent[chain].push_back(scan_in[chain]);
      end
      @(posedge clk);
      #(PERIOD_NS / 4.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int first = edge_index - length[chain] + 1;
        if (first >= 0 && first < bits) begin
          expected = sent[chain][first] ^ length[chain][0];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 5) begin
              $display("SCAN MISMATCH chain %0d edge %0d: scan_out %b, expected %b",
                       chain, edge_index, scan_out[chain], expected);
            end
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d length %0d compared %0d mismatches %0d",
               chain, length[chain], compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] != bits) begin
        $error("SCAN FAIL chain %0d", chain);
      end
    end
    if (mismatches[0] == 0 && mismatches[1] == 0 && compared[0] == bits && compared[1] == bits) begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
