// ----------------------------------------------------------------------------
// lane_buffer.sv : activation group buffer with bypass when empty
// ----------------------------------------------------------------------------
module lane_buffer
  import galago_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  write_valid,
  input  logic [GROUP_BITS-1:0] write_data,

  output logic                  head_valid,
  output logic [GROUP_BITS-1:0] head_data,
  input  logic                  pop
);

  localparam int DEPTH = LANE_DEPTH;

  logic [2:0]                        write_ptr_q;
  logic [2:0]                        read_ptr_q;
  logic [3:0]                        count_q;
  logic                              stored;
  logic                              bypass;
  logic                              push;
  logic                              take;
  logic [DEPTH-1:0][GROUP_BITS-1:0]  entry_data;

  assign stored = (count_q != '0);
  assign bypass = ~stored & write_valid & pop;
  assign push   = write_valid & ~bypass;
  assign take   = stored & pop;

  // ==========================================================================
  // Storage
  // ==========================================================================
  for (genvar s = 0; s < DEPTH; s++) begin : g_entry
    logic                  entry_clk;
    logic [GROUP_BITS-1:0] entry_data_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (write_ptr_q == 3'(s))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data_q <= write_data;
    end

    assign entry_data[s] = entry_data_q;
  end

  // ==========================================================================
  // Pointers
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
      read_ptr_q  <= '0;
      count_q     <= '0;
    end else begin
      write_ptr_q <= write_ptr_q + 3'(push);
      read_ptr_q  <= read_ptr_q + 3'(take);
      count_q     <= count_q + 4'(push) - 4'(take);
    end
  end

  assign head_valid = stored | write_valid;
  assign head_data  = stored ? entry_data[read_ptr_q] : write_data;

endmodule
