// ----------------------------------------------------------------------------
// galago_pea.sv : sparse INT8 convolution array, top level
// ----------------------------------------------------------------------------
module galago_pea
  import galago_pkg::*;
#(
  parameter int N_TILES = 7
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        hclk,
  input  logic                        hresetn,

  input  logic [N_TILES-1:0]          act_valid,
  output logic [N_TILES-1:0]          act_ready,
  input  logic [64*N_TILES-1:0]       act_data,

  input  logic                        wgt_valid,
  output logic                        wgt_ready,
  input  logic [63:0]                 wgt_data,

  output logic                        drain_valid,
  input  logic                        drain_ready,
  output logic [255:0]                drain_data,
  output logic [3:0]                  drain_tile,
  output logic                        drain_last,

  input  logic                        hsel,
  input  logic [11:0]                 haddr,
  input  logic [1:0]                  htrans,
  input  logic                        hwrite,
  input  logic [2:0]                  hsize,
  input  logic [31:0]                 hwdata,
  input  logic                        hready,
  output logic [31:0]                 hrdata,
  output logic                        hreadyout,
  output logic                        hresp,
  output logic                        irq,

  input  logic                        scan_en,
  input  logic [2*N_TILES+2:0]        scan_in,
  output logic [2*N_TILES+2:0]        scan_out
);

  // ==========================================================================
  // Compute reset
  // ==========================================================================

  // The top's own units leave reset RESET_TAIL + 1 edges after the
  // synchronized reset ends, until the tiles, which get a registered copy,
  // present their post-reset outputs. Each unit takes its own registered copy
  // so that no reset net spans the die.
  localparam int RESET_TAIL = 2;

  logic                    rst_sync_n;
  logic [RESET_TAIL-1:0]   reset_tail;
  logic                    tail_rst_n;
  logic                    cdc_rst_n;
  logic                    sequencer_rst_n;
  logic                    act_rst_n;
  logic                    weight_rst_n;
  logic                    drain_rst_n;
  logic [N_TILES-1:0]      tile_rst_n;

  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (rst_sync_n)
  );

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      reset_tail <= '0;
    end else begin
      reset_tail <= {reset_tail[RESET_TAIL-2:0], 1'b1};
    end
  end

  assign tail_rst_n = rst_sync_n & reset_tail[RESET_TAIL-1];

  // Unit copies
  always_ff @(posedge clk) begin
    cdc_rst_n       <= tail_rst_n;
    sequencer_rst_n <= tail_rst_n;
    act_rst_n       <= tail_rst_n;
    weight_rst_n    <= tail_rst_n;
    drain_rst_n     <= tail_rst_n;
  end

  for (genvar t = 0; t < N_TILES; t++) begin : g_tile_reset
    always_ff @(posedge clk) begin
      tile_rst_n[t] <= rst_sync_n;
    end
  end

  // ==========================================================================
  // Registers and clock crossing
  // ==========================================================================

  logic                    start_request;
  logic                    set_kernel3;
  logic [11:0]             set_channels;
  logic [15:0]             set_steps;
  logic [8:0]              set_chunk;
  logic [8:0]              set_phase;
  logic [N_TILES-1:0]      set_tile_enable;
  logic                    start_pending;
  logic                    compute_in_reset;
  logic                    compute_busy;
  logic                    start_ignored;
  logic                    start_aborted;
  logic                    layer_done;
  logic [7:0]              latency_held;
  logic [31:0]             cycles_held;
  logic [31:0]             stalls_held;

  logic                    start_take;
  logic                    xfer_kernel3;
  logic [11:0]             xfer_channels;
  logic [15:0]             xfer_steps;
  logic [8:0]              xfer_chunk;
  logic [8:0]              xfer_phase;
  logic [N_TILES-1:0]      xfer_tile_enable;
  logic                    running;
  logic                    layer_finished;
  logic                    done_raised;
  logic [7:0]              latency_result;
  logic [31:0]             cycles_result;
  logic [31:0]             stalls_result;

  ahb_regs #(
    .N_TILES (N_TILES)
  ) u_ahb_regs (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .hsel             (hsel),
    .haddr            (haddr),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hsize            (hsize),
    .hwdata           (hwdata),
    .hready           (hready),
    .hrdata           (hrdata),
    .hreadyout        (hreadyout),
    .hresp            (hresp),
    .irq              (irq),
    .start_request    (start_request),
    .kernel3          (set_kernel3),
    .channels         (set_channels),
    .steps            (set_steps),
    .chunk            (set_chunk),
    .phase            (set_phase),
    .tile_enable      (set_tile_enable),
    .start_pending    (start_pending),
    .compute_in_reset (compute_in_reset),
    .compute_busy     (compute_busy),
    .start_ignored    (start_ignored),
    .start_aborted    (start_aborted),
    .layer_done       (layer_done),
    .latency          (latency_held),
    .cycles           (cycles_held),
    .drain_stalls     (stalls_held)
  );

  config_cdc #(
    .N_TILES (N_TILES)
  ) u_config_cdc (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .start_request    (start_request),
    .set_kernel3      (set_kernel3),
    .set_channels     (set_channels),
    .set_steps        (set_steps),
    .set_chunk        (set_chunk),
    .set_phase        (set_phase),
    .set_tile_enable  (set_tile_enable),
    .start_pending    (start_pending),
    .compute_in_reset (compute_in_reset),
    .compute_busy     (compute_busy),
    .start_ignored    (start_ignored),
    .start_aborted    (start_aborted),
    .layer_done       (layer_done),
    .latency_held     (latency_held),
    .cycles_held      (cycles_held),
    .stalls_held      (stalls_held),
    .clk              (clk),
    .rst_n            (cdc_rst_n),
    .start_take       (start_take),
    .xfer_kernel3     (xfer_kernel3),
    .xfer_channels    (xfer_channels),
    .xfer_steps       (xfer_steps),
    .xfer_chunk       (xfer_chunk),
    .xfer_phase       (xfer_phase),
    .xfer_tile_enable (xfer_tile_enable),
    .running          (running),
    .layer_finished   (layer_finished),
    .done_raised      (done_raised),
    .latency_result   (latency_result),
    .cycles_result    (cycles_result),
    .stalls_result    (stalls_result)
  );

  // ==========================================================================
  // Layer sequencing
  // ==========================================================================

  logic                      layer_begin;
  logic                      layer_open;
  logic [N_TILES-1:0]        tile_enable;
  logic                      kernel3;
  logic [11:0]               channels_minus2;
  logic                      channels_is_one;
  logic [15:0]               steps_minus2;
  logic                      steps_is_one;
  logic [N_TILES-1:0]        cfg_kernel3;
  logic [9*N_TILES-1:0]      cfg_chunk;
  logic [9*N_TILES-1:0]      cfg_first;
  logic [N_TILES-1:0]        lane_accepted;
  logic [N_TILES-1:0]        tile_bank_update;
  logic                      last_beat_taken;

  sequencer #(
    .N_TILES (N_TILES)
  ) u_sequencer (
    .clk               (clk),
    .rst_n             (sequencer_rst_n),
    .start_take        (start_take),
    .start_kernel3     (xfer_kernel3),
    .start_channels    (xfer_channels),
    .start_steps       (xfer_steps),
    .start_chunk       (xfer_chunk),
    .start_phase       (xfer_phase),
    .start_tile_enable (xfer_tile_enable),
    .running           (running),
    .layer_finished    (layer_finished),
    .done_raised       (done_raised),
    .latency_result    (latency_result),
    .cycles_result     (cycles_result),
    .layer_begin       (layer_begin),
    .layer_open        (layer_open),
    .tile_enable       (tile_enable),
    .kernel3           (kernel3),
    .channels_minus2   (channels_minus2),
    .channels_is_one   (channels_is_one),
    .steps_minus2      (steps_minus2),
    .steps_is_one      (steps_is_one),
    .cfg_kernel3       (cfg_kernel3),
    .cfg_chunk         (cfg_chunk),
    .cfg_first         (cfg_first),
    .lane_accepted     (lane_accepted),
    .tile_bank_update  (tile_bank_update),
    .last_beat_taken   (last_beat_taken),
    .drain_valid       (drain_valid),
    .drain_ready       (drain_ready),
    .stalls_result     (stalls_result)
  );

  // ==========================================================================
  // Operand distribution
  // ==========================================================================

  logic [64*N_TILES-1:0]     tile_act_data;
  logic [N_TILES-1:0]        tile_act_credit;
  logic [N_TILES-1:0]        tile_wgt_valid;
  logic [64*N_TILES-1:0]     tile_wgt_data;
  logic [N_TILES-1:0]        tile_wgt_step_last;
  logic [N_TILES-1:0]        tile_wgt_credit;

  act_dist #(
    .N_TILES (N_TILES)
  ) u_act_dist (
    .clk             (clk),
    .rst_n           (act_rst_n),
    .port_rst_n      (rst_sync_n),
    .scan_en         (scan_en),
    .act_valid       (act_valid),
    .act_ready       (act_ready),
    .act_data        (act_data),
    .layer_begin     (layer_begin),
    .layer_open      (layer_open),
    .tile_enable     (tile_enable),
    .kernel3         (kernel3),
    .channels_minus2 (channels_minus2),
    .channels_is_one (channels_is_one),
    .steps_minus2    (steps_minus2),
    .steps_is_one    (steps_is_one),
    .tile_act_valid  (lane_accepted),
    .tile_act_data   (tile_act_data),
    .tile_act_credit (tile_act_credit)
  );

  weight_bcast #(
    .N_TILES (N_TILES)
  ) u_weight_bcast (
    .clk                (clk),
    .rst_n              (weight_rst_n),
    .port_rst_n         (rst_sync_n),
    .scan_en            (scan_en),
    .wgt_valid          (wgt_valid),
    .wgt_ready          (wgt_ready),
    .wgt_data           (wgt_data),
    .layer_begin        (layer_begin),
    .layer_open         (layer_open),
    .tile_enable        (tile_enable),
    .kernel3            (kernel3),
    .channels_minus2    (channels_minus2),
    .channels_is_one    (channels_is_one),
    .steps_minus2       (steps_minus2),
    .steps_is_one       (steps_is_one),
    .tile_wgt_valid     (tile_wgt_valid),
    .tile_wgt_data      (tile_wgt_data),
    .tile_wgt_step_last (tile_wgt_step_last),
    .tile_wgt_credit    (tile_wgt_credit)
  );

  // ==========================================================================
  // Drain
  // ==========================================================================

  logic [DRAIN_COUNT_BITS*N_TILES-1:0] tile_drain_count;
  logic [N_TILES-1:0]                  tile_drain_valid;
  logic [256*N_TILES-1:0]              tile_drain_data;
  logic [N_TILES-1:0]                  tile_drain_last;
  logic [N_TILES-1:0]                  tile_drain_grant;

  drain_merge #(
    .N_TILES (N_TILES)
  ) u_drain_merge (
    .clk              (clk),
    .rst_n            (drain_rst_n),
    .port_rst_n       (rst_sync_n),
    .scan_en          (scan_en),
    .tile_drain_count (tile_drain_count),
    .tile_drain_valid (tile_drain_valid),
    .tile_drain_data  (tile_drain_data),
    .tile_drain_last  (tile_drain_last),
    .tile_drain_grant (tile_drain_grant),
    .drain_valid      (drain_valid),
    .drain_ready      (drain_ready),
    .drain_data       (drain_data),
    .drain_tile       (drain_tile),
    .drain_last       (drain_last),
    .last_beat_taken  (last_beat_taken)
  );

  // ==========================================================================
  // Tiles
  // ==========================================================================

  for (genvar t = 0; t < N_TILES; t++) begin : g_tile

    galago_tile u_tile (
      .clk           (clk),
      .rst_n         (tile_rst_n[t]),
      .scan_en       (scan_en),
      .scan_in       (scan_in[2*t+:2]),
      .scan_out      (scan_out[2*t+:2]),
      .cfg_kernel3   (cfg_kernel3[t]),
      .cfg_chunk     (cfg_chunk[9*t+:9]),
      .cfg_first     (cfg_first[9*t+:9]),
      .act_valid     (lane_accepted[t]),
      .act_data      (tile_act_data[64*t+:64]),
      .act_credit    (tile_act_credit[t]),
      .wgt_valid     (tile_wgt_valid[t]),
      .wgt_data      (tile_wgt_data[64*t+:64]),
      .wgt_step_last (tile_wgt_step_last[t]),
      .wgt_credit    (tile_wgt_credit[t]),
      .drain_count   (tile_drain_count[DRAIN_COUNT_BITS*t+:DRAIN_COUNT_BITS]),
      .drain_grant   (tile_drain_grant[t]),
      .drain_valid   (tile_drain_valid[t]),
      .drain_data    (tile_drain_data[256*t+:256]),
      .drain_last    (tile_drain_last[t]),
      .bank_update   (tile_bank_update[t])
    );

  end

  // Top scan chains, stitched by the flow
  assign scan_out[2*N_TILES+2:2*N_TILES] = '0;

endmodule
