// ----------------------------------------------------------------------------
// top_scan_shift_tb.sv : shift through the top's own scan chains
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module top_scan_shift_tb #(
  parameter int N_TILES = 7
);

  localparam int CHAINS     = 2 * N_TILES + 3;
  localparam int OWN_CHAINS = 3;
  localparam int FIRST_OWN  = 2 * N_TILES;
  localparam real PERIOD_NS = 5.0;

  logic              clk;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  // ==========================================================================
  // Design
  // ==========================================================================
  // Both clocks shift at 200 MHz on the same edges. Functional inputs and
  // both resets are held low, and with scan_en high every flop takes SI.
  galago_pea dut (
    .clk         (clk),
    .rst_n       (1'b0),
    .hclk        (clk),
    .hresetn     (1'b0),
    .act_valid   ('0),
    .act_ready   (),
    .act_data    ('0),
    .wgt_valid   (1'b0),
    .wgt_ready   (),
    .wgt_data    ('0),
    .drain_valid (),
    .drain_ready (1'b0),
    .drain_data  (),
    .drain_tile  (),
    .drain_last  (),
    .hsel        (1'b0),
    .haddr       ('0),
    .htrans      ('0),
    .hwrite      (1'b0),
    .hsize       ('0),
    .hwdata      ('0),
    .hready      (1'b1),
    .hrdata      (),
    .hreadyout   (),
    .hresp       (),
    .irq         (),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  initial clk = 1'b0;
  always #(PERIOD_NS / 2.0) clk = ~clk;

  // ==========================================================================
  // Shift and compare
  // ==========================================================================
  // After edge n, the last flop of a chain of length L holds the bit shifted
  // in at edge n - L + 1, inverted when L is odd because SDFH passes QN on.
  int  length [OWN_CHAINS];
  int  compared [OWN_CHAINS];
  int  mismatches [OWN_CHAINS];
  bit  sent [OWN_CHAINS][$];
  int  bits;
  int  seed;
  int  longest;
  int  port;
  bit  expected;
  bit  passed;

  initial begin
    if (!$value$plusargs("length0=%d", length[0]) || !$value$plusargs("length1=%d", length[1]) ||
        !$value$plusargs("length2=%d", length[2])) begin
      $fatal(1, "SCAN FAIL: +length0=, +length1= and +length2= are required");
    end
    if (!$value$plusargs("bits=%d", bits)) begin
      bits = 128;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    longest = 0;
    for (int chain = 0; chain < OWN_CHAINS; chain++) begin
      longest = (length[chain] > longest) ? length[chain] : longest;
      compared[chain]   = 0;
      mismatches[chain] = 0;
    end

    scan_en = 1'b1;
    scan_in = '0;
    for (int edge_index = 0; edge_index < longest + bits; edge_index++) begin
      @(negedge clk);
      for (int chain = 0; chain < OWN_CHAINS; chain++) begin
        // A fixed 0011 run opens the pattern, random bits follow
        scan_in[FIRST_OWN + chain] = (edge_index < 4) ? (edge_index >= 2) : $urandom_range(1, 0);
        sent[chain].push_back(scan_in[FIRST_OWN + chain]);
      end
      @(posedge clk);
      #(PERIOD_NS / 4.0);
      for (int chain = 0; chain < OWN_CHAINS; chain++) begin
        automatic int first = edge_index - length[chain] + 1;
        port = FIRST_OWN + chain;
        if (first >= 0 && first < bits) begin
          expected = sent[chain][first] ^ length[chain][0];
          compared[chain]++;
          if (scan_out[port] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 5) begin
              $display("SCAN MISMATCH chain %0d edge %0d: scan_out %b, expected %b",
                       port, edge_index, scan_out[port], expected);
            end
          end
        end
      end
    end

    passed = 1'b1;
    for (int chain = 0; chain < OWN_CHAINS; chain++) begin
      $display("SCAN chain %0d length %0d compared %0d mismatches %0d",
               FIRST_OWN + chain, length[chain], compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] != bits) begin
        $error("SCAN FAIL chain %0d", FIRST_OWN + chain);
        passed = 1'b0;
      end
    end
    if (passed) begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
