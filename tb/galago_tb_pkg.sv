// ----------------------------------------------------------------------------
// galago_tb_pkg.sv : testbench stimulus, reference sums and bookkeeping
// ----------------------------------------------------------------------------
package galago_tb_pkg;

  // ==========================================================================
  // Sizes
  // ==========================================================================

  // Must equal the default N_TILES of galago_pea. Every run reads CONFIG
  // and fails on a difference, because port widths follow this value.
  localparam int N_TILES       = 7;

  localparam int KERNELS       = 4;
  localparam int PIXELS        = 28;
  localparam int POSITIONS     = 56;
  localparam int SLOTS         = 8;
  localparam int BANKS         = 32;
  localparam int ENTRIES       = 4;
  localparam int FLUSH_BEATS   = 16;
  localparam int LANE_CREDITS  = 8;
  localparam int CREDIT_EDGES  = 4;
  localparam int STREAMS       = N_TILES + 1;
  localparam int WEIGHT_STREAM = N_TILES;
  localparam int PEAK_MACS     = 16 * N_TILES;

  localparam bit [N_TILES-1:0] ALL_TILES = '1;

  // Loop bounds are variables so that the simulator does not unroll
  // these loops at every call site
  int tile_count     = N_TILES;
  int kernel_count   = KERNELS;
  int pixel_count    = PIXELS;
  int position_count = POSITIONS;
  int slot_count     = SLOTS;
  int stream_count   = STREAMS;
  int value_count    = 4;
  int run_count      = 3;
  int bank_count     = BANKS;
  int entry_count    = ENTRIES;
  int flush_beat_count = FLUSH_BEATS;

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
  localparam logic [11:0] REG_DRAIN_STALLS = 12'h038;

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
    bit [N_TILES-1:0] tile_enable;
  } layer_t;

  layer_t layer;
  int     taps;
  int     tuples;

  // Folds a twelve-tile pattern onto the tiles present, keeping it nonzero
  function automatic bit [N_TILES-1:0] tile_set(bit [11:0] pattern);
    return N_TILES'(24'(pattern) | (24'(pattern) >> N_TILES));
  endfunction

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
    pixels = new[N_TILES * settings.steps * settings.channels * PIXELS];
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

  // Pixels with x + y = diagonal share a bank class, so every product of the
  // channel for one kernel lands in a single bank, two at a time.
  function automatic void set_channel_diagonal(int tile, int step, int channel, int diagonal);
    int pixel_list[$];
    for (int y = 0; y < 4; y++) begin
      if (diagonal - y >= 0 && diagonal - y < 7) begin
        pixel_list.push_back(7 * y + diagonal - y);
      end
    end
    set_channel_pixels(tile, step, channel, pixel_list);
  endfunction

  function automatic void set_tuple_kernels(int step, int tap, int channel, bit [KERNELS-1:0] mask);
    for (int k = 0; k < kernel_count; k++) begin
      weight_valid[weight_index(step, tap, channel, k)] = mask[k];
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
  int        step_start[N_TILES][];
  longint    expected[];
  longint    received[];
  longint    mac_count;
  int        offer_gap_percent[STREAMS];
  bit        offer_hold[STREAMS];
  bit        offer_pulse[STREAMS];
  bit        pulse_parity[STREAMS];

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
    expected = new[N_TILES * layer.steps * KERNELS * POSITIONS];
    received = new[N_TILES * layer.steps * KERNELS * POSITIONS];
    foreach (expected[i]) begin
      expected[i] = 0;
      received[i] = 0;
    end
    drain_expect_begin();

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

    // Convolution in stream order, through the bank reference
    for (int t = 0; t < tile_count; t++) begin
      int first;
      int chunk_left;
      int tuple;
      if (!layer.tile_enable[t]) begin
        continue;
      end
      first = layer.chunk - t * layer.phase;
      if (first < 1) begin
        first = 1;
      end
      for (int s = 0; s < layer.steps; s++) begin
        chunk_left = first;
        tuple = 0;
        for (int tap = 0; tap < taps; tap++) begin
          for (int c = 0; c < layer.channels; c++) begin
            for (int q = 0; q < pixel_count; q++) begin
              byte value;
              int position;
              value = pixels[pixel_index(t, s, c, q)];
              if (value == 0) begin
                continue;
              end
              position = footprint(q, tap);
              for (int k = 0; k < kernel_count; k++) begin
                index = weight_index(s, tap, c, k);
                if (!weight_valid[index]) begin
                  continue;
                end
                product = longint'(value) * longint'(weight_value[index]);
                expected[sum_index(t, s, k, position)] += product;
                bank_update(t, s, k, position, product);
                mac_count++;
              end
            end

            // Chunk and step flushes
            tuple++;
            chunk_left--;
            if (tuple == taps * layer.channels || chunk_left == 0) begin
              bank_flush(t, s);
              chunk_left = layer.chunk;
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
  int      last_accepted[N_TILES];
  longint  first_handshake_cycle;
  longint  last_drain_cycle;
  int      step_done[N_TILES];
  int      drain_beats;
  int      drain_sums;
  int      tiles_finished;
  int      final_offers[STREAMS];

  function automatic void layer_reset_counters();
    for (int i = 0; i < stream_count; i++) begin
      accepted[i] = 0;
      final_offers[i] = 0;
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
    drain_expect_begin();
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

  // ==========================================================================
  // Bank reference
  // ==========================================================================

  // Each bank holds four tagged entries. A miss takes the first free entry,
  // else evicts the least recently used one, so the slots that a step drains
  // follow from the operand streams alone.
  bit     bank_valid[BANKS][ENTRIES];
  int     bank_tag[BANKS][ENTRIES];
  longint bank_sum[BANKS][ENTRIES];
  longint bank_used[BANKS][ENTRIES];
  longint use_count;

  // Expected drain slots, counted per {tile step, slot index, slot word}
  int     slot_balance[longint];
  int     unmatched[];
  int     flush_count[];
  int     evict_total[];
  int     evict_slot[];

  // Received beats of the current step of each tile
  int          step_beats[N_TILES];
  logic [23:0] recent_kernels[N_TILES][FLUSH_BEATS];

  function automatic int step_index(int tile, int step);
    return tile * layer.steps + step;
  endfunction

  function automatic longint slot_key(int tile, int step, int slot, logic [31:0] word);
    return (longint'(step_index(tile, step)) << 35) | (longint'(slot) << 32) | longint'(word);
  endfunction

  function automatic logic [31:0] slot_word(int kernel, int tag, longint sum);
    return {1'b1, 2'b00, 2'(kernel), 3'(tag), 24'(sum)};
  endfunction

  function automatic void balance_add(int tile, int step, int slot, logic [31:0] word, int change);
    longint key;
    int previous;
    int index;
    key = slot_key(tile, step, slot, word);
    index = step_index(tile, step);
    previous = slot_balance.exists(key) ? slot_balance[key] : 0;
    slot_balance[key] = previous + change;
    if (previous == 0) begin
      unmatched[index]++;
    end else if (previous + change == 0) begin
      unmatched[index]--;
    end
  endfunction

  function automatic void drain_expect_begin();
    int steps_total;
    steps_total = N_TILES * layer.steps;
    slot_balance.delete();
    unmatched = new[steps_total];
    flush_count = new[steps_total];
    evict_total = new[steps_total];
    evict_slot = new[steps_total * SLOTS];
    foreach (unmatched[i]) begin
      unmatched[i] = 0;
      flush_count[i] = 0;
      evict_total[i] = 0;
    end
    foreach (evict_slot[i]) begin
      evict_slot[i] = 0;
    end
    for (int t = 0; t < tile_count; t++) begin
      step_beats[t] = 0;
    end
    for (int b = 0; b < bank_count; b++) begin
      for (int e = 0; e < entry_count; e++) begin
        bank_valid[b][e] = 1'b0;
      end
    end
    use_count = 0;
  endfunction

  function automatic void bank_update(int tile, int step, int kernel, int position, longint product);
    int bank;
    int tag;
    int target;
    longint oldest;
    bank = 8 * kernel + position % 8;
    tag = position / 8;
    target = -1;

    // Hit, else first free entry, else least recently used
    for (int e = 0; e < entry_count; e++) begin
      if (bank_valid[bank][e] && bank_tag[bank][e] == tag) begin
        target = e;
      end
    end
    if (target < 0) begin
      for (int e = entry_count - 1; e >= 0; e--) begin
        if (!bank_valid[bank][e]) begin
          target = e;
        end
      end
      if (target < 0) begin
        oldest = bank_used[bank][0];
        target = 0;
        for (int e = 1; e < entry_count; e++) begin
          if (bank_used[bank][e] < oldest) begin
            oldest = bank_used[bank][e];
            target = e;
          end
        end
        balance_add(tile, step, position % 8, slot_word(kernel, bank_tag[bank][target], bank_sum[bank][target]), 1);
        evict_total[step_index(tile, step)]++;
        evict_slot[step_index(tile, step) * SLOTS + position % 8]++;
      end
      bank_valid[bank][target] = 1'b1;
      bank_tag[bank][target] = tag;
      bank_sum[bank][target] = 0;
    end

    bank_sum[bank][target] += product;
    use_count++;
    bank_used[bank][target] = use_count;
  endfunction

  function automatic void bank_flush(int tile, int step);
    for (int b = 0; b < bank_count; b++) begin
      for (int e = 0; e < entry_count; e++) begin
        if (bank_valid[b][e]) begin
          balance_add(tile, step, b % 8, slot_word(b / 8, bank_tag[b][e], bank_sum[b][e]), 1);
          bank_valid[b][e] = 1'b0;
        end
      end
    end
    flush_count[step_index(tile, step)]++;
  endfunction

  // ==========================================================================
  // Drain slot checks
  // ==========================================================================

  // Received slots
  function automatic void drain_slot(int tile, int step, int slot, logic [31:0] word);
    balance_add(tile, step, slot, word, -1);
  endfunction

  // Keeps the kernels of the step's last sixteen beats for the flush order check
  function automatic void drain_beat_seen(int tile, logic [255:0] beat);
    logic [23:0] kernels;
    for (int j = 0; j < slot_count; j++) begin
      kernels[16 + j] = beat[32*j + 31];
      kernels[2*j +: 2] = beat[32*j + 27 +: 2];
    end
    recent_kernels[tile][step_beats[tile] % FLUSH_BEATS] = kernels;
    step_beats[tile]++;
  endfunction

  // Slot multiset, beat count and flush order of one finished step
  function automatic void check_drain(int tile, int step);
    int index;
    int fewest;
    int most;
    int reported;
    int beat;
    logic [23:0] kernels;

    index = step_index(tile, step);
    if (unmatched[index] != 0) begin
      reported = 0;
      foreach (slot_balance[key]) begin
        if ((key >> 35) == longint'(index) && slot_balance[key] != 0 && reported < 4) begin
          fail($sformatf("tile %0d step %0d slot %0d word %08h: %0d more expected than received",
                         tile, step, int'(key[34:32]), key[31:0], slot_balance[key]));
          reported++;
        end
      end
      fail($sformatf("tile %0d step %0d: %0d drain slot words differ from the bank reference",
                     tile, step, unmatched[index]));
    end

    fewest = 0;
    for (int j = 0; j < slot_count; j++) begin
      if (evict_slot[index * SLOTS + j] > fewest) begin
        fewest = evict_slot[index * SLOTS + j];
      end
    end
    fewest += FLUSH_BEATS * flush_count[index];
    most = FLUSH_BEATS * flush_count[index] + evict_total[index];
    if (step_beats[tile] < fewest || step_beats[tile] > most) begin
      fail($sformatf("tile %0d step %0d: %0d drain beats, expected %0d to %0d (%0d flushes, %0d evictions)",
                     tile, step, step_beats[tile], fewest, most, flush_count[index], evict_total[index]));
    end

    // The step flush is the last sixteen beats, kernel group first
    for (int b = 0; b < flush_beat_count && step_beats[tile] >= FLUSH_BEATS; b++) begin
      beat = (step_beats[tile] + b) % FLUSH_BEATS;
      kernels = recent_kernels[tile][beat];
      for (int j = 0; j < slot_count; j++) begin
        if (kernels[16 + j] && kernels[2*j +: 2] != 2'(b / 4)) begin
          fail($sformatf("tile %0d step %0d: step flush beat %0d carries kernel %0d in slot %0d",
                         tile, step, b, kernels[2*j +: 2], j));
        end
      end
    end
    step_beats[tile] = 0;
  endfunction

endpackage
