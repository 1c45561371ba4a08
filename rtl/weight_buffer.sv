// ----------------------------------------------------------------------------
// weight_buffer.sv : weight tuple buffer and current tuple register
// ----------------------------------------------------------------------------
module weight_buffer
  import galago_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           kernel3,

  input  logic                           write_valid,
  input  logic [63:0]                    write_data,
  input  logic                           write_step_last,

  output logic                           current_valid,
  output logic [KERNELS-1:0][7:0]        current_value,
  output logic [KERNELS-1:0][4:0]        current_offset,
  output logic [KERNELS-1:0]             current_mask,
  output logic                           current_step_last,
  input  logic                           pop
);

  // One tuple is held in the current register, the rest in storage.
  localparam int DEPTH       = WEIGHT_DEPTH - 1;
  localparam int TUPLE_BITS  = KERNELS * 13 + KERNELS + 1;

  // ==========================================================================
  // Tap offsets
  // ==========================================================================
  // The footprint offset 20 - 9r - s of each tap is stored with the tuple.
  logic [TUPLE_BITS-1:0] write_tuple;
  logic [KERNELS-1:0][4:0] write_offset;

  for (genvar k = 0; k < KERNELS; k++) begin : g_offset
    always_comb begin
      case (write_data[12*k+8 +: 4])
        4'd0:    write_offset[k] = 5'd20;
        4'd1:    write_offset[k] = 5'd19;
        4'd2:    write_offset[k] = 5'd18;
        4'd3:    write_offset[k] = 5'd11;
        4'd4:    write_offset[k] = 5'd10;
        4'd5:    write_offset[k] = 5'd9;
        4'd6:    write_offset[k] = 5'd2;
        4'd7:    write_offset[k] = 5'd1;
        default: write_offset[k] = 5'd0;
      endcase
      if (!kernel3) begin
        write_offset[k] = 5'd0;
      end
    end
  end

  assign write_tuple = {write_step_last,
                        write_data[WGT_MASK_LSB +: KERNELS],
                        write_offset,
                        write_data[36 +: 8],
                        write_data[24 +: 8],
                        write_data[12 +: 8],
                        write_data[0 +: 8]};

  // ==========================================================================
  // Storage
  // ==========================================================================
  logic [3:0]                       write_ptr_q;
  logic [3:0]                       read_ptr_q;
  logic [3:0]                       count_q;
  logic                             stored;
  logic                             push;
  logic                             take;
  logic                             load_current;
  logic                             current_valid_q;
  logic [DEPTH-1:0][TUPLE_BITS-1:0] entry_tuple;

  // An arriving tuple goes straight to the current register when storage is
  // empty, and is consumed without a write when the current tuple is absent
  // and completes in the same cycle.
  assign stored       = (count_q != '0);
  assign take         = current_valid_q & pop & stored;
  assign load_current = (current_valid_q & pop & (stored | write_valid))
                      | (~current_valid_q & write_valid & ~pop);
  assign push         = write_valid & current_valid_q & ~(pop & ~stored);

  for (genvar s = 0; s < DEPTH; s++) begin : g_entry
    logic                  entry_clk;
    logic [TUPLE_BITS-1:0] entry_tuple_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (write_ptr_q == 4'(s))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_tuple_q <= write_tuple;
    end

    assign entry_tuple[s] = entry_tuple_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
      read_ptr_q  <= '0;
      count_q     <= '0;
    end else begin
      if (push) begin
        write_ptr_q <= (write_ptr_q == 4'(DEPTH - 1)) ? 4'd0 : write_ptr_q + 4'd1;
      end
      if (take) begin
        read_ptr_q <= (read_ptr_q == 4'(DEPTH - 1)) ? 4'd0 : read_ptr_q + 4'd1;
      end
      count_q <= count_q + 4'(push) - 4'(take);
    end
  end

  // ==========================================================================
  // Current tuple
  // ==========================================================================
  logic                  current_clk;
  logic [TUPLE_BITS-1:0] current_tuple_q;
  logic [TUPLE_BITS-1:0] current_tuple;
  logic [TUPLE_BITS-1:0] stored_tuple;

  always_comb begin
    stored_tuple = '0;
    for (int s = 0; s < DEPTH; s++) begin
      if (read_ptr_q == 4'(s)) begin
        stored_tuple = entry_tuple[s];
      end
    end
  end

  clock_gate u_current_gate (
    .clk         (clk),
    .enable      (load_current),
    .test_enable (scan_en),
    .gated_clk   (current_clk)
  );

  always_ff @(posedge current_clk) begin
    current_tuple_q <= stored ? stored_tuple : write_tuple;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid_q <= 1'b0;
    end else if (pop | ~current_valid_q) begin
      current_valid_q <= load_current;
    end
  end

  // Until a tuple is held, the input register is the current tuple, so a
  // tuple that arrives with its first group is used at once.
  assign current_valid = current_valid_q | write_valid;
  assign current_tuple = current_valid_q ? current_tuple_q : write_tuple;

  assign current_value     = current_tuple[0 +: KERNELS*8];
  assign current_offset    = current_tuple[KERNELS*8 +: KERNELS*5];
  assign current_mask      = current_tuple[KERNELS*13 +: KERNELS];
  assign current_step_last = current_tuple[TUPLE_BITS-1];

endmodule
