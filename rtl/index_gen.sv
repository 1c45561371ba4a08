// ----------------------------------------------------------------------------
// index_gen.sv : footprint positions, bank credits and operand register
// ----------------------------------------------------------------------------
module index_gen
  import galago_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         rst_n,
  input  logic                                         scan_en,

  input  logic                                         issue,
  input  logic [VALUES-1:0]                            select,
  input  logic [VALUES-1:0][7:0]                       group_value,
  input  logic [VALUES-1:0][BASE_BITS-1:0]             group_base,
  input  logic [KERNELS-1:0][7:0]                      weight_value,
  input  logic [KERNELS-1:0][4:0]                      weight_offset,
  input  logic [KERNELS-1:0]                           weight_mask,
  output logic                                         index_ready,

  input  logic [BANKS-1:0]                             bank_retire,

  output logic                                         go,
  output logic                                         index_valid,
  output logic [VALUES-1:0][7:0]                       operand_value,
  output logic [KERNELS-1:0][7:0]                      operand_weight,
  output logic [KERNELS*VALUES-1:0]                    position_valid,
  output logic [KERNELS*VALUES-1:0][2:0]               position_bank,
  output logic [KERNELS*VALUES-1:0][TAG_BITS-1:0]      position_tag
);

  // ==========================================================================
  // Footprint positions
  // ==========================================================================
  // Product n = 4k + i pairs value i with kernel k.
  logic [KERNELS*VALUES-1:0]                 next_valid;
  logic [KERNELS*VALUES-1:0][BASE_BITS-1:0]  next_position;
  logic [BANKS-1:0]                          next_need_one;
  logic [BANKS-1:0]                          next_need_two;

  // Selected values per bank class (base modulo 8), at most two each
  logic [SLOTS-1:0] class_one;
  logic [SLOTS-1:0] class_two;

  for (genvar c = 0; c < SLOTS; c++) begin : g_class
    logic [VALUES-1:0] member;

    for (genvar i = 0; i < VALUES; i++) begin : g_member
      assign member[i] = select[i] & (group_base[i][2:0] == 3'(c));
    end

    assign class_one[c] = |member;
    assign class_two[c] = (member[0] & member[1]) | (member[0] & member[2]) | (member[0] & member[3])
                        | (member[1] & member[2]) | (member[1] & member[3]) | (member[2] & member[3]);
  end

  for (genvar k = 0; k < KERNELS; k++) begin : g_kernel
    for (genvar i = 0; i < VALUES; i++) begin : g_value
      assign next_valid[4*k+i]    = select[i] & weight_mask[k];
      assign next_position[4*k+i] = group_base[i] + {1'b0, weight_offset[k]};
    end

    // Bank j of this kernel takes the values of class j - offset (modulo 8).
    for (genvar j = 0; j < SLOTS; j++) begin : g_bank
      logic [2:0] source;

      assign source               = 3'(j) - weight_offset[k][2:0];
      assign next_need_one[8*k+j] = weight_mask[k] & class_one[source];
      assign next_need_two[8*k+j] = weight_mask[k] & class_two[source];
    end
  end

  // ==========================================================================
  // Index register
  // ==========================================================================
  logic                                      index_clk;
  logic                                      index_valid_q;
  logic [VALUES-1:0][7:0]                    operand_value_q;
  logic [KERNELS-1:0][7:0]                   operand_weight_q;
  logic [KERNELS*VALUES-1:0]                 position_valid_q;
  logic [KERNELS*VALUES-1:0][2:0]            position_bank_q;
  logic [KERNELS*VALUES-1:0][TAG_BITS-1:0]   position_tag_q;
  logic [BANKS-1:0]                          need_one_q;
  logic [BANKS-1:0]                          need_two_q;

  clock_gate u_index_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (index_clk)
  );

  always_ff @(posedge index_clk) begin
    operand_value_q  <= group_value;
    operand_weight_q <= weight_value;
    position_valid_q <= next_valid;
    need_one_q       <= next_need_one;
    need_two_q       <= next_need_two;
    for (int n = 0; n < KERNELS*VALUES; n++) begin
      position_bank_q[n] <= next_position[n][2:0];
      position_tag_q[n]  <= next_position[n][5:3];
    end
  end

  // ==========================================================================
  // Bank credits
  // ==========================================================================
  // A credit is taken when products leave this stage and returned one cycle
  // after the bank retires them, so a queue never holds more than its depth.
  logic [BANKS-1:0][2:0] credit_q;
  logic [BANKS-1:0]      credit_ok;

  for (genvar b = 0; b < BANKS; b++) begin : g_credit
    logic [2:0] taken;

    assign credit_ok[b] = need_two_q[b] ? (credit_q[b][2] | credit_q[b][1])
                                        : (~need_one_q[b] | (credit_q[b] != 3'd0));
    assign taken        = go ? {1'b0, need_two_q[b], need_one_q[b] & ~need_two_q[b]} : 3'd0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_q[b] <= 3'(BANK_QUEUE_DEPTH);
      end else begin
        credit_q[b] <= credit_q[b] - taken + 3'(bank_retire[b]);
      end
    end
  end

  assign go          = index_valid_q & (&credit_ok);
  assign index_ready = ~index_valid_q | go;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index_valid_q <= 1'b0;
    end else if (issue) begin
      index_valid_q <= |next_valid;
    end else if (go) begin
      index_valid_q <= 1'b0;
    end
  end

  assign index_valid    = index_valid_q;
  assign operand_value  = operand_value_q;
  assign operand_weight = operand_weight_q;
  assign position_valid = position_valid_q;
  assign position_bank  = position_bank_q;
  assign position_tag   = position_tag_q;

endmodule
