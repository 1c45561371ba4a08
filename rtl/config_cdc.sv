// ----------------------------------------------------------------------------
// config_cdc.sv : start, reset and done handshakes between clocks
// ----------------------------------------------------------------------------
module config_cdc #(
  parameter int N_TILES = 7
) (
  // Fabric side
  input  logic                    hclk,
  input  logic                    hresetn,
  input  logic                    start_request,
  input  logic                    set_kernel3,
  input  logic [11:0]             set_channels,
  input  logic [15:0]             set_steps,
  input  logic [8:0]              set_chunk,
  input  logic [8:0]              set_phase,
  input  logic [N_TILES-1:0]      set_tile_enable,
  output logic                    start_pending,
  output logic                    compute_in_reset,
  output logic                    compute_busy,
  output logic                    start_ignored,
  output logic                    start_aborted,
  output logic                    layer_done,
  output logic [7:0]              latency_held,
  output logic [31:0]             cycles_held,
  output logic [31:0]             stalls_held,

  // Compute side
  input  logic                    clk,
  input  logic                    rst_n,
  output logic                    start_take,
  output logic                    xfer_kernel3,
  output logic [11:0]             xfer_channels,
  output logic [15:0]             xfer_steps,
  output logic [8:0]              xfer_chunk,
  output logic [8:0]              xfer_phase,
  output logic [N_TILES-1:0]      xfer_tile_enable,
  input  logic                    running,
  input  logic                    layer_finished,
  output logic                    done_raised,
  input  logic [7:0]              latency_result,
  input  logic [31:0]             cycles_result,
  input  logic [31:0]             stalls_result
);

  // ==========================================================================
  // Synchronizers
  // ==========================================================================

  // None of the synchronizers is reset, so each side sees the real level of
  // the other as soon as its own reset ends.
  logic start_req;
  logic start_ack;
  logic reset_flag;
  logic reset_ack;
  logic done_req;
  logic done_ack;

  logic start_req_seen;
  logic reset_ack_seen;
  logic done_ack_seen;
  logic start_ack_seen;
  logic reset_flag_seen;
  logic done_req_seen;
  logic busy_level;

  sync_2ff u_sync_start_req (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (start_req),
    .q     (start_req_seen)
  );

  sync_2ff u_sync_reset_ack (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (reset_ack),
    .q     (reset_ack_seen)
  );

  sync_2ff u_sync_done_ack (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (done_ack),
    .q     (done_ack_seen)
  );

  sync_2ff u_sync_start_ack (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (start_ack),
    .q     (start_ack_seen)
  );

  sync_2ff u_sync_reset_flag (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (reset_flag),
    .q     (reset_flag_seen)
  );

  sync_2ff u_sync_done_req (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (done_req),
    .q     (done_req_seen)
  );

  sync_2ff u_sync_busy (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (busy_level),
    .q     (compute_busy)
  );

  // ==========================================================================
  // Fabric side
  // ==========================================================================

  // Transfer registers
  // Not cleared by hresetn, so a fabric reset during a start cannot change
  // what the compute side copies.
  always_ff @(posedge hclk) begin
    if (start_request) begin
      xfer_kernel3     <= set_kernel3;
      xfer_channels    <= set_channels;
      xfer_steps       <= set_steps;
      xfer_chunk       <= set_chunk;
      xfer_phase       <= set_phase;
      xfer_tile_enable <= set_tile_enable;
    end
  end

  // Start request
  logic start_complete;
  logic ignored;

  assign start_complete = start_req & start_ack_seen;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      start_req     <= 1'b0;
      start_pending <= 1'b0;
    end else begin
      if (reset_flag_seen) begin
        start_req     <= 1'b0;
        start_pending <= 1'b0;
      end else if (start_request) begin
        start_pending <= 1'b1;
      end else if (start_complete) begin
        start_req     <= 1'b0;
        start_pending <= 1'b0;
      end else if (start_pending && !start_req && !start_ack_seen) begin
        start_req     <= 1'b1;
      end
    end
  end

  // The flags are decided from the same terms that clear PENDING, so that
  // the STATUS read that first shows PENDING low shows them too. The ignored
  // flag is held by the compute side while its acknowledge is high, and is
  // read only on the synchronized acknowledge.
  assign start_aborted = reset_flag_seen & start_pending;
  assign start_ignored = start_complete & !reset_flag_seen & ignored;

  // Reset event acknowledge
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      reset_ack <= 1'b0;
    end else begin
      reset_ack <= reset_flag_seen;
    end
  end

  assign compute_in_reset = reset_flag_seen;

  // Done request and held counters
  logic done_low_seen;
  logic done_rise;

  assign done_rise  = done_req_seen & !done_ack & done_low_seen;
  assign layer_done = done_rise;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      done_ack      <= 1'b0;
      done_low_seen <= 1'b0;
      latency_held  <= '0;
      cycles_held   <= '0;
      stalls_held   <= '0;
    end else begin
      done_ack <= done_req_seen;
      if (!done_req_seen) begin
        done_low_seen <= 1'b1;
      end
      if (done_rise) begin
        latency_held <= latency_result;
        cycles_held  <= cycles_result;
        stalls_held  <= stalls_result;
      end
    end
  end

  // ==========================================================================
  // Compute side
  // ==========================================================================

  // Reset event: the flag is held for at least SETTLE_CYCLES after the reset,
  // so the fabric side samples it even when its acknowledge is still high
  // from an earlier event.
  localparam int SETTLE_CYCLES = 7;

  logic [2:0] settle_count;
  logic       settled;

  assign settled = (settle_count == 3'(SETTLE_CYCLES));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_count <= '0;
      reset_flag   <= 1'b1;
    end else begin
      if (!settled) begin
        settle_count <= settle_count + 3'd1;
      end
      if (settled && reset_ack_seen) begin
        reset_flag <= 1'b0;
      end
    end
  end

  // Start acknowledge
  logic req_low_seen;
  logic taking;

  assign start_take = start_req_seen & req_low_seen & !start_ack & !taking & !reset_flag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_low_seen <= 1'b0;
      taking       <= 1'b0;
      start_ack    <= 1'b0;
    end else begin
      taking <= start_take;
      if (reset_flag || start_take) begin
        req_low_seen <= 1'b0;
      end else if (!start_req_seen) begin
        req_low_seen <= 1'b1;
      end
      // Raised one edge after the take so that the busy level reaches the
      // fabric side no later than the acknowledge.
      if (taking) begin
        start_ack <= 1'b1;
      end else if (!start_req_seen) begin
        start_ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_take) begin
      ignored <= running;
    end
  end

  // Done request
  logic done_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_wait   <= 1'b0;
      done_req    <= 1'b0;
      done_raised <= 1'b0;
    end else begin
      done_raised <= 1'b0;
      if ((layer_finished || done_wait) && !done_req && !done_ack_seen) begin
        done_req    <= 1'b1;
        done_wait   <= 1'b0;
        done_raised <= 1'b1;
      end else if (layer_finished) begin
        done_wait <= 1'b1;
      end else if (done_req && done_ack_seen) begin
        done_req <= 1'b0;
      end
    end
  end

  // Busy level
  // The running level, held high until the done request has been
  // acknowledged. BUSY then falls on the fabric side only after the done
  // handshake has set DONE, however the synchronizers resolve.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_level <= 1'b0;
    end else begin
      busy_level <= start_take | running | done_req;
    end
  end

endmodule
