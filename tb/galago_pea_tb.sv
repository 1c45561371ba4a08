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

  // First clk edges that sample rst_n low and high, which bound when
  // COMPUTE_RESET reads 1
  realtime assert_edge_ns  = 0.0;
  realtime release_edge_ns = 0.0;
  logic    rst_n_sampled   = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0 && rst_n_sampled === 1'b1) begin
      assert_edge_ns = $realtime;
    end
    if (rst_n === 1'b1 && rst_n_sampled !== 1'b1) begin
      release_edge_ns = $realtime;
    end
    rst_n_sampled = rst_n;
  end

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
  // Handshakes in a compute reset
  // ==========================================================================

  // Handshakes at edges A, A + 1 and A + 2 of a compute reset, where A is
  // the first edge that samples rst_n low: bit i is set when a weight tuple,
  // or a beat of any lane, is taken at edge A + i.
  logic [2:0] reset_wgt_taken = '0;
  logic [2:0] reset_act_taken = '0;

  always @(posedge clk) begin
    if (rst_n === 1'b0 && reset_edges < 3) begin
      if (wgt_valid === 1'b1 && wgt_ready === 1'b1) begin
        reset_wgt_taken[reset_edges] = 1'b1;
      end
      if ((act_valid & act_ready) != '0) begin
        reset_act_taken[reset_edges] = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Layer readies rise together
  // ==========================================================================

  bit readies_up = 1'b0;

  always @(posedge clk) begin
    if (!port_check || !layer_open) begin
      readies_up = 1'b0;
    end else if (!readies_up && ((act_ready & layer.tile_enable) != '0 || wgt_ready === 1'b1)) begin
      readies_up = 1'b1;
      if ((act_ready & layer.tile_enable) !== layer.tile_enable || wgt_ready !== 1'b1) begin
        fail($sformatf("layer readies rose apart: act_ready %b of enabled %b, wgt_ready %b",
                       act_ready, layer.tile_enable, wgt_ready));
      end
    end
  end

  // ==========================================================================
  // Drain stall monitor
  // ==========================================================================

  // Edges at which the drain port holds a beat that is not taken. The count
  // restarts at each START write, and the drain is idle between layers.
  longint stall_count = 0;

  always @(posedge clk) begin
    if (drain_valid === 1'b1 && drain_ready === 1'b0) begin
      stall_count++;
    end
  end

  // ==========================================================================
  // Drain idle at the ends of the CYCLES window
  // ==========================================================================

  // The sequencer counts the stall from a register, one edge late, so
  // DRAIN_STALLS matches the stalls of edges a < e <= L + 2 only while the
  // drain holds no beat at edge a or at edges L + 1 and L + 2. The readies
  // rise at edge a + 5 and are first sampled high at a + 6, so the last six
  // samples of drain_valid are kept. A miss is also an $error, which fails
  // the run even after the bench has stopped printing its errors.
  localparam int READY_EDGES = 6;

  logic [READY_EDGES-1:0] drain_valid_seen = '0;
  bit                     window_open      = 1'b0;
  longint                 window_start     = -1;

  always @(posedge clk) begin
    if (!port_check || !layer_open) begin
      window_open = 1'b0;
      window_start = -1;
    end else if (!window_open && ((act_ready & layer.tile_enable) != '0 || wgt_ready === 1'b1)) begin
      window_open = 1'b1;
      window_start = cycle - READY_EDGES;
      if (drain_valid_seen[READY_EDGES-1] !== 1'b0) begin
        fail($sformatf("drain beat at edge a = %0d of the CYCLES window", window_start));
        $error("drain beat at edge a = %0d of the CYCLES window", window_start);
      end
    end

    if (layer_open && tiles_finished == enabled_tiles() && last_drain_cycle >= 0
        && cycle - last_drain_cycle inside {[1:2]} && drain_valid !== 1'b0) begin
      fail($sformatf("drain beat at edge L + %0d of the CYCLES window", cycle - last_drain_cycle));
      $error("drain beat at edge L + %0d of the CYCLES window", cycle - last_drain_cycle);
    end

    drain_valid_seen = {drain_valid_seen[READY_EDGES-2:0], drain_valid};
  end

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
  // Interrupt register model
  // ==========================================================================

  // From the edge after the first one that samples hresetn low, irq must
  // equal DONE AND IRQ_EN at every hclk edge, as this model holds the two
  // registers after the edge before. irq is sampled at the edge, before the
  // edge's own updates, so the check compares values at edges only and holds
  // alike for irq as the AND of the two registers and for irq as a register
  // loaded with the AND of their next states. The model reads the ports alone: the CTRL and STATUS transfers on the
  // AHB-Lite port, rst_n and hresetn, and the layer's end as the drain
  // receiver sees it.
  //
  // IRQ_EN is exact. A CTRL write sets it to bit 1 at the edge that ends the
  // write's data phase, and a fabric reset edge clears it.
  //
  // DONE is exact but in two cases. In both, irq is still held to 0 at every
  // edge at which IRQ_EN is 0.
  // * DONE's rising edge. The done event crosses from clk to hclk through
  //   synchronizers, so the ports do not give the edge at which DONE rises.
  //   From the layer's end as the bench sees it (the last drain_last beat of
  //   the last enabled tile), DONE is 0 up to some edge and 1 from it on. In
  //   that window irq may rise once while IRQ_EN is 1, and may not fall. The
  //   window closes at the first edge at which irq is high with IRQ_EN 1 or
  //   a STATUS read returns DONE 1, and a read that returns DONE 0 holds irq
  //   to 0 at its own edge. DONE cannot rise before the window opens: the
  //   done event passes two synchronizer stages and two registers on hclk
  //   after the last drain beat. A START or a write of one to DONE inside
  //   the window leaves DONE at 0 with the rise still to come, since the
  //   ended layer's event may arrive after it.
  // * A START written over a DONE of 1 while PENDING or COMPUTE_RESET is not
  //   known to read 0, so that the design may drop the START. DONE is then
  //   unknown until the next STATUS read. The bench writes START over DONE 1
  //   only after reads that show both at 0, and the run's summary line
  //   counts the edges with DONE unknown.
  //
  // Every STATUS.DONE and CTRL.IRQ_EN read outside those cases is also
  // compared with the model, so that a model that strays fails the run
  // rather than passes it, and an irq that rises inside the window while a
  // later STATUS read still returns DONE 0 fails at that read.

  // A COMPUTE_RESET of 0 shows that no compute reset holds only once the
  // flag could have risen for the last time rst_n was low: the clk edge that
  // samples rst_n low, 3 more to the flag and 2 hclk stages to the fabric
  // side, each with one more for a metastable first stage
  localparam int IRQM_RESET_CLK_EDGES  = 5;
  localparam int IRQM_RESET_HCLK_EDGES = 3;

  realtime rst_n_rise_ns = 0.0;

  always @(posedge rst_n) begin
    rst_n_rise_ns = $realtime;
  end

  // Layer ends as the drain receiver sees them
  int layer_ends  = 0;
  bit layer_ended = 1'b0;

  always @(posedge clk) begin
    if (layer_open && tiles_finished == enabled_tiles()) begin
      if (!layer_ended) begin
        layer_ends++;
      end
      layer_ended = 1'b1;
    end else begin
      layer_ended = 1'b0;
    end
  end

  bit          irqm_valid        = 1'b0;   // a reset edge has set the registers
  bit          irqm_en           = 1'b0;   // IRQ_EN
  bit          irqm_done         = 1'b0;   // DONE, where known
  bit          irqm_rising       = 1'b0;   // DONE 0, and may rise at an edge the ports do not give
  bit          irqm_unknown      = 1'b0;   // DONE unknown until a STATUS read
  bit          irqm_pinned       = 1'b0;   // a STATUS read at this edge showed DONE 0
  bit          irqm_pending_free = 1'b0;   // PENDING known to read 0
  bit          irqm_reset_free   = 1'b0;   // COMPUTE_RESET known to read 0
  bit          irqm_phase        = 1'b0;   // data phase of a CTRL or STATUS transfer
  bit          irqm_write        = 1'b0;
  logic [11:0] irqm_addr         = '0;
  realtime     irqm_phase_ns     = 0.0;    // edge that began that data phase
  int          irqm_ends_seen    = 0;
  int          irq_misses        = 0;
  longint      irq_exact_edges   = 0;
  longint      irq_window_edges  = 0;
  longint      irq_unknown_edges = 0;
  int          irq_windows       = 0;

  always @(negedge rst_n) begin
    irqm_reset_free = 1'b0;
  end

  function automatic bit irqm_reset_settled(realtime data_ns);
    return rst_n === 1'b1
        && rst_n_rise_ns + real'(IRQM_RESET_CLK_EDGES) * period_ns
           + real'(IRQM_RESET_HCLK_EDGES) * hclk_period_ns <= data_ns;
  endfunction

  // A read that ends at this edge shows the registers as the edge before left them
  function automatic void irqm_read();
    if (irqm_addr == REG_STATUS) begin
      if (hrdata[ST_PENDING] === 1'b0) begin
        irqm_pending_free = 1'b1;
      end
      if (rst_n !== 1'b1) begin
        irqm_reset_free = 1'b0;
      end else if (hrdata[ST_COMPUTE_RESET] === 1'b0 && irqm_reset_settled(irqm_phase_ns)) begin
        irqm_reset_free = 1'b1;
      end
      if (irqm_unknown) begin
        irqm_unknown = 1'b0;
        irqm_done = hrdata[ST_DONE] === 1'b1;
        irqm_rising = irqm_rising && !irqm_done;
      end else if (irqm_rising) begin
        if (hrdata[ST_DONE] === 1'b1) begin
          irqm_done = 1'b1;
          irqm_rising = 1'b0;
        end else begin
          irqm_pinned = 1'b1;
        end
      end else if (hrdata[ST_DONE] !== irqm_done) begin
        fail($sformatf("STATUS.DONE read %b where the register model holds %0d", hrdata[ST_DONE], irqm_done));
      end
    end else if (irqm_addr == REG_CTRL && hrdata[1] !== irqm_en) begin
      fail($sformatf("CTRL.IRQ_EN read %b where the register model holds %0d", hrdata[1], irqm_en));
    end
  endfunction

  // irq of this edge against the model after the edge before
  function automatic void irqm_check();
    if (irqm_unknown && irqm_en) begin
      irq_unknown_edges++;
      if (irq !== 1'b0 && irq !== 1'b1) begin
        fail($sformatf("irq %b at an hclk edge with DONE unknown to the register model", irq));
      end
    end else if (irqm_rising && irqm_en && !irqm_pinned) begin
      irq_window_edges++;
      if (irq === 1'b1) begin
        irqm_done = 1'b1;
        irqm_rising = 1'b0;
      end else if (irq !== 1'b0) begin
        fail($sformatf("irq %b at an hclk edge in DONE's rise window", irq));
      end
    end else begin
      irq_exact_edges++;
      if (irq !== (irqm_done & irqm_en)) begin
        fail($sformatf("irq %b at an hclk edge where the register model holds DONE %0d and IRQ_EN %0d",
                       irq, irqm_done, irqm_en));
        if (irq_misses == 0) begin
          $error("irq %b at an hclk edge where the register model holds DONE %0d and IRQ_EN %0d",
                 irq, irqm_done, irqm_en);
        end
        irq_misses++;
      end
    end
    irqm_pinned = 1'b0;
  endfunction

  // A write that ends at this edge
  function automatic void irqm_write_ends();
    if (irqm_addr == REG_CTRL) begin
      irqm_en = hwdata[1] === 1'b1;
      if (hwdata[0] === 1'b1) begin
        if (irqm_pending_free && irqm_reset_free) begin
          irqm_done = 1'b0;
          irqm_unknown = 1'b0;
        end else if (irqm_done || irqm_unknown) begin
          irqm_unknown = 1'b1;
        end
        irqm_pending_free = 1'b0;
      end
    end else if (irqm_addr == REG_STATUS && hwdata[ST_DONE] === 1'b1) begin
      irqm_done = 1'b0;
      irqm_unknown = 1'b0;
    end
  endfunction

  always @(posedge hclk) begin
    if (irqm_valid && irqm_phase && !irqm_write && hreadyout === 1'b1) begin
      irqm_read();
    end
    if (irqm_valid) begin
      irqm_check();
    end

    // The layer's end opens DONE's rise window
    if (layer_ends != irqm_ends_seen) begin
      irqm_ends_seen = layer_ends;
      irq_windows++;
      if (!irqm_done || irqm_unknown) begin
        irqm_done = 1'b0;
        irqm_rising = 1'b1;
      end
    end

    if (hresetn !== 1'b1) begin
      irqm_valid = 1'b1;
      irqm_en = 1'b0;
      irqm_done = 1'b0;
      irqm_unknown = 1'b0;
      irqm_pending_free = 1'b1;
      irqm_phase = 1'b0;
    end else if (hreadyout === 1'b1) begin
      if (irqm_phase && irqm_write) begin
        irqm_write_ends();
      end
      irqm_phase = hsel === 1'b1 && htrans[1] === 1'b1 && hsize === 3'd2
                && (haddr === REG_CTRL || haddr === REG_STATUS);
      irqm_write = hwrite === 1'b1;
      irqm_addr = haddr;
      irqm_phase_ns = $realtime;
    end
  end

  // ECO 2's case (test=ahb): from a START written together with IRQ_EN over
  // a DONE left set, to the new layer's end, irq stays low at every edge
  bit     irq_quiet       = 1'b0;
  longint irq_quiet_edges = 0;

  always @(posedge hclk) begin
    if (irq_quiet) begin
      irq_quiet_edges++;
      if (irq !== 1'b0) begin
        fail($sformatf("irq %b after START and IRQ_EN were written over a DONE left set", irq));
      end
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

  // The reset event flag rises 3 clk edges after the assert edge and falls
  // no sooner than 12 after the release edge, and the fabric side sees it
  // through two hclk stages.
  localparam int FLAG_RISE_EDGES = 3;
  localparam int FLAG_FALL_EDGES = 12;

  // Half a picosecond, so that an edge on a bound counts as on its side
  localparam real BOUND_SLACK_NS = 0.0005;

  function automatic realtime flag_seen_by_ns();
    return assert_edge_ns + real'(FLAG_RISE_EDGES) * period_ns + 2.0 * hclk_period_ns;
  endfunction

  function automatic realtime flag_kept_until_ns();
    return release_edge_ns + real'(FLAG_FALL_EDGES) * period_ns + hclk_period_ns;
  endfunction

  function automatic realtime flag_cleared_by_ns();
    return release_edge_ns + real'(FLAG_FALL_EDGES) * period_ns + 2.0 * hclk_period_ns;
  endfunction

  function automatic void check_reset_flag(realtime data_ns, logic [31:0] status);
    bit in_window;
    in_window = data_ns >= flag_seen_by_ns() - BOUND_SLACK_NS
             && (release_edge_ns < assert_edge_ns || data_ns <= flag_kept_until_ns() + BOUND_SLACK_NS);
    if (in_window && status[ST_COMPUTE_RESET] !== 1'b1) begin
      fail($sformatf("COMPUTE_RESET read 0 in a data phase %.3f ns after the release edge, before %.3f ns",
                     data_ns - release_edge_ns, flag_kept_until_ns() - release_edge_ns));
    end
  endfunction

  task automatic read_status(output logic [31:0] status);
    u_ahb.read(REG_STATUS, status);
    check_reset_flag(u_ahb.op_data_ns[0], status);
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

  longint      start_cycle;
  longint      done_cycle;
  logic [31:0] cycles_read;
  logic [31:0] stalls_read;

  task automatic start_layer(bit irq_enable = 1'b1);
    layer_open = 1'b1;
    start_cycle = cycle;
    stall_count = 0;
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

  // Waits for every step flush and for DONE, then checks CYCLES, DRAIN_STALLS and the interrupt
  task automatic finish_layer(bit irq_enable = 1'b1, bit clear_done = 1'b1);
    logic [31:0] status;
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
    if (window_start >= 0 && longint'(cycles_read) != last_drain_cycle - window_start + 2) begin
      fail($sformatf("CYCLES %0d, the window from edge a = %0d to L = %0d gives %0d", cycles_read, window_start,
                     last_drain_cycle, last_drain_cycle - window_start + 2));
    end

    u_ahb.read(REG_DRAIN_STALLS, stalls_read);
    if (stalls_read !== 32'(stall_count)) begin
      fail($sformatf("DRAIN_STALLS %0d, the drain port stalled on %0d edges", stalls_read, stall_count));
    end
    if (stalls_read > cycles_read) begin
      fail($sformatf("DRAIN_STALLS %0d above CYCLES %0d", stalls_read, cycles_read));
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

  // A layer run with the drain held back must read stalls, so that a counter stuck at 0 fails
  function automatic void check_stalls_seen(string what);
    $display("%s: CYCLES %0d, DRAIN_STALLS %0d", what, cycles_read, stalls_read);
    if (stalls_read == 0) begin
      fail($sformatf("%s: DRAIN_STALLS read 0 with the drain held back", what));
    end
  endfunction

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

  // Asserts rst_n between clk edges with every source still offering. The
  // readies may stay high up to the third edge of the reset, edge A + 2
  // (interface, section 8), so the sources keep their streams going until
  // that edge has passed, and what the layer had in flight, the beats taken
  // at edges A to A + 2 included, is then discarded. The handshakes at those
  // edges are recorded in reset_wgt_taken and reset_act_taken.
  task automatic compute_reset_assert_offering();
    reset_wgt_taken = '0;
    reset_act_taken = '0;
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    reset_pending = 1'b1;
    clk_cycles(3);
    #(period_ns * 0.3);
    drop = 1'b1;
    layer_abandon();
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

  // Every tile takes the same channels, one to four pixels of one diagonal
  // each, and every kernel is valid, so the four banks of a class hold and
  // release together in all seven tiles. With the drain open one cycle in
  // four, heads wait for slot room with one to four products queued when
  // the next pair lands. Seeds 1, 2 and 6 were kept because together they
  // reach every class.
  task automatic run_held_pair_layer(int unsigned layer_seed);
    int pixel_list[$];
    int diagonal;
    int count;

    random_seed(layer_seed);
    u_drain.mode = READY_PERIODIC;
    u_drain.high_cycles = 1;
    u_drain.low_cycles = 3;
    layer_begin(settings(1'b1, 12, 1, 504, 0, 12'(ALL_TILES)));
    fill_weights(100);
    for (int tap = 0; tap < taps; tap++) begin
      for (int c = 0; c < layer.channels; c++) begin
        diagonal = below(10);
        count = 1 + below(4);
        pixel_list.delete();
        for (int y = 0; y < 4; y++) begin
          if (diagonal - y >= 0 && diagonal - y < 7 && pixel_list.size() < count) begin
            pixel_list.push_back(7 * y + diagonal - y);
          end
        end
        for (int t = 0; t < tile_count; t++) begin
          set_channel_pixels(t, 0, c, pixel_list);
        end
      end
    end
    layer_build();
    run_layer(layer);
    u_drain.mode = READY_ALWAYS;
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
    $display("workload: CYCLES %0d, DRAIN_STALLS %0d", cycles_read, stalls_read);

    // Deep bank queues after the measured layer. The generator restarts so
    // that this layer does not depend on the workload's draws.
    random_seed(seed);
    run_queue_stress(3, 23);
    $display("queue stress: CYCLES %0d, DRAIN_STALLS %0d", cycles_read, stalls_read);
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
    check_stalls_seen("drain_stall 3x3");

    u_drain.mode = READY_RANDOM;
    u_drain.high_percent = 25;
    random_layer(settings(1'b0, 6, 1, 5, 0, 12'h0C3), 40, 100);
    run_layer(layer);
    check_stalls_seen("drain_stall 1x1");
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
    int quiet_ends;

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
    u_ahb.expect_read(REG_DRAIN_STALLS, 32'hFFFF_FFFF, 32'h0, "DRAIN_STALLS default");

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
    u_ahb.write(REG_DRAIN_STALLS, 32'hFFFF_FFFF);
    u_ahb.expect_read(REG_ID, 32'hFFFF_FFFF, 32'h4750_4541, "ID after write");
    u_ahb.expect_read(REG_CONFIG, 32'hF, 32'(N_TILES), "CONFIG after write");
    u_ahb.expect_read(REG_LATENCY, 32'hFF, 32'h0, "LATENCY after write");
    u_ahb.expect_read(REG_CYCLES, 32'hFFFF_FFFF, 32'h0, "CYCLES after write");
    u_ahb.expect_read(REG_DRAIN_STALLS, 32'hFFFF_FFFF, 32'h0, "DRAIN_STALLS after write");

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
    u_ahb.add(1'b0, 12'h03C, 32'h0);
    u_ahb.add(1'b0, REG_DRAIN_STALLS, 32'h0);
    u_ahb.add(1'b0, 12'h02C, 32'h0);
    u_ahb.add(1'b1, 12'h03C, 32'h1);
    u_ahb.add(1'b0, REG_CYCLES, 32'h0);
    u_ahb.run();
    foreach (u_ahb.op_error[i]) begin
      if (u_ahb.op_error[i] !== !(i inside {1, 7, 8, 10, 13})) begin
        fail($sformatf("transfer %0d to %03h size %0d: hresp %b", i, u_ahb.op_addr[i], u_ahb.op_size[i],
                       u_ahb.op_error[i]));
      end
      if (!u_ahb.op_write[i] && u_ahb.op_size[i] == 3'd2 && u_ahb.op_error[i] && u_ahb.op_rdata[i] !== 32'h0) begin
        fail($sformatf("ERROR read of %03h gave %08h", u_ahb.op_addr[i], u_ahb.op_rdata[i]));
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
    stall_count = 0;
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
    stall_count = 0;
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

    // ECO 2: a layer ends with IRQ_EN 0, as when software polls, and leaves
    // DONE set. IRQ_EN alone then raises irq and takes it down again. START
    // and IRQ_EN written in one CTRL write clear DONE at the edge that sets
    // IRQ_EN, so irq stays low across that edge and until the new layer's
    // DONE. The register model checks every edge of it, and irq_quiet the
    // edges from the write to the new layer's end on their own.
    random_layer(settings(1'b1, 1, 1, 504, 0, 12'h006), 50, 100);
    configure(layer, 1'b0);
    start_layer(1'b0);
    finish_layer(1'b0, 1'b0);
    u_ahb.expect_read(REG_STATUS, 32'h2, 32'h2, "DONE left set with IRQ_EN 0");
    irq_allowed = 1'b1;
    u_ahb.write(REG_CTRL, 32'h2);
    hclk_cycles(2);
    if (irq !== 1'b1) begin
      fail($sformatf("irq is %b after IRQ_EN was set over a DONE left set", irq));
    end
    u_ahb.write(REG_CTRL, 32'h0);
    hclk_cycles(2);
    if (irq !== 1'b0) begin
      fail($sformatf("irq is %b after IRQ_EN was cleared over a DONE left set", irq));
    end
    irq_allowed = 1'b0;

    random_layer(settings(1'b1, 1, 1, 504, 0, 12'h00C), 50, 100);
    configure(layer, 1'b0);
    quiet_ends = layer_ends;
    irq_quiet_edges = 0;
    irq_quiet = 1'b1;
    start_layer(1'b1);
    u_ahb.expect_read(REG_STATUS, 32'h2, 32'h0, "DONE after START and IRQ_EN in one write");
    u_ahb.expect_read(REG_CTRL, 32'h2, 32'h2, "IRQ_EN written with START");
    while (layer_ends == quiet_ends) begin
      @(posedge hclk);
    end
    irq_quiet = 1'b0;
    $display("START and IRQ_EN over a DONE left set: irq low for %0d hclk edges, to the layer's end",
             irq_quiet_edges);
    if (irq_quiet_edges < 10) begin
      fail($sformatf("START and IRQ_EN over a DONE left set: irq watched for %0d hclk edges only",
                     irq_quiet_edges));
    end
    finish_layer();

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
    logic [31:0] stalls_kept;

    // A completed layer with drain stalls, whose DRAIN_STALLS the reset keeps
    u_drain.mode = READY_PERIODIC;
    u_drain.high_cycles = 7;
    u_drain.low_cycles = 1;
    random_layer(settings(1'b0, 1, 1, 504, 0, 12'h001), 40, 100);
    run_layer(layer);
    check_stalls_seen("before the compute reset");
    stalls_kept = stalls_read;

    // Alone in mid-traffic
    random_layer(settings(1'b1, 8, 1, 20, 2, 12'hFFF), 40, 100);
    configure(layer);
    start_layer();
    while (accepted[WEIGHT_STREAM] < tuples / 3 || stall_count < 8) begin
      @(posedge clk);
    end
    compute_reset_assert();
    hclk_cycles(6);
    read_status(status);
    if (status[ST_COMPUTE_RESET] !== 1'b1) begin
      fail($sformatf("STATUS %08h during a compute reset", status));
    end
    u_ahb.expect_read(REG_DRAIN_STALLS, 32'hFFFF_FFFF, stalls_kept, "DRAIN_STALLS during a compute reset");
    random_layer(settings(1'b1, 2, 1, 504, 0, 12'h0F0), 40, 100);
    clk_cycles(30);
    compute_reset_release();
    u_ahb.expect_read(REG_DRAIN_STALLS, 32'hFFFF_FFFF, stalls_kept, "DRAIN_STALLS just after a compute reset");

    // The new layer's first beats are on offer from the first cycle after the reset
    offer_without_start(60);
    wait_compute_ready();
    read_status(status);
    if (status[ST_DONE] || status[ST_BUSY] || status[ST_PENDING]) begin
      fail($sformatf("STATUS %08h after a compute reset in mid-layer", status));
    end
    u_ahb.expect_read(REG_DRAIN_STALLS, 32'hFFFF_FFFF, stalls_kept, "DRAIN_STALLS after a compute reset in mid-layer");
    configure(layer);
    start_layer();
    finish_layer();
    check_stalls_seen("after the compute reset");
    u_drain.mode = READY_ALWAYS;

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
    stall_count = 0;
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

    // COMPUTE_RESET against both ends of its settle window. Back-to-back
    // STATUS reads run across the release at three phases of hclk, and
    // across a reset of eight clk cycles, the shortest for which the
    // clearing bound is specified.
    for (int round = 0; round < 4; round++) begin
      int low_edges;
      int reads;
      low_edges = round < 3 ? 30 + round : 7;
      reads = 28;
      compute_reset_assert();
      u_ahb.clear();
      for (int i = 0; i < reads; i++) begin
        u_ahb.add(1'b0, REG_STATUS, 32'h0);
      end
      fork
        u_ahb.run();
        begin
          clk_cycles(low_edges);
          compute_reset_release();
        end
      join
      for (int i = 0; i < reads; i++) begin
        if (i > 0 && u_ahb.op_data_ns[i] > release_edge_ns && u_ahb.op_rdata[i][ST_COMPUTE_RESET] === 1'b0
            && u_ahb.op_rdata[i-1][ST_COMPUTE_RESET] === 1'b1) begin
          $display("compute reset of %0d clk cycles: COMPUTE_RESET first reads 0 %.3f ns after release",
                   low_edges + 1, u_ahb.op_data_ns[i] - release_edge_ns);
          $display("  bounds %.3f ns (still 1) and %.3f ns (0)", flag_kept_until_ns() - release_edge_ns,
                   flag_cleared_by_ns() - release_edge_ns);
        end
        check_reset_flag(u_ahb.op_data_ns[i], u_ahb.op_rdata[i]);
        if (u_ahb.op_data_ns[i] >= flag_cleared_by_ns() - BOUND_SLACK_NS
            && u_ahb.op_rdata[i][ST_COMPUTE_RESET] !== 1'b0) begin
          fail($sformatf("COMPUTE_RESET read 1 in a data phase %.3f ns after the release edge, from %.3f ns",
                         u_ahb.op_data_ns[i] - release_edge_ns, flag_cleared_by_ns() - release_edge_ns));
        end
      end
    end
  endtask

  task automatic test_fabric_reset();
    logic [31:0] status;
    bit started;
    int round;
    int first;

    // Mid-layer after one start and after two starts, with drain stalls
    u_drain.mode = READY_PERIODIC;
    u_drain.high_cycles = 7;
    u_drain.low_cycles = 1;
    round = 0;
    while (round < 2) begin
      random_layer(settings(1'b1, 2, 1, 11, 1, 12'hFFF), 40, 100);
      configure(layer);
      start_layer();
      // The second round waits for drain stalls, so that the reset falls
      // between stalls that DRAIN_STALLS must all count
      while (accepted[WEIGHT_STREAM] < tuples / 2 || (round == 1 && stall_count < 8)) begin
        @(posedge clk);
      end
      fabric_reset_assert();
      hclk_cycles(3);

      // The second round reads DRAIN_STALLS first, while the compute side
      // still holds the count of the first round's layer
      first = round;
      u_ahb.clear();
      if (round == 1) begin
        u_ahb.add(1'b0, REG_DRAIN_STALLS, 32'h0);
      end
      u_ahb.add(1'b1, REG_CHANNELS, 32'h5);
      u_ahb.add(1'b0, REG_CHANNELS, 32'h0);
      u_ahb.add(1'b0, REG_CTRL, 32'h0);
      fabric_reset_release_with_transfers();
      if (u_ahb.op_rdata[first + 1][11:0] !== 12'h5 || u_ahb.op_rdata[first + 2][1:0] !== 2'b00) begin
        fail($sformatf("first transfer after hresetn in mid-layer: CHANNELS %08h CTRL %08h",
                       u_ahb.op_rdata[first + 1], u_ahb.op_rdata[first + 2]));
      end
      if (round == 1 && u_ahb.op_rdata[0] !== 32'h0) begin
        fail($sformatf("DRAIN_STALLS read %08h in the first cycle after hresetn", u_ahb.op_rdata[0]));
      end
      finish_layer(1'b0, 1'b1);
      check_stalls_seen($sformatf("fabric reset round %0d", round));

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
    u_drain.mode = READY_ALWAYS;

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

    // A pair that lands in bank 2 of kernel 0 as its head leaves with four
    // entries queued. Pixels 0, 20 and 26 (bank class 0) reach that bank at
    // taps 2, 4 and 6 (r + s = 2) with tags 2 5 6, 1 4 5 and 0 3 4, so the
    // full bank must evict for tags 0 and 3 at tap 6. There channel 0 first
    // makes banks 10, 18 and 26 evict twice, and the slot queue of class 2
    // holds six entries when bank 2's first miss reaches its head. Behind it
    // channel 1 queues the pair with the second miss and channel 2 one more
    // pair, which leaves one credit while channel 3's pair waits for two.
    // Every tile runs the same channels, so the drain is backlogged and each
    // tile's slot queue frees one entry every three cycles. The second miss
    // then waits two cycles, and the waiting pair lands as it leaves.
    u_drain.mode = READY_PERIODIC;
    u_drain.high_cycles = 1;
    u_drain.low_cycles = 2;
    layer_begin(settings(1'b1, 6, 1, 504, 0, 12'(ALL_TILES)));
    fill_weights(100);
    for (int tap = 0; tap < taps; tap++) begin
      for (int c = 0; c < layer.channels; c++) begin
        if (tap / 3 + tap % 3 != 2) begin
          set_tuple_kernels(0, tap, c, 4'b0000);
        end else if (c == 0) begin
          set_tuple_kernels(0, tap, c, 4'b1110);
        end else begin
          set_tuple_kernels(0, tap, c, 4'b0001);
        end
      end
    end
    for (int t = 0; t < tile_count; t++) begin
      for (int c = 0; c < layer.channels; c++) begin
        if (c < 2) begin
          set_channel_pixels(t, 0, c, '{0, 20, 26});
        end else begin
          set_channel_pixels(t, 0, c, '{20, 26});
        end
      end
    end
    layer_build();
    run_layer(layer);
    u_drain.mode = READY_ALWAYS;

    // Pairs that land on a held head, in every tile and bank class
    run_held_pair_layer(1);
    run_held_pair_layer(2);
    run_held_pair_layer(6);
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

    // Lanes fill while the tuples are held back, first at full rate and then
    // with gaps. No tile can free a second beat without a tuple, so the lane
    // ready model is exact for every edge of the fill.
    for (int round = 0; round < 2; round++) begin
      random_layer(settings(1'b1, 2, 1, 504, 0, 12'(ALL_TILES)), 60, 100);
      for (int t = 0; t < tile_count; t++) begin
        offer_gap_percent[t] = round == 0 ? 0 : 20 + 10 * (t % 3);
      end
      offer_hold[WEIGHT_STREAM] = 1'b1;
      configure(layer);
      start_layer();
      clk_cycles(80);
      for (int t = 0; t < tile_count; t++) begin
        if (accepted[t] != LANE_CREDITS + 1) begin
          fail($sformatf("lane %0d took %0d beats with no tuple, expected %0d", t, accepted[t],
                         LANE_CREDITS + 1));
        end
      end
      offer_hold[WEIGHT_STREAM] = 1'b0;
      finish_layer();
    end
    for (int t = 0; t < tile_count; t++) begin
      offer_gap_percent[t] = 0;
    end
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
  // STATUS read sequences
  // ==========================================================================

  // One CTRL write, then STATUS read back to back in every hclk cycle. Read
  // i of the list is op i, and its data phase begins at op_data_ns[i].
  function automatic void ctrl_status_list(logic [31:0] ctrl, int reads);
    u_ahb.clear();
    u_ahb.add(1'b1, REG_CTRL, ctrl);
    for (int i = 0; i < reads; i++) begin
      u_ahb.add(1'b0, REG_STATUS, 32'h0);
    end
  endfunction

  function automatic void check_status_list();
    for (int i = 1; i < u_ahb.op_rdata.size(); i++) begin
      check_reset_flag(u_ahb.op_data_ns[i], u_ahb.op_rdata[i]);
    end
  endfunction

  task automatic ctrl_then_status(logic [31:0] ctrl, int reads);
    ctrl_status_list(ctrl, reads);
    u_ahb.run();
    check_status_list();
  endtask

  // Returns at the hclk edge that completes the next CTRL write
  task automatic ctrl_write_edge();
    @(posedge hclk);
    while (!(hsel === 1'b1 && htrans[1] === 1'b1 && hwrite === 1'b1 && haddr === REG_CTRL)) begin
      @(posedge hclk);
    end
    @(posedge hclk);
  endtask

  function automatic void show_status_reads(string what, int first, int last);
    for (int i = first; i <= last; i++) begin
      if (i >= 1 && i < u_ahb.op_rdata.size()) begin
        $display("  %s: read %0d, data phase at %.3f ns, STATUS %02h", what, i, u_ahb.op_data_ns[i],
                 u_ahb.op_rdata[i][7:0]);
      end
    end
  endfunction

  // BUSY must read 1 in every read before the first one with DONE 1, so
  // that a poll never sees the layer gone and DONE not yet set. Each layer
  // is short and polled from its START, and the lengths of the layers move
  // the done request across the phases of hclk.
  localparam int BUSY_LAYERS = 20;
  localparam int BUSY_READS  = 36;

  task automatic test_busy_done();
    logic [31:0] status;
    int done_read;
    int bad_read;
    int earliest;
    int latest;
    string what;

    earliest = BUSY_READS;
    latest = 0;
    for (int round = 0; round < BUSY_LAYERS; round++) begin
      what = $sformatf("layer %0d", round);
      random_layer(settings(1'b0, 4, 1, 504, 0, 12'(1 << (round % N_TILES))), 20 + below(70), 100);
      if (round == 0) begin
        configure(layer, 1'b0);
      end else begin
        u_ahb.write(REG_TILE_EN, 32'(layer.tile_enable));
      end
      clk_cycles(below(6));
      layer_open = 1'b1;
      start_cycle = cycle;
      stall_count = 0;
      ctrl_then_status(32'h1, BUSY_READS);

      done_read = -1;
      bad_read = -1;
      for (int i = 1; i <= BUSY_READS; i++) begin
        status = u_ahb.op_rdata[i];
        if (done_read < 0 && status[ST_DONE] === 1'b1) begin
          done_read = i;
        end
        if (bad_read < 0 && (done_read < 0 ? status[ST_BUSY] !== 1'b1 : status[ST_DONE] !== 1'b1)) begin
          bad_read = i;
        end
      end

      if (bad_read >= 0) begin
        fail($sformatf("%s: STATUS %02h in the read at %.3f ns, with DONE not yet read 1", what,
                       u_ahb.op_rdata[bad_read][7:0], u_ahb.op_data_ns[bad_read]));
        show_status_reads(what, bad_read - 3, done_read < 0 ? bad_read + 3 : done_read + 1);
      end
      if (done_read < 0) begin
        abort_run($sformatf("%s: DONE not read 1 in %0d reads from START", what, BUSY_READS));
      end
      earliest = done_read < earliest ? done_read : earliest;
      latest = done_read > latest ? done_read : latest;
      finish_layer(1'b0);
    end
    $display("busy_done: %0d layers, DONE first read %0d to %0d reads after START", BUSY_LAYERS, earliest, latest);
  endtask

  // A START while a layer runs is acknowledged and ignored. The first STATUS
  // read with PENDING 0 must already show START_IGNORED, with BUSY 1 and
  // DONE 0, and every read before it PENDING 1. Twelve STARTs at random
  // waits land on one long layer, and START_IGNORED is cleared after each.
  localparam int IGNORED_STARTS = 12;
  localparam int IGNORED_READS  = 10;
  localparam int IGNORED_MARGIN = 120;

  task automatic test_start_ignored();
    logic [31:0] status;
    int cleared_read;
    int bad_read;
    string what;

    random_layer(settings(1'b1, 60, 1, 504, 0, 12'h004), 30, 100);
    configure(layer);
    start_layer();
    wait_status(ST_PENDING, 1'b0, 20, "the layer's own START");

    for (int round = 0; round < IGNORED_STARTS; round++) begin
      what = $sformatf("START %0d", round);
      clk_cycles(below(7));
      if (accepted[WEIGHT_STREAM] > tuples - IGNORED_MARGIN) begin
        abort_run($sformatf("%s: the layer is too near its end, %0d of %0d tuples taken", what,
                            accepted[WEIGHT_STREAM], tuples));
      end
      ctrl_then_status(32'h3, IGNORED_READS);

      cleared_read = -1;
      bad_read = -1;
      for (int i = 1; i <= IGNORED_READS && cleared_read < 0; i++) begin
        status = u_ahb.op_rdata[i];
        if (status[ST_PENDING] === 1'b0) begin
          cleared_read = i;
          if (status[5:0] !== 6'h09) begin
            bad_read = i;
          end
        end else if (status[5:0] !== 6'h21) begin
          bad_read = i;
        end
      end

      if (cleared_read < 0) begin
        fail($sformatf("%s: PENDING still 1 after %0d reads", what, IGNORED_READS));
        show_status_reads(what, 1, IGNORED_READS);
      end else if (bad_read >= 0) begin
        fail($sformatf("%s: STATUS %02h in the read at %.3f ns, expected %s", what, u_ahb.op_rdata[bad_read][7:0],
                       u_ahb.op_data_ns[bad_read], bad_read == cleared_read ? "09 with PENDING cleared" : "21"));
        show_status_reads(what, 1, cleared_read + 2);
      end

      u_ahb.write(REG_STATUS, 32'h1 << ST_START_IGNORED);
      u_ahb.expect_read(REG_STATUS, 32'h3F, 32'h1, $sformatf("%s: STATUS after clearing START_IGNORED", what));
    end

    $display("start_ignored: %0d STARTs during the layer, %0d of %0d tuples taken after the last",
             IGNORED_STARTS, accepted[WEIGHT_STREAM], tuples);
    finish_layer();
  endtask

  // A compute reset that meets a pending START clears PENDING and drops the
  // START, and the first STATUS read with PENDING 0 must already show
  // START_DROPPED with COMPUTE_RESET (14). rst_n falls 3 to 7 clk cycles
  // after the hclk edge of the START write and stays low for 3 to 10
  // cycles, in each of the 40 pairs, with STATUS read in every hclk cycle
  // from the START on. Every read before PENDING clears must show PENDING
  // and BUSY alone, or with COMPUTE_RESET.
  //
  // A late reset can meet a start that the compute side has already taken,
  // whose acknowledge then clears PENDING before the reset event arrives,
  // and no START_DROPPED follows. That outcome is allowed only when edge A
  // comes after the first clk edge that can see the request. The request
  // rises at the hclk edge after the write, is seen at the second clk edge
  // after it and taken at the third, and the acknowledge would rise at the
  // fourth. The flag is set, and the acknowledge held low, from edge A + 3.
  localparam int DROPPED_ROUNDS = 40;
  localparam int DROPPED_READS  = 14;

  realtime request_edge_ns = 0.0;

  task automatic note_request_edge();
    ctrl_write_edge();
    @(posedge hclk);
    @(posedge clk);
    request_edge_ns = $realtime;
  endtask

  task automatic test_start_dropped();
    logic [31:0] status;
    int delay;
    int width;
    int cleared_read;
    int bad_read;
    bit dropped;
    bit may_take;
    int drops;
    int takes;
    int early;
    string what;

    drops = 0;
    takes = 0;
    early = 0;
    for (int round = 0; round < DROPPED_ROUNDS; round++) begin
      delay = 3 + round % 5;
      width = 3 + round % 8;
      what = $sformatf("reset %0d clk cycles after START, %0d cycles low", delay, width);
      clk_cycles(below(3));
      ctrl_status_list(32'h3, DROPPED_READS);
      fork
        u_ahb.run();
        note_request_edge();
        begin
          ctrl_write_edge();
          clk_cycles(delay - 1);
          compute_reset_assert();
          clk_cycles(width - 1);
          compute_reset_release();
        end
      join
      check_status_list();
      may_take = assert_edge_ns > request_edge_ns + BOUND_SLACK_NS;

      cleared_read = -1;
      bad_read = -1;
      dropped = 1'b0;
      for (int i = 1; i <= DROPPED_READS; i++) begin
        status = u_ahb.op_rdata[i];
        if (cleared_read < 0 && status[ST_PENDING] === 1'b0) begin
          cleared_read = i;
        end
        if (cleared_read < 0 && bad_read < 0 && (status[3:0] !== 4'b0001 || status[ST_PENDING] !== 1'b1)) begin
          bad_read = i;
        end
        if (cleared_read >= 0 && status[ST_START_DROPPED] === 1'b1) begin
          dropped = 1'b1;
        end
      end
      if (cleared_read >= 0 && bad_read < 0 && (dropped || !may_take)
          && u_ahb.op_rdata[cleared_read][5:1] !== 5'b01010) begin
        bad_read = cleared_read;
      end
      drops += int'(dropped);
      takes += int'(cleared_read >= 0 && !dropped);
      early += int'(!may_take);

      if (cleared_read < 0) begin
        fail($sformatf("%s: PENDING still 1 after %0d reads", what, DROPPED_READS));
        show_status_reads(what, 1, DROPPED_READS);
      end else if (bad_read >= 0) begin
        fail($sformatf("%s: STATUS %02h in the read at %.3f ns, expected %s", what, u_ahb.op_rdata[bad_read][7:0],
                       u_ahb.op_data_ns[bad_read], bad_read < cleared_read ? "21 or 31" : "14 with PENDING cleared"));
        show_status_reads(what, 1, cleared_read + 2);
      end

      wait_compute_ready();
      u_ahb.write(REG_STATUS, 32'h1 << ST_START_DROPPED);
      u_ahb.expect_read(REG_STATUS, 32'h3F, 32'h0, $sformatf("%s: STATUS after clearing START_DROPPED", what));
    end

    $display("start_dropped: %0d STARTs dropped by the reset event, %0d acknowledged before it", drops, takes);
    $display("start_dropped: %0d resets came before the start could be taken", early);
    if (early == 0) begin
      fail("no reset came before the start could be taken");
    end
  endtask

  // A source may withdraw a beat that was not taken. The weight port and
  // then one lane offer each item for one cycle in two, at both parities,
  // with the other ports offering at once. The final tuple or beat must be
  // taken at its first or second offer and the layer must end with exact
  // sums. A layer that stalls is failed and cleared by a compute reset, so
  // that the remaining cases still run.
  localparam int WITHDRAW_LIMIT = 400;

  task automatic test_withdraw();
    int tile;
    int stream;
    int waited;
    string what;
    string item;

    for (int round = 0; round < 4; round++) begin
      tile = round < 2 ? 1 : 4;
      stream = round < 2 ? WEIGHT_STREAM : tile;
      item = round < 2 ? "tuple" : "beat";
      what = $sformatf("%s offered on %s edges", round < 2 ? "tuples" : $sformatf("lane %0d", tile),
                       round % 2 ? "odd" : "even");
      random_layer(settings(1'b0, 6, 1, 504, 0, 12'(1 << tile)), 50, 100);
      offer_pulse[stream] = 1'b1;
      pulse_parity[stream] = 1'(round % 2);
      configure(layer);
      start_layer();

      waited = 0;
      while (!(tiles_finished == enabled_tiles() && streams_consumed()) && waited < WITHDRAW_LIMIT) begin
        @(posedge clk);
        waited++;
      end

      if (waited >= WITHDRAW_LIMIT) begin
        if (stream == WEIGHT_STREAM) begin
          fail($sformatf("%s: %0d of %0d tuples taken, no layer end after %0d cycles", what,
                         accepted[stream], tuples, WITHDRAW_LIMIT));
        end else begin
          fail($sformatf("%s: %0d of %0d beats taken, %0d of %0d marked last, no layer end after %0d cycles",
                         what, accepted[stream], stream_length[stream], last_accepted[stream], tuples,
                         WITHDRAW_LIMIT));
        end
        offer_pulse[stream] = 1'b0;
        compute_reset_pulse(10);
        wait_compute_ready();
      end else begin
        offer_pulse[stream] = 1'b0;
        finish_layer();
        $display("%s: final %s taken at offer %0d, CYCLES %0d", what, item, final_offers[stream], cycles_read);
        if (final_offers[stream] > 2) begin
          fail($sformatf("%s: final %s taken only at offer %0d", what, item, final_offers[stream]));
        end
      end
    end
  endtask

  // ==========================================================================
  // Compute reset with the sources still offering
  // ==========================================================================

  // Each round starts a layer on every tile and asserts a compute reset
  // while its weight tuples stream, with the sources offering through the
  // reset's first three edges. The reset discards what was taken, and the
  // layer that follows on every tile is checked in full. The tuple taken at
  // edge A + 1 is the one that the weight port register still passes to the
  // tiles' valid copies at edge A + 2, the last edge before the top's own
  // units enter reset, while the tiles leave their reset RESET_TAIL edges
  // before those units. At least three rounds must take a tuple at A + 1.
  localparam int RESET_OFFER_ROUNDS = 6;
  localparam int RESET_OFFER_HITS   = 3;

  task automatic test_reset_offer();
    int wgt_hits;
    int act_hits;
    int wait_tuples;

    wgt_hits = 0;
    act_hits = 0;
    for (int round = 0; round < RESET_OFFER_ROUNDS; round++) begin
      random_layer(settings(1'b1, 8, 2, 504, 0, 12'hFFF), 40, 100);
      wait_tuples = round < RESET_OFFER_ROUNDS - 1 ? 1 + 2 * round : tuples / 2;
      configure(layer);
      start_layer();
      while (accepted[WEIGHT_STREAM] < wait_tuples) begin
        @(posedge clk);
      end
      compute_reset_assert_offering();
      $display("reset with the sources offering, round %0d after %0d tuples: taken at A, A+1, A+2: tuples %b%b%b, beats %b%b%b",
               round, wait_tuples, reset_wgt_taken[0], reset_wgt_taken[1], reset_wgt_taken[2],
               reset_act_taken[0], reset_act_taken[1], reset_act_taken[2]);
      wgt_hits += int'(reset_wgt_taken[1]);
      act_hits += int'(reset_act_taken[1]);
      clk_cycles(10);
      compute_reset_release();
      wait_compute_ready();

      random_layer(settings(1'(round % 2), 3 + round, 1 + round % 3, 504, 0, 12'hFFF), 40, 100);
      run_layer(layer);
    end
    $display("reset with the sources offering: %0d of %0d resets took a tuple at A+1, %0d a beat", wgt_hits,
             RESET_OFFER_ROUNDS, act_hits);
    if (wgt_hits < RESET_OFFER_HITS) begin
      fail($sformatf("only %0d of %0d compute resets took a weight tuple at edge A + 1, %0d needed", wgt_hits,
                     RESET_OFFER_ROUNDS, RESET_OFFER_HITS));
    end
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  // A run can name several tests, separated by commas, which run in turn
  // on the same power-on. Test ahb must come first, because it releases the
  // fabric reset itself.
  function automatic void split_tests(string text, ref string names[$]);
    int start;
    start = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ",") begin
        names.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  // Stimulus settings that a test may leave changed
  task automatic bench_defaults();
    for (int i = 0; i < stream_count; i++) begin
      offer_gap_percent[i] = 0;
      offer_hold[i] = 1'b0;
      offer_pulse[i] = 1'b0;
    end
    offer_junk = '0;
    split_percent = 0;
    u_drain.mode = READY_ALWAYS;
  endtask

  task automatic run_test(string name);
    case (name)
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
      "withdraw":      test_withdraw();
      "busy_done":     test_busy_done();
      "start_ignored": test_start_ignored();
      "start_dropped": test_start_dropped();
      "reset_offer":   test_reset_offer();
      default:         fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    string names[$];

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    split_tests(test_name, names);
    random_seed(seed);
    bench_defaults();
    layer_begin(settings(1'b1, 1, 1, 504, 0, 12'hFFF));
    layer_build();
    layer_abandon();

    power_on();
    if (names[0] != "ahb") begin
      release_fabric();
      check_tile_count();
      wait_compute_ready();
    end

    foreach (names[i]) begin
      if (i > 0) begin
        clk_cycles(10);
        $display("test %s: done at clk cycle %0d", names[i - 1], cycle);
        bench_defaults();
        wait_compute_ready();
      end
      run_test(names[i]);
    end

    clk_cycles(10);
    $display("test %s: %0d clk cycles", test_name, cycle);
    $display("irq model: %0d hclk edges exact, %0d in DONE's rise windows of %0d layer ends, %0d with DONE unknown",
             irq_exact_edges, irq_window_edges, irq_windows, irq_unknown_edges);
    if (irq_exact_edges == 0) begin
      fail("the irq register model checked no hclk edge");
    end
    finish_run();
  end

endmodule
