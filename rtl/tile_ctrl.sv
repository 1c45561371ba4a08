// ----------------------------------------------------------------------------
// tile_ctrl.sv : chunk counting and flush sequencing
// ----------------------------------------------------------------------------
module tile_ctrl (
  input  logic       clk,
  input  logic       rst_n,

  input  logic [8:0] cfg_chunk,
  input  logic [8:0] cfg_first,

  input  logic       tuple_done,
  input  logic       tuple_step_last,
  input  logic       pipe_busy,
  input  logic       flush_done,

  output logic       stop_issue,
  output logic       flush_commit,
  output logic       flush_step
);

  // ==========================================================================
  // Chunk count
  // ==========================================================================
  logic       first_chunk_q;
  logic [8:0] consumed_q;
  logic [8:0] chunk_size;
  logic       chunk_end;
  logic       flush_start;

  assign chunk_size  = first_chunk_q ? cfg_first : cfg_chunk;
  assign chunk_end   = (consumed_q + 9'd1 == chunk_size);
  assign flush_start = tuple_done & (tuple_step_last | chunk_end);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_chunk_q <= 1'b1;
      consumed_q    <= '0;
    end else if (flush_start) begin
      first_chunk_q <= tuple_step_last;
      consumed_q    <= '0;
    end else if (tuple_done) begin
      consumed_q    <= consumed_q + 9'd1;
    end
  end

  // ==========================================================================
  // Flush sequence
  // ==========================================================================
  // Issue stops in the cycle after the completing tuple. The idle flag is
  // sampled one cycle late, which is safe because nothing enters the
  // pipeline while issue is stopped.
  logic flush_active_q;
  logic flush_step_q;
  logic flush_committed_q;
  logic idle_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_active_q    <= 1'b0;
      flush_step_q      <= 1'b0;
      flush_committed_q <= 1'b0;
      idle_q            <= 1'b0;
    end else begin
      if (flush_start) begin
        flush_active_q <= 1'b1;
        flush_step_q   <= tuple_step_last;
      end else if (flush_done) begin
        flush_active_q <= 1'b0;
        flush_step_q   <= 1'b0;
      end
      if (flush_commit) begin
        flush_committed_q <= 1'b1;
      end else if (flush_done) begin
        flush_committed_q <= 1'b0;
      end
      idle_q <= flush_active_q & ~flush_committed_q & ~flush_commit & ~pipe_busy;
    end
  end

  assign stop_issue   = flush_active_q;
  assign flush_commit = flush_active_q & ~flush_committed_q & idle_q;
  assign flush_step   = flush_step_q;

endmodule
