// ----------------------------------------------------------------------------
// bank_queue.sv : bank input queue, two writes and one retire
// ----------------------------------------------------------------------------
module bank_queue
  import galago_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  input  logic                                  write_a_valid,
  input  logic [PRODUCT_BITS-1:0]               write_a_product,
  input  logic [TAG_BITS-1:0]                   write_a_tag,
  input  logic                                  write_b_valid,
  input  logic [PRODUCT_BITS-1:0]               write_b_product,
  input  logic [TAG_BITS-1:0]                   write_b_tag,

  input  logic                                  pop,
  input  logic [BANK_ENTRIES-1:0]               entry_valid,
  input  logic [BANK_ENTRIES-1:0][TAG_BITS-1:0] entry_tag,
  input  logic [BANK_ENTRIES-1:0]               entry_write,

  output logic                                  head_valid,
  output logic [PRODUCT_BITS-1:0]               head_product,
  output logic [TAG_BITS-1:0]                   head_tag,
  output logic [BANK_ENTRIES-1:0]               head_hit
);

  localparam int DEPTH      = BANK_QUEUE_DEPTH;
  localparam int COUNT_BITS = 3;

  logic [COUNT_BITS-1:0]                 count_q;
  logic [COUNT_BITS-1:0]                 count_next;
  logic                                  head_valid_q;
  logic [DEPTH-1:1][PRODUCT_BITS-1:0]    slot_product;
  logic [DEPTH-1:1][TAG_BITS-1:0]        slot_tag;
  logic [DEPTH-1:0]                      slot_write;
  logic [DEPTH-1:0]                      slot_shift;
  logic [DEPTH-1:0]                      slot_take_a;
  logic [DEPTH-1:0]                      slot_take_b;
  logic [BANK_ENTRIES-1:0]               hit_from_a;
  logic [BANK_ENTRIES-1:0]               hit_from_next;

  // ==========================================================================
  // Slot write selects
  // ==========================================================================
  // The queue shifts towards slot 0 on a retire. Both cases are decoded from
  // the count alone, so the late retire only steers the last mux.
  for (genvar s = 0; s < DEPTH; s++) begin : g_select
    logic shift_on_pop;
    logic take_a_on_pop;
    logic take_b_on_pop;
    logic take_a_on_hold;
    logic take_b_on_hold;

    assign shift_on_pop   = (int'(count_q) > s + 1);
    assign take_a_on_pop  = write_a_valid & (int'(count_q) == s + 1);
    assign take_b_on_pop  = write_b_valid & (int'(count_q) == s);
    assign take_a_on_hold = write_a_valid & (int'(count_q) == s);
    assign take_b_on_hold = write_b_valid & (int'(count_q) + 1 == s);

    assign slot_shift[s]  = pop & shift_on_pop;
    assign slot_take_a[s] = pop ? take_a_on_pop : take_a_on_hold;
    assign slot_take_b[s] = pop ? take_b_on_pop : take_b_on_hold;
    assign slot_write[s]  = slot_shift[s] | slot_take_a[s] | slot_take_b[s];
  end

  // ==========================================================================
  // Head slot
  // ==========================================================================
  // The tag compare for the next head is made here against the entries as the
  // bank leaves them this cycle, so the bank sees a registered one-hot hit.
  for (genvar e = 0; e < BANK_ENTRIES; e++) begin : g_hit
    assign hit_from_a[e]    = entry_write[e] ? (head_tag == write_a_tag)
                                             : (entry_valid[e] & (entry_tag[e] == write_a_tag));
    assign hit_from_next[e] = entry_write[e] ? (head_tag == slot_tag[1])
                                             : (entry_valid[e] & (entry_tag[e] == slot_tag[1]));
  end

  logic                          head_clk;
  logic [PRODUCT_BITS-1:0]       head_product_q;
  logic [TAG_BITS-1:0]           head_tag_q;
  logic [BANK_ENTRIES-1:0]       head_hit_q;

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (slot_write[0]),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (slot_shift[0]) begin
      head_product_q <= slot_product[1];
      head_tag_q     <= slot_tag[1];
      head_hit_q     <= hit_from_next;
    end else begin
      head_product_q <= write_a_product;
      head_tag_q     <= write_a_tag;
      head_hit_q     <= hit_from_a;
    end
  end

  // ==========================================================================
  // Storage slots
  // ==========================================================================
  for (genvar s = 1; s < DEPTH; s++) begin : g_store
    logic                    store_clk;
    logic [PRODUCT_BITS-1:0] store_product_q;
    logic [TAG_BITS-1:0]     store_tag_q;
    logic [PRODUCT_BITS-1:0] upper_product;
    logic [TAG_BITS-1:0]     upper_tag;

    if (s + 1 < DEPTH) begin : g_upper
      assign upper_product = slot_product[s+1];
      assign upper_tag     = slot_tag[s+1];
    end else begin : g_top
      assign upper_product = '0;
      assign upper_tag     = '0;
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_write[s]),
      .test_enable (scan_en),
      .gated_clk   (store_clk)
    );

    always_ff @(posedge store_clk) begin
      if (slot_shift[s]) begin
        store_product_q <= upper_product;
        store_tag_q     <= upper_tag;
      end else if (slot_take_a[s]) begin
        store_product_q <= write_a_product;
        store_tag_q     <= write_a_tag;
      end else begin
        store_product_q <= write_b_product;
        store_tag_q     <= write_b_tag;
      end
    end

    assign slot_product[s] = store_product_q;
    assign slot_tag[s]     = store_tag_q;
  end

  // ==========================================================================
  // Occupancy
  // ==========================================================================
  assign count_next = count_q
                    - COUNT_BITS'(pop)
                    + COUNT_BITS'(write_a_valid)
                    + COUNT_BITS'(write_b_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q      <= '0;
      head_valid_q <= 1'b0;
    end else begin
      count_q      <= count_next;
      head_valid_q <= (count_next != '0);
    end
  end

  assign head_valid   = head_valid_q;
  assign head_product = head_product_q;
  assign head_tag     = head_tag_q;
  assign head_hit     = head_hit_q;

endmodule
