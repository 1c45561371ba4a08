// ----------------------------------------------------------------------------
// galago_tb_pkg.sv : testbench stimulus, reference sums and bookkeeping
// ----------------------------------------------------------------------------
package galago_tb_pkg;

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int TILES         = 12;
  localparam int KERNELS       = 4;
  localparam int PIXELS        = 28;
  localparam int POSITIONS     = 56;
  localparam int SLOTS         = 8;
  localparam int STREAMS       = TILES + 1;
  localparam int WEIGHT_STREAM = TILES;
  localparam int PEAK_MACS     = 192;

  // Loop bounds are variables so that the simulator does not unroll
  // these loops at every call site
  int tile_count     = TILES;
  int kernel_count   = KERNELS;
  int pixel_count    = PIXELS;
  int position_count = POSITIONS;
  int slot_count     = SLOTS;
  int stream_count   = STREAMS;
  int value_count    = 4;
  int run_count      = 3;

  // Register addresses
  localparam logic [11:0] REG_ID       = 12'h000;
  localparam logic [11:0] REG_CONFIG   = 12'h004;
  localparam logic [11:0] REG_CTRL     = 12'h008;
  localparam logic [11:0] REG_STATUS   = 12'h00C;
  localparam logic [11:0] REG_KERNEL   = 12'h010;
  localparam logic [11:0] REG_CHANNELS = 12'h014;
  localparam logic [11:0] REG_STEPS    = 12'h018;
  localparam logic [11:0] REG_CHUNK    = 12'h01C;
  localparam logic [11:0] REG_TILE_EN  = 12'h020;
  localparam logic [11:0] REG_LATENCY  = 12'h030;
  localparam logic [11:0] REG_CYCLES   = 12'h034;

  // STATUS bits
  localparam int ST_BUSY          = 0;
  localparam int ST_DONE          = 1;
  localparam int ST_START_DROPPED = 2;
  localparam int ST_START_IGNORED = 3;
  localparam int ST_COMPUTE_RESET = 4;
  localparam int ST_PENDING       = 5;

  // ==========================================================================
  // Layer settings
  // ==========================================================================

  typedef struct {
    bit          kernel3;
    int          channels;
    int          steps;
    int          chunk;
    int          phase;
    bit [11:0]   tile_enable;
  } layer_t;

  layer_t layer;
  int     taps;
  int     tuples;

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // Own generator, so that every simulator draws the same stimulus from a seed
  int unsigned random_state = 32'h1234_5678;

  function automatic void random_seed(int unsigned seed);
    random_state = seed * 32'h9E37_79B9 + 32'h7F4A_7C15;
    if (random_state == 0) begin
      random_state = 32'h1234_5678;
    end
  endfunction

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int below(int limit);
    if (limit <= 1) begin
      return 0;
    end
    return int'(random32() % limit);
  endfunction

  function automatic bit chance(int percent);
    return below(100) < percent;
  endfunction

  function automatic byte nonzero_value();
    byte value;
    value = byte'(below(255) - 127);
    if (value == 0) begin
      value = -128;
    end
    return value;
  endfunction

  // ==========================================================================
  // Errors
  // ==========================================================================

  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 30) begin
      $display("ERROR %0t ps: %s", $time, text);
    end
  endfunction

  // ==========================================================================
  // Stimulus store
  // ==========================================================================

  byte pixels[];
  byte weight_value[];
  bit  weight_valid[];
  int  split_percent = 0;

  function automatic int pixel_index(int tile, int step, int channel, int pixel);
    return ((tile * layer.steps + step) * layer.channels + channel) * PIXELS + pixel;
  endfunction

  function automatic int weight_index(int step, int tap, int channel, int kernel);
    return ((step * taps + tap) * layer.channels + channel) * KERNELS + kernel;
  endfunction

  function automatic int sum_index(int tile, int step, int kernel, int position);
    return ((tile * layer.steps + step) * KERNELS + kernel) * POSITIONS + position;
  endfunction

  function automatic void layer_begin(layer_t settings);
    layer = settings;
    taps = settings.kernel3 ? 9 : 1;
    tuples = settings.steps * taps * settings.channels;
    pixels = new[TILES * settings.steps * settings.channels * PIXELS];
    weight_value = new[tuples * KERNELS];
    weight_valid = new[tuples * KERNELS];
    foreach (pixels[i]) begin
      pixels[i] = 0;
    end
    foreach (weight_value[i]) begin
      weight_value[i] = 0;
      weight_valid[i] = 0;
    end
  endfunction

  // Fill helpers
  function automatic void fill_pixels(int density_percent);
    foreach (pixels[i]) begin
      pixels[i] = chance(density_percent) ? nonzero_value() : 8'sd0;
    end
  endfunction

  function automatic void fill_weights(int valid_percent);
    foreach (weight_value[i]) begin
      weight_value[i] = nonzero_value();
      weight_valid[i] = chance(valid_percent);
    end
  endfunction

  function automatic void set_channel_pixels(int tile, int step, int channel, int pixel_list[$]);
    for (int q = 0; q < pixel_count; q++) begin
      pixels[pixel_index(tile, step, channel, q)] = 0;
    end
    foreach (pixel_list[i]) begin
      pixels[pixel_index(tile, step, channel, pixel_list[i])] = nonzero_value();
    end
  endfunction

  // ==========================================================================
  // Beat formats
  // ==========================================================================

  function automatic bit [63:0] act_beat(byte values[4], int first, int runs[3], int count, bit last);
    bit [63:0] beat;
    beat = '0;
    for (int i = 0; i < value_count; i++) begin
      beat[8*i +: 8] = values[i];
    end
    beat[36:32] = 5'(first);
    for (int i = 0; i < run_count; i++) begin
      beat[37 + 4*i +: 4] = 4'(runs[i]);
    end
    beat[50:49] = 2'(count - 1);
    beat[51] = last;
    return beat;
  endfunction

  function automatic bit [63:0] empty_beat();
    bit [63:0] beat;
    beat = '0;
    beat[51] = 1'b1;
    beat[52] = 1'b1;
    return beat;
  endfunction

  // Groups of up to four nonzeros; a run over 15 or a random split starts a new group
  function automatic void compress_channel(int tile, int step, int channel, ref bit [63:0] out[$]);
    int nonzero[$];
    int start;
    int count;
    int first;
    int runs[3];
    byte values[4];
    bit last;

    for (int q = 0; q < pixel_count; q++) begin
      if (pixels[pixel_index(tile, step, channel, q)] != 0) begin
        nonzero.push_back(q);
      end
    end

    if (nonzero.size() == 0) begin
      out.push_back(empty_beat());
      return;
    end

    start = 0;
    while (start < nonzero.size()) begin
      count = 1;
      while (count < 4 && start + count < nonzero.size()) begin
        if (nonzero[start + count] - nonzero[start + count - 1] - 1 > 15) begin
          break;
        end
        if (split_percent > 0 && chance(split_percent)) begin
          break;
        end
        count++;
      end

      first = nonzero[start];
      for (int i = 0; i < value_count; i++) begin
        values[i] = 0;
      end
      for (int i = 0; i < run_count; i++) begin
        runs[i] = 0;
      end
      for (int i = 0; i < count; i++) begin
        values[i] = pixels[pixel_index(tile, step, channel, nonzero[start + i])];
        if (i > 0) begin
          runs[i - 1] = nonzero[start + i] - nonzero[start + i - 1] - 1;
        end
      end
      last = (start + count == nonzero.size());
      out.push_back(act_beat(values, first, runs, count, last));
      start += count;
    end
  endfunction

  function automatic bit [63:0] weight_beat(int step, int tap, int channel);
    bit [63:0] beat;
    int index;
    beat = '0;
    for (int k = 0; k < kernel_count; k++) begin
      index = weight_index(step, tap, channel, k);
      beat[12*k +: 8] = weight_value[index];
      beat[12*k + 8 +: 4] = layer.kernel3 ? 4'(tap) : 4'd0;
      beat[48 + k] = weight_valid[index];
    end
    return beat;
  endfunction

  function automatic int footprint(int pixel, int tap);
    int x;
    int y;
    x = pixel % 7;
    y = pixel / 7;
    if (!layer.kernel3) begin
      return 9 * y + x;
    end
    return 9 * (y + 2 - tap / 3) + (x + 2 - tap % 3);
  endfunction

  // ==========================================================================
  // Streams and reference sums
  // ==========================================================================

  bit [63:0] beats[$];
  int        stream_base[STREAMS];
  int        stream_length[STREAMS];
  int        stream_next[STREAMS];
  int        step_start[TILES][];
  longint    expected[];
  longint    received[];
  longint    mac_count;
  int        offer_gap_percent[STREAMS];

  // Drain ready patterns
  localparam int READY_ALWAYS   = 0;
  localparam int READY_RANDOM   = 1;
  localparam int READY_PERIODIC = 2;
  localparam int READY_STALLS   = 3;

  function automatic void layer_build();
    bit [63:0] stream[$];
    int index;
    longint product;

    beats.delete();
    mac_count = 0;
    expected = new[TILES * layer.steps * KERNELS * POSITIONS];
    received = new[TILES * layer.steps * KERNELS * POSITIONS];
    foreach (expected[i]) begin
      expected[i] = 0;
      received[i] = 0;
    end

    // Activation lanes
    for (int t = 0; t < tile_count; t++) begin
      stream.delete();
      step_start[t] = new[layer.steps + 1];
      if (layer.tile_enable[t]) begin
        for (int s = 0; s < layer.steps; s++) begin
          step_start[t][s] = stream.size();
          for (int tap = 0; tap < taps; tap++) begin
            for (int c = 0; c < layer.channels; c++) begin
              compress_channel(t, s, c, stream);
            end
          end
        end
      end
      step_start[t][layer.steps] = stream.size();
      stream_base[t] = beats.size();
      stream_length[t] = stream.size();
      stream_next[t] = 0;
      foreach (stream[i]) begin
        beats.push_back(stream[i]);
      end
    end

    // Weight port
    stream_base[WEIGHT_STREAM] = beats.size();
    stream_length[WEIGHT_STREAM] = tuples;
    stream_next[WEIGHT_STREAM] = 0;
    for (int s = 0; s < layer.steps; s++) begin
      for (int tap = 0; tap < taps; tap++) begin
        for (int c = 0; c < layer.channels; c++) begin
          beats.push_back(weight_beat(s, tap, c));
        end
      end
    end

    // Plain convolution over every enabled tile
    for (int t = 0; t < tile_count; t++) begin
      if (!layer.tile_enable[t]) begin
        continue;
      end
      for (int s = 0; s < layer.steps; s++) begin
        for (int tap = 0; tap < taps; tap++) begin
          for (int c = 0; c < layer.channels; c++) begin
            for (int q = 0; q < pixel_count; q++) begin
              byte value;
              value = pixels[pixel_index(t, s, c, q)];
              if (value == 0) begin
                continue;
              end
              for (int k = 0; k < kernel_count; k++) begin
                index = weight_index(s, tap, c, k);
                if (!weight_valid[index]) begin
                  continue;
                end
                product = longint'(value) * longint'(weight_value[index]);
                index = sum_index(t, s, k, footprint(q, tap));
                expected[index] += product;
                mac_count++;
              end
            end
          end
        end
      end
    end

    layer_reset_counters();
  endfunction

  // ==========================================================================
  // Handshake bookkeeping
  // ==========================================================================

  bit      layer_open = 0;
  int      accepted[STREAMS];
  int      last_accepted[TILES];
  longint  first_handshake_cycle;
  longint  last_drain_cycle;
  int      step_done[TILES];
  int      drain_beats;
  int      drain_sums;
  int      tiles_finished;

  function automatic void layer_reset_counters();
    for (int i = 0; i < stream_count; i++) begin
      accepted[i] = 0;
    end
    for (int t = 0; t < tile_count; t++) begin
      last_accepted[t] = 0;
      step_done[t] = 0;
    end
    first_handshake_cycle = -1;
    last_drain_cycle = -1;
    drain_beats = 0;
    drain_sums = 0;
    tiles_finished = 0;
  endfunction

  // Stops offering what is left of a layer, after a compute reset
  function automatic void layer_abandon();
    layer_open = 0;
    for (int i = 0; i < stream_count; i++) begin
      stream_next[i] = stream_length[i];
    end
    foreach (received[i]) begin
      received[i] = 0;
    end
    for (int t = 0; t < tile_count; t++) begin
      step_done[t] = layer.steps;
    end
  endfunction

  function automatic int enabled_tiles();
    int count;
    count = 0;
    for (int t = 0; t < tile_count; t++) begin
      count += layer.tile_enable[t];
    end
    return count;
  endfunction

  function automatic bit streams_consumed();
    for (int i = 0; i < stream_count; i++) begin
      if (accepted[i] != stream_length[i]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // Whether a ready may be high in this cycle (section on operand readies)
  function automatic bit ready_allowed(int stream);
    if (!layer_open) begin
      return 0;
    end
    if (stream == WEIGHT_STREAM) begin
      return accepted[WEIGHT_STREAM] < tuples;
    end
    return layer.tile_enable[stream] && last_accepted[stream] < tuples;
  endfunction

  function automatic void note_handshake(int stream, bit [63:0] data, longint cycle);
    if (first_handshake_cycle < 0) begin
      first_handshake_cycle = cycle;
    end
    accepted[stream]++;
    if (stream != WEIGHT_STREAM && data[51]) begin
      last_accepted[stream]++;
    end
  endfunction

  // Compares one finished step of one tile
  function automatic void check_step(int tile, int step);
    int mismatches;
    int index;
    mismatches = 0;
    for (int k = 0; k < kernel_count; k++) begin
      for (int p = 0; p < position_count; p++) begin
        index = sum_index(tile, step, k, p);
        if (received[index] != expected[index]) begin
          mismatches++;
          if (mismatches <= 4) begin
            fail($sformatf("tile %0d step %0d kernel %0d position %0d: sum %0d, expected %0d",
                           tile, step, k, p, received[index], expected[index]));
          end
        end
      end
    end
    if (mismatches > 4) begin
      fail($sformatf("tile %0d step %0d: %0d sums differ in all", tile, step, mismatches));
    end
  endfunction

endpackage
