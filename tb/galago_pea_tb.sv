// ----------------------------------------------------------------------------
// galago_pea_tb.sv : self-checking top-level testbench
// ----------------------------------------------------------------------------
module galago_pea_tb;

  import galago_tb_pkg::*;

  localparam int SCAN_CHAINS = 2 * N_TILES + 3;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  real    period_ns      = 0.833;
  real    hclk_period_ns = 2.5;
  logic   clk            = 1'b0;
  logic   hclk           = 1'b0;
  logic   rst_n          = 1'b0;
  logic   hresetn        = 1'b0;
  longint cycle          = 0;
  string  test_name      = "workload";
  int     seed           = 1;

  initial begin
    real high_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = real'($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
    forever begin
      #(high_ns) clk = 1'b0;
      #(period_ns - high_ns) clk = 1'b1;
    end
  end

  initial begin
    #(0.37);
    forever begin
      #(hclk_period_ns / 2.0) hclk = ~hclk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Readies and drain_valid are judged only from the third clk edge of a compute reset on
  bit   reset_pending = 1'b0;
  int   reset_edges   = 0;
  logic port_check;

  always @(posedge clk) begin
    if (rst_n) begin
      reset_edges <= 0;
    end else if (reset_edges < 1000) begin
      reset_edges <= reset_edges + 1;
    end
  end

  assign port_check = !(reset_pending && reset_edges < 3);

  // ==========================================================================
  // Design
  // ==========================================================================

  wire  [N_TILES-1:0]     act_valid;
  wire  [N_TILES-1:0]     act_ready;
  wire  [64*N_TILES-1:0]  act_data;
  wire                    wgt_valid;
  wire                    wgt_ready;
  wire  [63:0]            wgt_data;
  wire                    drain_valid;
  wire                    drain_ready;
  wire  [255:0]           drain_data;
  wire  [3:0]             drain_tile;
  wire                    drain_last;
  wire                    hsel;
  wire  [11:0]            haddr;
  wire  [1:0]             htrans;
  wire                    hwrite;
  wire  [2:0]             hsize;
  wire  [31:0]            hwdata;
  wire  [31:0]            hrdata;
  wire                    hreadyout;
  wire                    hresp;
  wire                    irq;
  wire  [SCAN_CHAINS-1:0] scan_out;

  galago_pea dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .hclk        (hclk),
    .hresetn     (hresetn),
    .act_valid   (act_valid),
    .act_ready   (act_ready),
    .act_data    (act_data),
    .wgt_valid   (wgt_valid),
    .wgt_ready   (wgt_ready),
    .wgt_data    (wgt_data),
    .drain_valid (drain_valid),
    .drain_ready (drain_ready),
    .drain_data  (drain_data),
    .drain_tile  (drain_tile),
    .drain_last  (drain_last),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hwdata      (hwdata),
    .hready      (hreadyout),
    .hrdata      (hrdata),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .irq         (irq),
    .scan_en     (1'b0),
    .scan_in     ({SCAN_CHAINS{1'b0}}),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Operand drivers, drain receiver, AHB-Lite master
  // ==========================================================================

  logic [STREAMS-1:0] offer_junk = '0;
  logic               drop       = 1'b0;

  for (genvar lane = 0; lane < N_TILES; lane++) begin : g_lane
    galago_stream_driver #(.STREAM(lane)) u_driver (
      .clk        (clk),
      .port_check (port_check),
      .offer_junk (offer_junk[lane]),
      .drop       (drop),
      .cycle      (cycle),
      .valid      (act_valid[lane]),
      .ready      (act_ready[lane]),
      .data       (act_data[64*lane +: 64])
    );
  end

  galago_stream_driver #(.STREAM(WEIGHT_STREAM)) u_weights (
    .clk        (clk),
    .port_check (port_check),
    .offer_junk (1'b0),
    .drop       (drop),
    .cycle      (cycle),
    .valid      (wgt_valid),
    .ready      (wgt_ready),
    .data       (wgt_data)
  );

  galago_drain_receiver u_drain (
    .clk         (clk),
    .port_check  (port_check),
    .cycle       (cycle),
    .drain_valid (drain_valid),
    .drain_ready (drain_ready),
    .drain_data  (drain_data),
    .drain_tile  (drain_tile),
    .drain_last  (drain_last)
  );

  galago_ahb_master u_ahb (
    .hclk      (hclk),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp)
  );

  // ==========================================================================
  // Interrupt monitor
  // ==========================================================================

  bit irq_allowed = 1'b0;

  always @(posedge hclk) begin
    if (hresetn && irq === 1'b1 && !irq_allowed) begin
      fail("irq high with no completed layer");
    end
  end

  // ==========================================================================
  // Run control
  // ==========================================================================

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors, test %s, seed %0d)", errors, test_name, seed);
    end
    $finish;
  endtask

  task automatic abort_run(string text);
    fail(text);
    $display("progress: open %0d, weights %0d of %0d, tiles finished %0d of %0d, drain beats %0d",
             layer_open, accepted[WEIGHT_STREAM], tuples, tiles_finished, enabled_tiles(), drain_beats);
    for (int t = 0; t < tile_count; t++) begin
      if (layer.tile_enable[t]) begin
        $display("  lane %0d: beats %0d of %0d, steps flushed %0d of %0d", t, accepted[t],
                 stream_length[t], step_done[t], layer.steps);
      end
    end
    finish_run();
  endtask

  longint watchdog_ns = 400000;

  initial begin
    #(watchdog_ns * 1.0);
    abort_run($sformatf("watchdog: %0d ns elapsed", watchdog_ns));
  end

  // While loops keep the simulator from unrolling timed waits at every call
  task automatic clk_cycles(int count);
    int done;
    done = 0;
    while (done < count) begin
      @(posedge clk);
      done++;
    end
  endtask

  task automatic hclk_cycles(int count);
    int done;
    done = 0;
    while (done < count) begin
      @(posedge hclk);
      done++;
    end
  endtask

  // ==========================================================================
  // Register helpers
  // ==========================================================================

  task automatic read_status(output logic [31:0] status);
    u_ahb.read(REG_STATUS, status);
  endtask

  task automatic wait_status(int bit_index, logic value, int limit, string what);
    logic [31:0] status;
    int reads;
    reads = 0;
    while (reads < limit) begin
      read_status(status);
      if (status[bit_index] === value) begin
        return;
      end
      reads++;
    end
    abort_run($sformatf("%s: STATUS bit %0d not %0d after %0d reads (%08h)", what, bit_index, value, limit, status));
  endtask

  task automatic configure(layer_t settings, bit irq_enable = 1'b1);
    u_ahb.write(REG_KERNEL, {31'h0, settings.kernel3});
    u_ahb.write(REG_CHANNELS, 32'(settings.channels));
    u_ahb.write(REG_STEPS, 32'(settings.steps));
    u_ahb.write(REG_CHUNK, 32'(settings.phase) << 16 | 32'(settings.chunk));
    u_ahb.write(REG_TILE_EN, 32'(settings.tile_enable));
    u_ahb.write(REG_CTRL, {30'h0, irq_enable, 1'b0});
  endtask

  longint start_cycle;
  longint done_cycle;

  task automatic start_layer(bit irq_enable = 1'b1);
    layer_open = 1'b1;
    start_cycle = cycle;
    u_ahb.write(REG_CTRL, {30'h0, irq_enable, 1'b1});
  endtask

  function automatic layer_t settings(bit kernel3, int channels, int steps, int chunk, int phase,
                                      bit [11:0] tile_pattern);
    layer_t value;
    value.kernel3 = kernel3;
    value.channels = channels;
    value.steps = steps;
    value.chunk = chunk;
    value.phase = phase;
    value.tile_enable = tile_set(tile_pattern);
    return value;
  endfunction

  // Random operands for every tile of a layer
  function automatic void random_layer(layer_t value, int density, int weight_percent);
    layer_begin(value);
    fill_pixels(density);
    fill_weights(weight_percent);
    layer_build();
  endfunction

  function automatic int layer_timeout();
    int longest;
    longest = tuples;
    for (int t = 0; t < tile_count; t++) begin
      if (stream_length[t] > longest) begin
        longest = stream_length[t];
      end
    end
    return 40 * longest + 4000;
  endfunction

  // Waits for every step flush and for DONE, then checks CYCLES and the interrupt
  task automatic finish_layer(bit irq_enable = 1'b1, bit clear_done = 1'b1);
    logic [31:0] status;
    logic [31:0] cycles_read;
    int limit;
    int waited;
    longint span;

    limit = layer_timeout();
    waited = 0;
    while (!(tiles_finished == enabled_tiles() && streams_consumed())) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        abort_run($sformatf("layer not finished after %0d cycles", limit));
      end
    end

    irq_allowed = irq_enable;
    wait_status(ST_DONE, 1'b1, 200, "layer done");
    done_cycle = cycle;
    read_status(status);
    if (status[ST_BUSY] || status[ST_PENDING]) begin
      fail($sformatf("STATUS %08h after done: BUSY or PENDING still set", status));
    end
    hclk_cycles(2);
    if (irq !== irq_enable) begin
      fail($sformatf("irq is %b with DONE set and IRQ_EN %0d", irq, irq_enable));
    end

    u_ahb.read(REG_CYCLES, cycles_read);
    span = last_drain_cycle - first_handshake_cycle;
    if (first_handshake_cycle >= 0 && (longint'(cycles_read) < span || longint'(cycles_read) > done_cycle - start_cycle)) begin
      fail($sformatf("CYCLES %0d outside %0d to %0d", cycles_read, span, done_cycle - start_cycle));
    end

    // Nothing may follow done
    layer_open = 1'b0;
    clk_cycles(20);

    if (clear_done) begin
      u_ahb.write(REG_STATUS, 32'h2);
      hclk_cycles(2);
      if (irq !== 1'b0) begin
        fail("irq still high after DONE was cleared");
      end
      u_ahb.expect_read(REG_STATUS, 32'h2, 32'h0, "DONE after write-one-to-clear");
      irq_allowed = 1'b0;
    end
  endtask

  task automatic run_layer(layer_t value, bit irq_enable = 1'b1);
    configure(value, irq_enable);
    start_layer(irq_enable);
    finish_layer(irq_enable);
  endtask

  // Holds the streams of a built layer on offer with no START, so that any ready fails
  task automatic offer_without_start(int count);
    layer_open = 1'b0;
    clk_cycles(count);
    if (first_handshake_cycle >= 0) begin
      fail("an operand was accepted with no layer started");
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Asserts rst_n between clk edges; what the layer had in flight is discarded
  task automatic compute_reset_assert();
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    reset_pending = 1'b1;
    drop = 1'b1;
    layer_abandon();
  endtask

  task automatic compute_reset_release();
    @(posedge clk);
    #(period_ns * 0.6);
    rst_n = 1'b1;
    reset_pending = 1'b0;
    drop = 1'b0;
  endtask

  task automatic fabric_reset_assert();
    @(negedge hclk);
    hresetn = 1'b0;
    irq_allowed = 1'b0;
  endtask

  // Releases hresetn with the first address phase of the list
  task automatic fabric_reset_release_with_transfers();
    fork
      begin
        @(negedge hclk);
        hresetn = 1'b1;
      end
      u_ahb.run();
    join
  endtask

  task automatic power_on();
    rst_n = 1'b0;
    hresetn = 1'b0;
    reset_pending = 1'b1;
    clk_cycles(12);
    #(period_ns * 0.45);
    rst_n = 1'b1;
    reset_pending = 1'b0;
  endtask

  task automatic release_fabric();
    @(negedge hclk);
    hresetn = 1'b1;
    @(posedge hclk);
  endtask

  task automatic wait_compute_ready();
    wait_status(ST_COMPUTE_RESET, 1'b0, 100, "compute reset event");
  endtask

  task automatic check_tile_count();
    logic [31:0] value;
    u_ahb.read(REG_CONFIG, value);
    if (value !== 32'(N_TILES)) begin
      abort_run($sformatf("CONFIG reads %0d tiles, the testbench is built for %0d", value, N_TILES));
    end
  endtask

  task automatic compute_reset_pulse(int cycles);
    compute_reset_assert();
    clk_cycles(cycles);
    compute_reset_release();
  endtask

  // Takes back a beat left on offer before new streams are built
  task automatic withdraw();
    drop = 1'b1;
    clk_cycles(2);
    drop = 1'b0;
  endtask

  // ==========================================================================
  // Bank queue stress
  // ==========================================================================

  // Steps through drain ready patterns while a layer runs. The pattern sets
  // how long a bank head waits for room in its slot queue, and so the queue
  // depth at which the next products arrive.
  bit drain_cycling = 1'b0;

  task automatic drain_pattern_cycle(int period);
    int highs[4] = '{2, 1, 1, 3};
    int lows[4] = '{1, 1, 2, 1};
    int index;
    int waited;
    index = 0;
    waited = 0;
    u_drain.mode = READY_PERIODIC;
    while (drain_cycling) begin
      if (waited == 0) begin
        u_drain.high_cycles = highs[index % 4];
        u_drain.low_cycles = lows[index % 4];
        index++;
      end
      @(posedge clk);
      waited = (waited + 1) % period;
    end
    u_drain.mode = READY_ALWAYS;
  endtask

  // Groups on one diagonal send two products at a time to a single bank, and
  // masks that leave kernels out make the banks of one class evict at
  // different times. Heads that wait for slot queue room then fill their bank
  // queues to the depth of six.
  task automatic run_queue_stress(int channels, int period);
    int pick;
    int turn;

    layer_begin(settings(1'b1, channels, 1, 504, 0, 12'(ALL_TILES)));
    fill_pixels(60);
    for (int t = 0; t < tile_count; t++) begin
      for (int c = 0; c < layer.channels; c++) begin
        if (chance(70)) begin
          set_channel_diagonal(t, 0, c, 3 + below(4));
        end
      end
    end
    fill_weights(100);
    for (int tap = 0; tap < taps; tap++) begin
      for (int c = 0; c < layer.channels; c++) begin
        pick = below(100);
        turn = (tap + c) % KERNELS;
        if (pick < 30) begin
          set_tuple_kernels(0, tap, c, KERNELS'(1) << turn);
        end else if (pick < 60) begin
          set_tuple_kernels(0, tap, c, ~(KERNELS'(1) << turn));
        end
      end
    end
    layer_build();

    drain_cycling = 1'b1;
    fork
      drain_pattern_cycle(period);
    join_none
    run_layer(layer);
    drain_cycling = 1'b0;
    clk_cycles(2);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic test_workload();
    real utilization;
    longint span;
    random_layer(settings(1'b1, 256, 1, 504, 42, 12'(ALL_TILES)), 40, 100);
    run_layer(layer);
    span = last_drain_cycle - first_handshake_cycle + 1;
    utilization = 100.0 * real'(mac_count) / (real'(PEAK_MACS) * real'(span));
    $display("workload: %0d multiply-accumulates in %0d cycles, %0d drain beats, %0d sums",
             mac_count, span, drain_beats, drain_sums);
    $display("FIGURE mac_utilization_pct %.2f", utilization);
    $display("FIGURE cycles %0d", span);
    $display("workload window %.1f ns to %.1f ns", real'(first_handshake_cycle) * period_ns,
             real'(last_drain_cycle + 1) * period_ns);

    // Deep bank queues after the measured layer. The generator restarts so
    // that this layer does not depend on the workload's draws.
    random_seed(seed);
    run_queue_stress(3, 23);
  endtask

  task automatic test_conv1x1();
    for (int i = 0; i < stream_count; i++) begin
      offer_gap_percent[i] = 10;
    end
    u_drain.mode = READY_RANDOM;
    u_drain.high_percent = 80;
    random_layer(settings(1'b0, 7, 4, 9, 3, 12'hFFF), 50, 80);
    run_layer(layer);

    random_layer(settings(1'b0, 5, 1, 3, 1, 12'h5A3), 60, 70);
    offer_junk = STREAMS'(~layer.tile_enable);
    run_layer(layer);
    offer_junk = '0;
  endtask

  task automatic test_drain_stall();
    u_drain.mode = READY_STALLS;
    u_drain.high_percent = 70;
    random_layer(settings(1'b1, 2, 1, 9, 0, 12'h00F), 70, 90);
    run_layer(layer);

    u_drain.mode = READY_RANDOM;
    u_drain.high_percent = 25;
    random_layer(settings(1'b0, 6, 1, 5, 0, 12'h0C3), 40, 100);
    run_layer(layer);
  endtask

  task automatic test_edge_cases();
    int pattern[$];
    int index;

    // Empty channels, long runs, short groups, invalid weights
    layer_begin(settings(1'b1, 3, 1, 10, 2, 12'hFFF));
    fill_weights(60);
    for (int s = 0; s < layer.steps; s++) begin
      for (int tap = 0; tap < taps; tap++) begin
        for (int c = 0; c < layer.channels; c++) begin
          if ((tap + c) % 5 == 0) begin
            for (int k = 0; k < kernel_count; k++) begin
              weight_valid[weight_index(s, tap, c, k)] = 1'b0;
            end
          end
        end
      end
    end
    for (int t = 0; t < tile_count; t++) begin
      for (int s = 0; s < layer.steps; s++) begin
        for (int c = 0; c < layer.channels; c++) begin
          pattern.delete();
          case ((c + t) % 8)
            1: pattern = '{0, 17, 27};
            2: pattern = '{27};
            3: pattern = '{5, 21, 22, 23, 24, 25};
            4: pattern = '{0, 16, 17, 18, 19, 20};
            5: begin
              for (int q = 0; q < pixel_count; q++) begin
                pattern.push_back(q);
              end
            end
            7: begin
              for (int q = 0; q < pixel_count; q++) begin
                if (chance(45)) begin
                  pattern.push_back(q);
                end
              end
            end
            default: pattern.delete();
          endcase
          set_channel_pixels(t, s, c, pattern);
        end
      end
    end
    split_percent = 30;
    layer_build();
    split_percent = 0;
    run_layer(layer);

    // Overflow bound: 511 tuples of -128 into each of pixels 0, 9, 18 and 27, F = 511
    layer_begin(settings(1'b0, 511, 1, 511, 0, 12'h081));
    foreach (pixels[i]) begin
      pixels[i] = (i % PIXELS) % 9 == 0 ? -8'sd128 : 8'sd0;
    end
    for (int c = 0; c < layer.channels; c++) begin
      index = weight_index(0, 0, c, 0);
      weight_value[index] = -128;
      weight_value[index + 1] = 127;
      weight_value[index + 2] = -128;
      weight_value[index + 3] = -1;
      for (int k = 0; k < kernel_count; k++) begin
        weight_valid[index + k] = 1'b1;
      end
    end
    layer_build();
    run_layer(layer);
  endtask

  task automatic test_ahb();
    logic [31:0] value;

    // First transfer after the power-on fabric reset
    u_ahb.clear();
    u_ahb.add(1'b1, REG_STEPS, 32'h0000_0003);
    u_ahb.add(1'b0, REG_STEPS, 32'h0);
    fabric_reset_release_with_transfers();
    if (u_ahb.op_rdata[1][15:0] !== 16'h3 || u_ahb.op_error[0] || u_ahb.op_error[1]) begin
      fail($sformatf("first transfer after hresetn: STEPS read %08h", u_ahb.op_rdata[1]));
    end
    u_ahb.write(REG_STEPS, 32'h1);
    check_tile_count();
    wait_compute_ready();

    // Defaults
    u_ahb.expect_read(REG_ID, 32'hFFFF_FFFF, 32'h4750_4541, "ID");
    u_ahb.expect_read(REG_CTRL, 32'h3, 32'h0, "CTRL default");
    u_ahb.expect_read(REG_STATUS, 32'h3F, 32'h0, "STATUS default");
    u_ahb.expect_read(REG_KERNEL, 32'h1, 32'h1, "KERNEL default");
    u_ahb.expect_read(REG_CHANNELS, 32'hFFF, 32'h1, "CHANNELS default");
    u_ahb.expect_read(REG_STEPS, 32'hFFFF, 32'h1, "STEPS default");
    u_ahb.expect_read(REG_CHUNK, 32'h01FF_01FF, 32'd504, "CHUNK default");
    u_ahb.expect_read(REG_TILE_EN, 32'hFFF, 32'(ALL_TILES), "TILE_EN default");
    u_ahb.expect_read(REG_LATENCY, 32'hFF, 32'h0, "LATENCY default");
    u_ahb.expect_read(REG_CYCLES, 32'hFFFF_FFFF, 32'h0, "CYCLES default");

    // Read and write
    u_ahb.write(REG_KERNEL, 32'h0);
    u_ahb.expect_read(REG_KERNEL, 32'h1, 32'h0, "KERNEL write");
    u_ahb.write(REG_CHANNELS, 32'hFFFF_FABC);
    u_ahb.expect_read(REG_CHANNELS, 32'hFFF, 32'hABC, "CHANNELS write");
    u_ahb.write(REG_STEPS, 32'hFFFF_1234);
    u_ahb.expect_read(REG_STEPS, 32'hFFFF, 32'h1234, "STEPS write");
    u_ahb.write(REG_CHUNK, 32'h00A5_015A);
    u_ahb.expect_read(REG_CHUNK, 32'h01FF_01FF, 32'h00A5_015A, "CHUNK write");
    u_ahb.write(REG_TILE_EN, 32'h0000_05A6);
    u_ahb.expect_read(REG_TILE_EN, 32'hFFF, 32'h5A6 & 32'(ALL_TILES), "TILE_EN write");
    u_ahb.write(REG_CTRL, 32'h2);
    u_ahb.expect_read(REG_CTRL, 32'h3, 32'h2, "CTRL IRQ_EN write");
    u_ahb.write(REG_CTRL, 32'h0);

    // Read-only registers ignore writes
    u_ahb.write(REG_ID, 32'h0);
    u_ahb.write(REG_CONFIG, 32'h0);
    u_ahb.write(REG_LATENCY, 32'hFF);
    u_ahb.write(REG_CYCLES, 32'hFFFF);
    u_ahb.expect_read(REG_ID, 32'hFFFF_FFFF, 32'h4750_4541, "ID after write");
    u_ahb.expect_read(REG_CONFIG, 32'hF, 32'(N_TILES), "CONFIG after write");
    u_ahb.expect_read(REG_LATENCY, 32'hFF, 32'h0, "LATENCY after write");
    u_ahb.expect_read(REG_CYCLES, 32'hFFFF_FFFF, 32'h0, "CYCLES after write");

    // ERROR responses, each followed at once by a good transfer
    u_ahb.clear();
    u_ahb.add(1'b0, 12'h024, 32'h0);
    u_ahb.add(1'b0, REG_ID, 32'h0);
    u_ahb.add(1'b1, 12'h02C, 32'h1);
    u_ahb.add(1'b1, REG_KERNEL, 32'h1, 3'd0);
    u_ahb.add(1'b0, REG_CHANNELS, 32'h0, 3'd1);
    u_ahb.add(1'b1, REG_STEPS, 32'h7, 3'd3);
    u_ahb.add(1'b0, 12'hFFC, 32'h0);
    u_ahb.add(1'b0, REG_KERNEL, 32'h0);
    u_ahb.add(1'b0, REG_STEPS, 32'h0);
    u_ahb.run();
    foreach (u_ahb.op_error[i]) begin
      if (u_ahb.op_error[i] !== (i != 1 && i != 7 && i != 8)) begin
        fail($sformatf("transfer %0d to %03h size %0d: hresp %b", i, u_ahb.op_addr[i], u_ahb.op_size[i],
                       u_ahb.op_error[i]));
      end
    end
    if (u_ahb.op_rdata[1] !== 32'h4750_4541) begin
      fail($sformatf("ID read after an ERROR gave %08h", u_ahb.op_rdata[1]));
    end
    if (u_ahb.op_rdata[7][0] !== 1'b0 || u_ahb.op_rdata[8][15:0] !== 16'h1234) begin
      fail($sformatf("an ERROR transfer had an effect: KERNEL %08h STEPS %08h", u_ahb.op_rdata[7], u_ahb.op_rdata[8]));
    end

    // A small layer leaves DONE set
    random_layer(settings(1'b1, 2, 1, 504, 0, 12'h801), 50, 100);
    run_layer(layer);
    random_layer(settings(1'b1, 1, 1, 504, 0, 12'h003), 50, 100);
    configure(layer);
    start_layer();
    finish_layer(1'b1, 1'b0);

    // START then a STATUS read; a second START while pending is ignored
    random_layer(settings(1'b1, 1, 1, 504, 0, 12'h00F), 50, 100);
    configure(layer);
    layer_open = 1'b1;
    start_cycle = cycle;
    u_ahb.clear();
    u_ahb.add(1'b1, REG_CTRL, 32'h3);
    u_ahb.add(1'b0, REG_STATUS, 32'h0);
    u_ahb.add(1'b1, REG_CTRL, 32'h3);
    u_ahb.run();
    if (u_ahb.op_rdata[1][ST_BUSY] !== 1'b1 || u_ahb.op_rdata[1][ST_DONE] !== 1'b0) begin
      fail($sformatf("STATUS read right after START gave %08h", u_ahb.op_rdata[1]));
    end
    finish_layer();
    u_ahb.expect_read(REG_STATUS, 32'h3F, 32'h0, "STATUS after a START written while pending");

    // START then a settings write, which waits and applies to the next layer only
    random_layer(settings(1'b1, 2, 1, 504, 0, 12'h00F), 50, 100);
    configure(layer);
    layer_open = 1'b1;
    start_cycle = cycle;
    u_ahb.clear();
    u_ahb.add(1'b1, REG_CTRL, 32'h3);
    u_ahb.add(1'b1, REG_CHANNELS, 32'h3);
    u_ahb.run();
    if (u_ahb.op_waits[1] == 0) begin
      fail("settings write right after START did not wait for the start");
    end
    finish_layer();
    u_ahb.expect_read(REG_CHANNELS, 32'hFFF, 32'h3, "CHANNELS written after START");
    random_layer(settings(1'b1, 3, 1, 504, 0, 12'h00F), 50, 100);
    start_layer();
    finish_layer();

    // Interrupt follows IRQ_EN
    random_layer(settings(1'b0, 2, 1, 504, 0, 12'h001), 50, 100);
    run_layer(layer, 1'b0);

    // Fabric reset returns the defaults; first transfer after it
    fabric_reset_assert();
    hclk_cycles(3);
    u_ahb.clear();
    u_ahb.add(1'b1, REG_KERNEL, 32'h0);
    u_ahb.add(1'b0, REG_KERNEL, 32'h0);
    u_ahb.add(1'b0, REG_CHANNELS, 32'h0);
    u_ahb.add(1'b0, REG_CTRL, 32'h0);
    fabric_reset_release_with_transfers();
    if (u_ahb.op_rdata[1][0] !== 1'b0 || u_ahb.op_rdata[2][11:0] !== 12'h1 || u_ahb.op_rdata[3][1:0] !== 2'b00) begin
      fail($sformatf("after hresetn: KERNEL %08h CHANNELS %08h CTRL %08h", u_ahb.op_rdata[1],
                     u_ahb.op_rdata[2], u_ahb.op_rdata[3]));
    end
  endtask

  task automatic test_compute_reset();
    logic [31:0] status;

    // Alone in mid-traffic
    random_layer(settings(1'b1, 8, 1, 20, 2, 12'hFFF), 40, 100);
    configure(layer);
    start_layer();
    while (accepted[WEIGHT_STREAM] < tuples / 3) begin
      @(posedge clk);
    end
    compute_reset_assert();
    hclk_cycles(6);
    read_status(status);
    if (status[ST_COMPUTE_RESET] !== 1'b1) begin
      fail($sformatf("STATUS %08h during a compute reset", status));
    end
    random_layer(settings(1'b1, 2, 1, 504, 0, 12'h0F0), 40, 100);
    clk_cycles(30);
    compute_reset_release();

    // The new layer's first beats are on offer from the first cycle after the reset
    offer_without_start(60);
    wait_compute_ready();
    read_status(status);
    if (status[ST_DONE] || status[ST_BUSY] || status[ST_PENDING]) begin
      fail($sformatf("STATUS %08h after a compute reset in mid-layer", status));
    end
    configure(layer);
    start_layer();
    finish_layer();

    // START during a compute reset is dropped
    compute_reset_assert();
    hclk_cycles(6);
    random_layer(settings(1'b1, 2, 1, 504, 0, 12'h00F), 40, 100);
    wait_status(ST_COMPUTE_RESET, 1'b1, 20, "compute reset seen");
    u_ahb.write(REG_CTRL, 32'h3);
    read_status(status);
    if (status[ST_START_DROPPED] !== 1'b1 || status[ST_PENDING] || status[ST_BUSY]) begin
      fail($sformatf("STATUS %08h after START during a compute reset", status));
    end
    clk_cycles(20);
    compute_reset_release();
    offer_without_start(80);
    wait_compute_ready();
    offer_without_start(40);
    u_ahb.write(REG_STATUS, 32'h1 << ST_START_DROPPED);
    u_ahb.expect_read(REG_STATUS, 32'h3F, 32'h0, "STATUS after clearing START_DROPPED");
    configure(layer);
    start_layer();
    finish_layer();

    // Compute reset during the start handshake
    random_layer(settings(1'b1, 6, 1, 504, 0, 12'hFFF), 40, 100);
    configure(layer);
    start_layer();
    compute_reset_assert();
    random_layer(settings(1'b1, 2, 1, 504, 0, 12'hF00), 40, 100);
    clk_cycles(25);
    compute_reset_release();
    offer_without_start(60);
    wait_compute_ready();
    wait_status(ST_PENDING, 1'b0, 20, "start handshake after a compute reset");
    wait_status(ST_BUSY, 1'b0, 20, "busy after a compute reset");
    read_status(status);
    $display("compute reset during the start handshake: STATUS %08h", status);
    if (status[ST_DONE]) begin
      fail("DONE set for a layer ended by a compute reset");
    end
    u_ahb.write(REG_STATUS, 32'h1 << ST_START_DROPPED);
    offer_without_start(20);
    configure(layer);
    start_layer();
    finish_layer();

    // COMPUTE_RESET reads 1 through a reset, then START at once after it clears
    compute_reset_assert();
    wait_status(ST_COMPUTE_RESET, 1'b1, 10, "compute reset seen");
    for (int i = 0; i < 4; i++) begin
      read_status(status);
      if (status[ST_COMPUTE_RESET] !== 1'b1 || status[ST_START_DROPPED] !== 1'b0) begin
        fail($sformatf("STATUS %08h while the compute domain is in reset", status));
      end
    end
    compute_reset_release();
    random_layer(settings(1'b1, 1, 1, 504, 0, 12'h003), 40, 100);
    configure(layer);
    wait_status(ST_COMPUTE_RESET, 1'b0, 40, "end of a compute reset");
    start_layer();
    read_status(status);
    if (status[ST_START_DROPPED] !== 1'b0 || status[ST_COMPUTE_RESET] !== 1'b0) begin
      fail($sformatf("STATUS %08h after a START that followed the reset's end", status));
    end
    finish_layer();

    // A second short reset while the first one's event is just acknowledged
    compute_reset_pulse(1);
    wait_status(ST_COMPUTE_RESET, 1'b1, 10, "short compute reset seen");
    wait_status(ST_COMPUTE_RESET, 1'b0, 40, "end of a short compute reset");
    random_layer(settings(1'b1, 2, 1, 504, 0, 12'hFFF), 40, 100);
    layer_open = 1'b1;
    start_cycle = cycle;
    u_ahb.write(REG_CTRL, 32'h3);
    compute_reset_pulse(1);
    offer_without_start(40);
    wait_status(ST_PENDING, 1'b0, 40, "start handshake after a short compute reset");
    wait_status(ST_COMPUTE_RESET, 1'b0, 40, "end of the second short compute reset");
    wait_status(ST_BUSY, 1'b0, 20, "busy after the second short compute reset");
    offer_without_start(40);
    read_status(status);
    if (status[ST_DONE] || status[ST_PENDING]) begin
      fail($sformatf("STATUS %08h after a compute reset during the start handshake", status));
    end
    u_ahb.write(REG_STATUS, 32'h1 << ST_START_DROPPED);
    random_layer(settings(1'b1, 1, 1, 504, 0, 12'h00F), 40, 100);
    configure(layer);
    start_layer();
    finish_layer();
  endtask

  task automatic test_fabric_reset();
    logic [31:0] status;
    bit started;
    int round;

    // Mid-layer after one start and after two starts
    round = 0;
    while (round < 2) begin
      random_layer(settings(1'b1, 2, 1, 11, 1, 12'hFFF), 40, 100);
      configure(layer);
      start_layer();
      while (accepted[WEIGHT_STREAM] < tuples / 2) begin
        @(posedge clk);
      end
      fabric_reset_assert();
      hclk_cycles(3);
      u_ahb.clear();
      u_ahb.add(1'b1, REG_CHANNELS, 32'h5);
      u_ahb.add(1'b0, REG_CHANNELS, 32'h0);
      u_ahb.add(1'b0, REG_CTRL, 32'h0);
      fabric_reset_release_with_transfers();
      if (u_ahb.op_rdata[1][11:0] !== 12'h5 || u_ahb.op_rdata[2][1:0] !== 2'b00) begin
        fail($sformatf("first transfer after hresetn in mid-layer: CHANNELS %08h CTRL %08h",
                       u_ahb.op_rdata[1], u_ahb.op_rdata[2]));
      end
      finish_layer(1'b0, 1'b1);

      // No start may follow
      random_layer(settings(1'b1, 2, 1, 504, 0, 12'hFFF), 40, 100);
      offer_without_start(80);
      read_status(status);
      if (status[ST_BUSY] || status[ST_PENDING] || irq) begin
        fail($sformatf("STATUS %08h, irq %b after a fabric reset in mid-layer", status, irq));
      end
      withdraw();
      round++;
    end

    // Fabric reset just after START: the layer runs whole or not at all
    random_layer(settings(1'b1, 2, 1, 504, 0, 12'hFFF), 40, 100);
    configure(layer);
    start_layer();
    fabric_reset_assert();
    hclk_cycles(2);
    u_ahb.clear();
    u_ahb.add(1'b0, REG_STATUS, 32'h0);
    fabric_reset_release_with_transfers();
    clk_cycles(200);
    started = first_handshake_cycle >= 0;
    $display("fabric reset just after START: layer %s", started ? "ran" : "did not start");
    if (started) begin
      finish_layer(1'b0, 1'b1);
    end else begin
      layer_open = 1'b0;
      wait_status(ST_BUSY, 1'b0, 20, "busy after a fabric reset");
      withdraw();
    end

    random_layer(settings(1'b1, 1, 1, 504, 0, 12'h00F), 40, 100);
    run_layer(layer);
  endtask

  task automatic test_bank_conflict();
    int pattern[$];

    // Four products of a group in one bank, and such groups back to back.
    // The drain is held back, so slot queues fill and banks hold their heads
    // while the bank queues keep taking two products a cycle.
    u_drain.mode = READY_PERIODIC;
    u_drain.high_cycles = 2;
    u_drain.low_cycles = 6;
    layer_begin(settings(1'b1, 4, 1, 18, 1, 12'hFFF));
    fill_weights(100);
    for (int t = 0; t < tile_count; t++) begin
      for (int s = 0; s < layer.steps; s++) begin
        for (int c = 0; c < layer.channels; c++) begin
          case ((c + t) % 4)
            0, 1: pattern = '{3, 9, 15, 21};
            2: pattern = '{1, 2, 7, 8, 14, 15};
            default: pattern = '{3, 9, 15, 21, 4, 10, 16, 22};
          endcase
          set_channel_pixels(t, s, c, pattern);
        end
      end
    end
    layer_build();
    run_layer(layer);
    u_drain.mode = READY_ALWAYS;

    // Random stress with dense, split groups
    layer_begin(settings(1'b1, 3, 1, 20, 2, 12'hFFF));
    fill_pixels(75);
    fill_weights(95);
    split_percent = 25;
    layer_build();
    split_percent = 0;
    run_layer(layer);

    // One kernel for the taps of equal r + s and one diagonal for each tile,
    // so a tile works a single bank at a time. With the drain open one cycle
    // in three, a head that must evict waits with five products queued, and
    // the credit of one release brings a pair of products that lands with
    // the next release, at four queued entries.
    u_drain.mode = READY_PERIODIC;
    u_drain.high_cycles = 1;
    u_drain.low_cycles = 2;
    layer_begin(settings(1'b1, 2, 2, 504, 0, 12'hFFF));
    fill_weights(100);
    for (int s = 0; s < layer.steps; s++) begin
      for (int tap = 0; tap < taps; tap++) begin
        for (int c = 0; c < layer.channels; c++) begin
          set_tuple_kernels(s, tap, c, KERNELS'(1) << ((tap / 3 + tap % 3 + s) % KERNELS));
        end
      end
      for (int t = 0; t < tile_count; t++) begin
        for (int c = 0; c < layer.channels; c++) begin
          set_channel_diagonal(t, s, c, 3 + (t + s) % 4);
        end
      end
    end
    layer_build();
    run_layer(layer);
    u_drain.mode = READY_ALWAYS;
  endtask

  task automatic test_tap_evict();
    random_layer(settings(1'b1, 3, 1, 504, 0, 12'hFFF), 100, 100);
    run_layer(layer);

    // Evictions still queued when the step flush starts
    u_drain.mode = READY_PERIODIC;
    u_drain.high_cycles = 2;
    u_drain.low_cycles = 4;
    random_layer(settings(1'b1, 3, 1, 504, 0, 12'h0FF), 100, 100);
    run_layer(layer);
  endtask

  task automatic test_latency();
    logic [31:0] latency;
    bit [11:0] enables[2] = '{12'hFFF, 12'hF30};
    int i;
    i = 0;
    while (i < 2) begin
      random_layer(settings(1'b1, 1, 1, 504, 0, enables[i]), 60, 100);
      run_layer(layer);
      u_ahb.read(REG_LATENCY, latency);
      $display("LATENCY with TILE_EN %03h: %0d cycles", enables[i], latency[7:0]);
      if (latency[7:0] == 0 || latency[7:0] > 9) begin
        fail($sformatf("LATENCY %0d, expected 1 to 9", latency[7:0]));
      end
      i++;
    end
  endtask

  task automatic test_layer_order();
    logic [31:0] status;

    // Operands on offer before START are not taken
    offer_junk = STREAMS'(ALL_TILES);
    clk_cycles(40);
    offer_junk = '0;
    withdraw();
    random_layer(settings(1'b1, 2, 1, 40, 3, 12'hFFF), 40, 100);
    configure(layer);
    offer_without_start(60);
    start_layer();
    finish_layer();

    // START while a layer runs is ignored, and settings written then wait for the next layer
    u_drain.mode = READY_RANDOM;
    u_drain.high_percent = 90;
    random_layer(settings(1'b1, 5, 1, 40, 3, 12'hFFF), 40, 100);
    configure(layer);
    start_layer();
    while (accepted[WEIGHT_STREAM] < tuples / 4) begin
      @(posedge clk);
    end
    u_ahb.clear();
    u_ahb.add(1'b1, REG_CHANNELS, 32'h3);
    u_ahb.run();
    if (u_ahb.op_waits[0] != 0) begin
      fail("settings write during a running layer waited");
    end
    u_ahb.write(REG_CTRL, 32'h3);
    wait_status(ST_START_IGNORED, 1'b1, 40, "START during a running layer");
    read_status(status);
    if (status[ST_PENDING] || status[ST_START_DROPPED]) begin
      fail($sformatf("STATUS %08h after an ignored START", status));
    end
    finish_layer();
    random_layer(settings(1'b1, 3, 1, 40, 3, 12'hFFF), 40, 100);
    offer_without_start(60);
    u_ahb.write(REG_STATUS, 32'h1 << ST_START_IGNORED);
    u_ahb.expect_read(REG_STATUS, 32'h3F, 32'h0, "STATUS after clearing START_IGNORED");
    start_layer();
    finish_layer();
  endtask

  task automatic test_random();
    layer_t value;
    int i;
    i = 0;
    while (i < 3) begin
      value = settings(1'(below(2)), 1 + below(6), 1 + below(2), 1 + below(40), below(4),
                       12'(1 + below((1 << N_TILES) - 1)));
      for (int s = 0; s < stream_count; s++) begin
        offer_gap_percent[s] = below(30);
      end
      u_drain.mode = below(4);
      u_drain.high_percent = 50 + below(50);
      u_drain.high_cycles = 1 + below(6);
      u_drain.low_cycles = below(10);
      split_percent = below(30);
      random_layer(value, 10 + below(90), 50 + below(51));
      split_percent = 0;
      $display("random layer %0d: 3x3 %0d, C %0d, steps %0d, F %0d, phase %0d, tiles %03h, drain mode %0d",
               i, value.kernel3, value.channels, value.steps, value.chunk, value.phase, value.tile_enable,
               u_drain.mode);
      run_layer(layer);
      i++;
    end
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_seed(seed);
    for (int i = 0; i < stream_count; i++) begin
      offer_gap_percent[i] = 0;
    end
    layer_begin(settings(1'b1, 1, 1, 504, 0, 12'hFFF));
    layer_build();
    layer_abandon();

    power_on();
    if (test_name != "ahb") begin
      release_fabric();
      check_tile_count();
      wait_compute_ready();
    end

    case (test_name)
      "workload":      test_workload();
      "conv1x1":       test_conv1x1();
      "drain_stall":   test_drain_stall();
      "edge_cases":    test_edge_cases();
      "ahb":           test_ahb();
      "compute_reset": test_compute_reset();
      "fabric_reset":  test_fabric_reset();
      "bank_conflict": test_bank_conflict();
      "tap_evict":     test_tap_evict();
      "latency":       test_latency();
      "layer_order":   test_layer_order();
      "random":        test_random();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase

    clk_cycles(10);
    $display("test %s: %0d clk cycles", test_name, cycle);
    finish_run();
  end

endmodule
