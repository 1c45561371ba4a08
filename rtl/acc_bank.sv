// ----------------------------------------------------------------------------
// acc_bank.sv : four-entry tagged accumulator bank with LRU replacement
// ----------------------------------------------------------------------------
module acc_bank
  import galago_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  input  logic                                  head_valid,
  input  logic [PRODUCT_BITS-1:0]               head_product,
  input  logic [TAG_BITS-1:0]                   head_tag,
  input  logic [BANK_ENTRIES-1:0]               head_hit,
  output logic                                  pop,

  output logic [BANK_ENTRIES-1:0]               entry_valid,
  output logic [BANK_ENTRIES-1:0][TAG_BITS-1:0] entry_tag,
  output logic [BANK_ENTRIES-1:0]               entry_write,
  output logic                                  retire_q,

  input  logic                                  slot_ready,
  output logic                                  evict_valid_q,
  output logic [TAG_BITS-1:0]                   evict_tag_q,
  output logic [SUM_BITS-1:0]                   evict_sum_q,

  input  logic                                  flush_clear,
  input  logic [1:0]                            read_entry,
  output logic                                  read_valid,
  output logic [TAG_BITS-1:0]                   read_tag,
  output logic [SUM_BITS-1:0]                   read_sum
);

  logic [BANK_ENTRIES-1:0][SUM_BITS-1:0] entry_sum;
  logic [BANK_ENTRIES-1:0]               first_free;
  logic [BANK_ENTRIES-1:0]               least_recent;
  logic [BANK_ENTRIES-1:0]               victim;
  logic [BANK_ENTRIES-1:0]               read_select;
  logic [BANK_ENTRIES-1:0]               victim_select;
  logic [SUM_BITS-1:0]                   hit_sum;
  logic [SUM_BITS-1:0]                   new_sum;
  logic [SUM_BITS-1:0]                   victim_sum;
  logic [TAG_BITS-1:0]                   victim_tag;
  logic                                  miss;
  logic                                  full;
  logic                                  must_evict;
  logic                                  evict;
  logic                                  evict_clk;

  // LRU order, older_q[n] for the pairs 01 02 03 12 13 23
  // Bit set means the lower entry of the pair was used less recently.
  logic [5:0]                            older_q;

  // ==========================================================================
  // Victim choice
  // ==========================================================================
  assign miss = ~|head_hit;
  assign full = &entry_valid;

  assign first_free[0] = ~entry_valid[0];
  assign first_free[1] = entry_valid[0] & ~entry_valid[1];
  assign first_free[2] = entry_valid[0] & entry_valid[1] & ~entry_valid[2];
  assign first_free[3] = entry_valid[0] & entry_valid[1] & entry_valid[2] & ~entry_valid[3];

  assign least_recent[0] = older_q[0] & older_q[1] & older_q[2];
  assign least_recent[1] = ~older_q[0] & older_q[3] & older_q[4];
  assign least_recent[2] = ~older_q[1] & ~older_q[3] & older_q[5];
  assign least_recent[3] = ~older_q[2] & ~older_q[4] & ~older_q[5];

  assign victim = full ? least_recent : first_free;

  // ==========================================================================
  // Read-modify-write
  // ==========================================================================
  // The head holds while its eviction cannot enter the slot queue.
  assign must_evict = miss & full;
  assign pop        = head_valid & ~(must_evict & ~slot_ready);
  assign evict      = pop & must_evict;

  assign entry_write = {BANK_ENTRIES{pop}} & (head_hit | ({BANK_ENTRIES{miss}} & victim));

  // A miss selects no entry, so the adder then starts a new sum from zero.
  always_comb begin
    hit_sum = '0;
    for (int e = 0; e < BANK_ENTRIES; e++) begin
      hit_sum = hit_sum | ({SUM_BITS{head_hit[e]}} & entry_sum[e]);
    end
  end

  assign new_sum = hit_sum + {{(SUM_BITS-PRODUCT_BITS){head_product[PRODUCT_BITS-1]}}, head_product};

  // ==========================================================================
  // Entries
  // ==========================================================================
  for (genvar e = 0; e < BANK_ENTRIES; e++) begin : g_entry
    logic                entry_clk;
    logic                entry_valid_q;
    logic [TAG_BITS-1:0] entry_tag_q;
    logic [SUM_BITS-1:0] entry_sum_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_tag_q <= head_tag;
      entry_sum_q <= new_sum;
    end

    always_ff @(posedge clk) begin
      if (!rst_n || flush_clear) begin
        entry_valid_q <= 1'b0;
      end else if (entry_write[e]) begin
        entry_valid_q <= 1'b1;
      end
    end

    assign entry_valid[e] = entry_valid_q;
    assign entry_tag[e]   = entry_tag_q;
    assign entry_sum[e]   = entry_sum_q;
  end

  // ==========================================================================
  // LRU update
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      older_q <= '1;
    end else if (pop) begin
      older_q[0] <= (older_q[0] | entry_write[1]) & ~entry_write[0];
      older_q[1] <= (older_q[1] | entry_write[2]) & ~entry_write[0];
      older_q[2] <= (older_q[2] | entry_write[3]) & ~entry_write[0];
      older_q[3] <= (older_q[3] | entry_write[2]) & ~entry_write[1];
      older_q[4] <= (older_q[4] | entry_write[3]) & ~entry_write[1];
      older_q[5] <= (older_q[5] | entry_write[3]) & ~entry_write[2];
    end
  end

  // ==========================================================================
  // Eviction register
  // ==========================================================================
  // The victim mux also serves the flush read. A bank only evicts with a
  // valid head, and the queues are empty during a flush, so the head valid
  // bit chooses between the two selects.
  for (genvar e = 0; e < BANK_ENTRIES; e++) begin : g_read
    assign read_select[e] = (read_entry == 2'(e));
  end

  assign victim_select = head_valid ? victim : read_select;

  always_comb begin
    victim_sum = '0;
    victim_tag = '0;
    for (int e = 0; e < BANK_ENTRIES; e++) begin
      victim_sum = victim_sum | ({SUM_BITS{victim_select[e]}} & entry_sum[e]);
      victim_tag = victim_tag | ({TAG_BITS{victim_select[e]}} & entry_tag[e]);
    end
  end

  clock_gate u_evict_gate (
    .clk         (clk),
    .enable      (evict),
    .test_enable (scan_en),
    .gated_clk   (evict_clk)
  );

  always_ff @(posedge evict_clk) begin
    evict_tag_q <= victim_tag;
    evict_sum_q <= victim_sum;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evict_valid_q <= 1'b0;
      retire_q      <= 1'b0;
    end else begin
      evict_valid_q <= evict;
      retire_q      <= pop;
    end
  end

  // ==========================================================================
  // Flush read
  // ==========================================================================
  assign read_valid = |(read_select & entry_valid);
  assign read_tag   = victim_tag;
  assign read_sum   = victim_sum;

endmodule
