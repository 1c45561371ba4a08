// ----------------------------------------------------------------------------
// sequencer.sv : layer settings, tile configuration, done and counters
// ----------------------------------------------------------------------------
module sequencer #(
  parameter int N_TILES = 7
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    start_take,
  input  logic                    start_kernel3,
  input  logic [11:0]             start_channels,
  input  logic [15:0]             start_steps,
  input  logic [8:0]              start_chunk,
  input  logic [8:0]              start_phase,
  input  logic [N_TILES-1:0]      start_tile_enable,

  output logic                    running,
  output logic                    layer_finished,
  input  logic                    done_raised,
  output logic [7:0]              latency_result,
  output logic [31:0]             cycles_result,
  output logic [31:0]             stalls_result,

  output logic                    layer_begin,
  output logic                    layer_open,
  output logic [N_TILES-1:0]      tile_enable,
  output logic                    kernel3,
  output logic [11:0]             channels_minus2,
  output logic                    channels_is_one,
  output logic [15:0]             steps_minus2,
  output logic                    steps_is_one,

  output logic [N_TILES-1:0]      cfg_kernel3,
  output logic [9*N_TILES-1:0]    cfg_chunk,
  output logic [9*N_TILES-1:0]    cfg_first,

  input  logic [N_TILES-1:0]      lane_accepted,
  input  logic [N_TILES-1:0]      tile_bank_update,
  input  logic                    last_beat_taken,

  input  logic                    drain_valid,
  input  logic                    drain_ready
);

  logic                new_layer;
  logic [11:0]         channels;
  logic [15:0]         steps;
  logic [8:0]          chunk;
  logic [8:0]          phase;
  logic [3:0]          setup;
  logic [3:0]          enabled_tiles;
  logic [3:0]          enabled_sum;
  logic [N_TILES-1:0]  lowest_enabled;
  logic [N_TILES-1:0]  first_lane;
  logic [19:0]         flush_low;
  logic [19:0]         flush_high;
  logic [19:0]         flush_target;
  logic [19:0]         flush_count;
  logic                all_flushed;
  logic                finish_sent;
  logic [N_TILES-1:0]  foot_update;
  logic [N_TILES-1:0]  bank_update;
  logic                accept_seen;
  logic                first_accept;
  logic                latency_armed;
  logic                latency_stopped;
  logic [7:0]          latency_count;

  assign new_layer = start_take & !running;

  // Shadow settings
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kernel3     <= 1'b1;
      channels    <= 12'd1;
      steps       <= 16'd1;
      chunk       <= 9'd504;
      phase       <= 9'd0;
      tile_enable <= '1;
    end else if (new_layer) begin
      kernel3     <= start_kernel3;
      channels    <= start_channels;
      steps       <= start_steps;
      chunk       <= start_chunk;
      phase       <= start_phase;
      tile_enable <= start_tile_enable;
    end
  end

  // Start pipeline: derived limits, then tile settings, then the readies
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      setup <= '0;
    end else begin
      setup <= {setup[2:0], new_layer};
    end
  end

  assign layer_begin = setup[1];

  // Derived limits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      channels_minus2 <= '1;
      channels_is_one <= 1'b1;
      steps_minus2    <= '1;
      steps_is_one    <= 1'b1;
    end else if (setup[0]) begin
      channels_minus2 <= channels - 12'd2;
      channels_is_one <= (channels == 12'd1);
      steps_minus2    <= steps - 16'd2;
      steps_is_one    <= (steps == 16'd1);
    end
  end

  always_comb begin
    logic [N_TILES-1:0] lower;
    lower = '0;
    for (int t = 0; t < N_TILES; t++) begin
      lowest_enabled[t] = tile_enable[t] & !lower[t];
      if (t + 1 < N_TILES) begin
        lower[t+1] = lower[t] | tile_enable[t];
      end
    end
  end

  always_comb begin
    enabled_sum = '0;
    for (int t = 0; t < N_TILES; t++) begin
      enabled_sum = enabled_sum + {3'd0, tile_enable[t]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enabled_tiles <= '0;
      first_lane    <= '0;
    end else if (setup[0]) begin
      enabled_tiles <= enabled_sum;
      first_lane    <= lowest_enabled;
    end
  end

  // Step flushes expected in the layer: steps times enabled tiles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_low    <= '0;
      flush_high   <= '0;
      flush_target <= '0;
    end else begin
      if (setup[1]) begin
        flush_low  <= (enabled_tiles[0] ? {4'd0, steps} : 20'd0) + (enabled_tiles[1] ? {3'd0, steps, 1'b0} : 20'd0);
        flush_high <= (enabled_tiles[2] ? {2'd0, steps, 2'b0} : 20'd0) + (enabled_tiles[3] ? {1'd0, steps, 3'b0} : 20'd0);
      end
      if (setup[2]) begin
        flush_target <= flush_low + flush_high;
      end
    end
  end

  // Tile settings: each tile holds its own copy
  for (genvar t = 0; t < N_TILES; t++) begin : g_tile_cfg

    logic [12:0] offset;
    logic [8:0]  first_chunk;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        offset <= '0;
      end else if (setup[0]) begin
        offset <= 13'(t) * {4'd0, phase};
      end
    end

    assign first_chunk = chunk - offset[8:0];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        cfg_kernel3[t]        <= 1'b1;
        cfg_chunk[9*t+:9]     <= 9'd504;
        cfg_first[9*t+:9]     <= 9'd504;
      end else if (setup[1]) begin
        cfg_kernel3[t]        <= kernel3;
        cfg_chunk[9*t+:9]     <= chunk;
        cfg_first[9*t+:9]     <= (offset < {4'd0, chunk}) ? first_chunk : 9'd1;
      end
    end

  end

  // Layer state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running     <= 1'b0;
      layer_open  <= 1'b0;
      finish_sent <= 1'b0;
      flush_count <= '0;
      all_flushed <= 1'b0;
    end else begin
      if (new_layer) begin
        running <= 1'b1;
      end else if (done_raised) begin
        running <= 1'b0;
      end
      if (setup[3]) begin
        layer_open <= 1'b1;
      end else if (layer_finished) begin
        layer_open <= 1'b0;
      end
      if (new_layer) begin
        finish_sent <= 1'b0;
      end else if (layer_finished) begin
        finish_sent <= 1'b1;
      end
      if (new_layer) begin
        flush_count <= '0;
      end else if (last_beat_taken) begin
        flush_count <= flush_count + 20'd1;
      end
      all_flushed <= layer_open & (flush_count == flush_target);
    end
  end

  assign layer_finished = all_flushed & layer_open & !finish_sent;

  // Cycle counter, in two halves. The carry into the upper half is a
  // register set one count ahead, so neither half waits on the other.
  logic [15:0] cycles_low;
  logic [15:0] cycles_high;
  logic        low_at_max;
  logic        counting;

  assign counting = running & !finish_sent;

  always_ff @(posedge clk) begin
    if (!rst_n || new_layer) begin
      cycles_low  <= '0;
      cycles_high <= '0;
      low_at_max  <= 1'b0;
    end else if (counting) begin
      cycles_low <= cycles_low + 16'd1;
      low_at_max <= (cycles_low == 16'hFFFE);
      if (low_at_max) begin
        cycles_high <= cycles_high + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycles_result <= '0;
    end else if (layer_finished) begin
      cycles_result <= {cycles_high, cycles_low};
    end
  end

  // Drain stall counter (release 1.3, ECO 1). drain_ready ends at a
  // register, so the stall is registered before it is counted. The count is
  // one edge late, which changes nothing, because the drain holds no beat at
  // the start edge or in the last two cycles of the window.
  logic [15:0] stalls_low;
  logic [15:0] stalls_high;
  logic        stalls_low_at_max;
  logic        stall_seen;
  logic        stalling;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall_seen <= 1'b0;
    end else begin
      stall_seen <= drain_valid & !drain_ready;
    end
  end

  assign stalling = counting & stall_seen;

  always_ff @(posedge clk) begin
    if (!rst_n || new_layer) begin
      stalls_low        <= '0;
      stalls_high       <= '0;
      stalls_low_at_max <= 1'b0;
    end else if (stalling) begin
      stalls_low        <= stalls_low + 16'd1;
      stalls_low_at_max <= (stalls_low == 16'hFFFE);
      if (stalls_low_at_max) begin
        stalls_high <= stalls_high + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stalls_result <= '0;
    end else if (layer_finished) begin
      stalls_result <= {stalls_high, stalls_low};
    end
  end

  // Latency counter
  // Bank updates pass a register at the foot of each column before the one
  // here, and the accept flag gets the same two stages, so the count is
  // unchanged.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      foot_update  <= '0;
      bank_update  <= '0;
      accept_seen  <= 1'b0;
      first_accept <= 1'b0;
    end else begin
      foot_update  <= tile_bank_update;
      bank_update  <= foot_update;
      accept_seen  <= |(lane_accepted & first_lane);
      first_accept <= accept_seen;
    end
  end

  // The count starts two edges after the handshake is seen in the port
  // register, so it stops at the bank write edge of the tile pipeline.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      latency_armed   <= 1'b0;
      latency_stopped <= 1'b0;
      latency_count   <= '0;
      latency_result  <= '0;
    end else if (new_layer) begin
      latency_armed   <= 1'b0;
      latency_stopped <= 1'b0;
      latency_count   <= '0;
    end else if (!latency_armed && !latency_stopped && first_accept) begin
      latency_armed   <= 1'b1;
      latency_count   <= '0;
    end else if (latency_armed && |(bank_update & first_lane)) begin
      latency_armed   <= 1'b0;
      latency_stopped <= 1'b1;
      latency_result  <= latency_count;
    end else if (latency_armed && latency_count != 8'hFF) begin
      latency_count   <= latency_count + 8'd1;
    end
  end

endmodule
