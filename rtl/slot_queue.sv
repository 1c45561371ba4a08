// ----------------------------------------------------------------------------
// slot_queue.sv : drain slot eviction queue, four writes per cycle
// ----------------------------------------------------------------------------
module slot_queue
  import galago_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  input  logic [KERNELS-1:0]                    write_valid,
  input  logic [KERNELS-1:0][TAG_BITS-1:0]      write_tag,
  input  logic [KERNELS-1:0][SUM_BITS-1:0]      write_sum,
  output logic                                  ready,

  input  logic                                  pop,
  output logic [3:0]                            count,
  output logic                                  head_valid,
  output logic [1:0]                            head_kernel,
  output logic [TAG_BITS-1:0]                   head_tag,
  output logic [SUM_BITS-1:0]                   head_sum
);

  localparam int DEPTH      = SLOT_QUEUE_DEPTH;
  localparam int ENTRY_BITS = 2 + TAG_BITS + SUM_BITS;

  logic [2:0]                       write_ptr_q;
  logic [2:0]                       read_ptr_q;
  logic [3:0]                       count_q;
  logic [KERNELS-1:0][2:0]          write_position;
  logic [2:0]                       write_total;
  logic [DEPTH-1:0][ENTRY_BITS-1:0] entry_data;

  // ==========================================================================
  // Write positions
  // ==========================================================================
  // Writes from the four kernel groups are packed in kernel order behind the
  // write pointer.
  assign write_position[0] = write_ptr_q;
  assign write_position[1] = write_ptr_q + 3'(write_valid[0]);
  assign write_position[2] = write_ptr_q + 3'(write_valid[0]) + 3'(write_valid[1]);
  assign write_position[3] = write_ptr_q + 3'(write_valid[0]) + 3'(write_valid[1]) + 3'(write_valid[2]);
  assign write_total       = 3'(write_valid[0]) + 3'(write_valid[1]) + 3'(write_valid[2]) + 3'(write_valid[3]);

  // The eviction registers that feed this queue write at the next edge, so
  // a bank may evict only while four more entries fit behind them.
  assign ready = ({1'b0, count_q} + {2'b00, write_total}) <= 5'd4;

  // ==========================================================================
  // Storage
  // ==========================================================================
  for (genvar s = 0; s < DEPTH; s++) begin : g_entry
    logic                  entry_clk;
    logic [KERNELS-1:0]    take;
    logic [ENTRY_BITS-1:0] entry_next;
    logic [ENTRY_BITS-1:0] entry_data_q;

    for (genvar k = 0; k < KERNELS; k++) begin : g_take
      assign take[k] = write_valid[k] & (write_position[k] == 3'(s));
    end

    always_comb begin
      entry_next = '0;
      for (int k = 0; k < KERNELS; k++) begin
        entry_next = entry_next | ({ENTRY_BITS{take[k]}} & {2'(k), write_tag[k], write_sum[k]});
      end
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (|take),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data_q <= entry_next;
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
      write_ptr_q <= write_ptr_q + write_total;
      read_ptr_q  <= read_ptr_q + 3'(pop);
      count_q     <= count_q + 4'(write_total) - 4'(pop);
    end
  end

  assign count      = count_q;
  assign head_valid = (count_q != '0);
  assign {head_kernel, head_tag, head_sum} = entry_data[read_ptr_q];

endmodule
