// ----------------------------------------------------------------------------
// mul_array.sv : sixteen signed 8x8 multipliers and product register
// ----------------------------------------------------------------------------
module mul_array
  import galago_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic                                        scan_en,

  input  logic                                        go,
  input  logic [VALUES-1:0][7:0]                      operand_value,
  input  logic [KERNELS-1:0][7:0]                     operand_weight,
  input  logic [KERNELS*VALUES-1:0]                   position_valid,
  input  logic [KERNELS*VALUES-1:0][2:0]              position_bank,
  input  logic [KERNELS*VALUES-1:0][TAG_BITS-1:0]     position_tag,

  output logic [KERNELS*VALUES-1:0]                   product_valid,
  output logic [KERNELS*VALUES-1:0][2:0]              product_bank,
  output logic [KERNELS*VALUES-1:0][TAG_BITS-1:0]     product_tag,
  output logic [KERNELS*VALUES-1:0][PRODUCT_BITS-1:0] product
);

  logic [KERNELS*VALUES-1:0][PRODUCT_BITS-1:0] product_next;

  for (genvar k = 0; k < KERNELS; k++) begin : g_kernel
    for (genvar i = 0; i < VALUES; i++) begin : g_value
      logic signed [7:0]              value;
      logic signed [7:0]              weight;
      logic signed [PRODUCT_BITS-1:0] result;

      assign value                = operand_value[i];
      assign weight               = operand_weight[k];
      assign result               = value * weight;
      assign product_next[4*k+i]  = result;
    end
  end

  // ==========================================================================
  // Product register
  // ==========================================================================
  logic                                        product_clk;
  logic [KERNELS*VALUES-1:0]                   product_valid_q;
  logic [KERNELS*VALUES-1:0][2:0]              product_bank_q;
  logic [KERNELS*VALUES-1:0][TAG_BITS-1:0]     product_tag_q;
  logic [KERNELS*VALUES-1:0][PRODUCT_BITS-1:0] product_q;

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (go),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_bank_q <= position_bank;
    product_tag_q  <= position_tag;
    product_q      <= product_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid_q <= '0;
    end else begin
      product_valid_q <= go ? position_valid : '0;
    end
  end

  assign product_valid = product_valid_q;
  assign product_bank  = product_bank_q;
  assign product_tag   = product_tag_q;
  assign product       = product_q;

endmodule
