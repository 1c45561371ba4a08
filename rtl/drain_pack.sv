// ----------------------------------------------------------------------------
// drain_pack.sv : slot queues, beat commit and drain output register
// ----------------------------------------------------------------------------
module drain_pack
  import galago_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  input  logic [BANKS-1:0]                       evict_valid,
  input  logic [BANKS-1:0][TAG_BITS-1:0]         evict_tag,
  input  logic [BANKS-1:0][SUM_BITS-1:0]         evict_sum,
  output logic [SLOTS-1:0]                       slot_ready,

  input  logic [BANKS-1:0]                       read_valid,
  input  logic [BANKS-1:0][TAG_BITS-1:0]         read_tag,
  input  logic [BANKS-1:0][SUM_BITS-1:0]         read_sum,
  output logic [1:0]                             read_entry,

  input  logic                                   flush_commit,
  input  logic                                   flush_step,
  output logic                                   flush_done,
  output logic                                   drain_busy,

  input  logic                                   grant,
  output logic                                   drain_valid,
  output logic [255:0]                           drain_data,
  output logic                                   drain_last,
  output logic [DRAIN_COUNT_BITS-1:0]            drain_count
);

  logic                   flush_mode_q;
  logic                   flush_step_q;
  logic [3:0]             flush_beat_q;
  logic [3:0]             outstanding_q;
  logic                   send_evict;
  logic                   send_flush;
  logic                   commit_evict;

  assign send_evict = grant & ~flush_mode_q;
  assign send_flush = grant & flush_mode_q;
  assign flush_done = send_flush & (flush_beat_q == 4'(FLUSH_BEATS - 1));

  // ==========================================================================
  // Slot queues
  // ==========================================================================
  logic [SLOTS-1:0][3:0]          slot_count;
  logic [SLOTS-1:0]               slot_head_valid;
  logic [SLOTS-1:0][1:0]          slot_head_kernel;
  logic [SLOTS-1:0][TAG_BITS-1:0] slot_head_tag;
  logic [SLOTS-1:0][SUM_BITS-1:0] slot_head_sum;
  logic [SLOTS-1:0]               slot_ahead;

  for (genvar j = 0; j < SLOTS; j++) begin : g_slot
    logic [KERNELS-1:0]                 write_valid;
    logic [KERNELS-1:0][TAG_BITS-1:0]   write_tag;
    logic [KERNELS-1:0][SUM_BITS-1:0]   write_sum;

    for (genvar k = 0; k < KERNELS; k++) begin : g_kernel
      assign write_valid[k] = evict_valid[8*k+j];
      assign write_tag[k]   = evict_tag[8*k+j];
      assign write_sum[k]   = evict_sum[8*k+j];
    end

    slot_queue u_slot (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .write_valid (write_valid),
      .write_tag   (write_tag),
      .write_sum   (write_sum),
      .ready       (slot_ready[j]),
      .pop         (send_evict & slot_head_valid[j]),
      .count       (slot_count[j]),
      .head_valid  (slot_head_valid[j]),
      .head_kernel (slot_head_kernel[j]),
      .head_tag    (slot_head_tag[j]),
      .head_sum    (slot_head_sum[j])
    );

    assign slot_ahead[j] = (slot_count[j] > outstanding_q);
  end

  // ==========================================================================
  // Beat commit
  // ==========================================================================
  // An eviction beat is committed while some slot queue holds more entries
  // than the beats already committed and not yet granted.
  assign commit_evict = ~flush_mode_q & (|slot_ahead);
  assign drain_busy   = (|slot_head_valid) | (outstanding_q != '0);

  logic [DRAIN_COUNT_BITS-1:0] drain_count_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_count_q <= '0;
      outstanding_q <= '0;
      flush_mode_q  <= 1'b0;
      flush_step_q  <= 1'b0;
      flush_beat_q  <= '0;
    end else begin
      if (flush_commit) begin
        drain_count_q <= drain_count_q + DRAIN_COUNT_BITS'(FLUSH_BEATS);
      end else if (commit_evict) begin
        drain_count_q <= drain_count_q + 1'b1;
      end
      outstanding_q <= outstanding_q + 4'(commit_evict) - 4'(send_evict);
      if (flush_commit) begin
        flush_mode_q <= 1'b1;
        flush_step_q <= flush_step;
      end else if (flush_done) begin
        flush_mode_q <= 1'b0;
        flush_step_q <= 1'b0;
      end
      if (send_flush) begin
        flush_beat_q <= flush_beat_q + 4'd1;
      end
    end
  end

  assign read_entry = flush_beat_q[1:0];

  // ==========================================================================
  // Beat assembly
  // ==========================================================================
  logic [255:0] evict_beat;
  logic [255:0] flush_beat;

  for (genvar j = 0; j < SLOTS; j++) begin : g_beat
    logic [KERNELS-1:0] group;
    logic               flush_valid;
    logic [TAG_BITS-1:0] flush_tag;
    logic [SUM_BITS-1:0] flush_sum;

    for (genvar k = 0; k < KERNELS; k++) begin : g_group
      assign group[k] = (flush_beat_q[3:2] == 2'(k));
    end

    always_comb begin
      flush_valid = 1'b0;
      flush_tag   = '0;
      flush_sum   = '0;
      for (int k = 0; k < KERNELS; k++) begin
        flush_valid = flush_valid | (group[k] & read_valid[8*k+j]);
        flush_tag   = flush_tag | ({TAG_BITS{group[k]}} & read_tag[8*k+j]);
        flush_sum   = flush_sum | ({SUM_BITS{group[k]}} & read_sum[8*k+j]);
      end
    end

    assign evict_beat[32*j +: 32] = slot_head_valid[j]
                                  ? {1'b1, 2'b00, slot_head_kernel[j], slot_head_tag[j], slot_head_sum[j]}
                                  : 32'd0;
    assign flush_beat[32*j +: 32] = flush_valid
                                  ? {1'b1, 2'b00, flush_beat_q[3:2], flush_tag, flush_sum}
                                  : 32'd0;
  end

  // ==========================================================================
  // Output register
  // ==========================================================================
  logic         beat_clk;
  logic         drain_valid_q;
  logic         drain_last_q;
  logic [255:0] drain_data_q;

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (grant),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    drain_data_q <= flush_mode_q ? flush_beat : evict_beat;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_valid_q <= 1'b0;
      drain_last_q  <= 1'b0;
    end else begin
      drain_valid_q <= grant;
      drain_last_q  <= flush_done & flush_step_q;
    end
  end

  assign drain_valid = drain_valid_q;
  assign drain_data  = drain_data_q;
  assign drain_last  = drain_last_q;
  assign drain_count = drain_count_q;

endmodule
