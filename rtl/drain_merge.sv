// ----------------------------------------------------------------------------
// drain_merge.sv : tile drain inputs, arbitration and output select
// ----------------------------------------------------------------------------
module drain_merge
  import galago_pkg::*;
#(
  parameter int N_TILES    = 12,
  parameter int SKID_DEPTH = 8
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  input  logic [DRAIN_COUNT_BITS*N_TILES-1:0]  tile_drain_count,
  input  logic [N_TILES-1:0]                   tile_drain_valid,
  input  logic [256*N_TILES-1:0]               tile_drain_data,
  input  logic [N_TILES-1:0]                   tile_drain_last,
  output logic [N_TILES-1:0]                   tile_drain_grant,

  output logic                                 drain_valid,
  input  logic                                 drain_ready,
  output logic [255:0]                         drain_data,
  output logic [3:0]                           drain_tile,
  output logic                                 drain_last,

  output logic                                 last_beat_taken
);

  localparam int GROUPS     = (N_TILES + 3) / 4;
  localparam int BEAT_WIDTH = 256 + 1 + 4;

  logic [DRAIN_COUNT_BITS*N_TILES-1:0] commit_count;
  logic [N_TILES-1:0]                  beat_valid;
  logic [255:0]                        beat_data [N_TILES];
  logic [N_TILES-1:0]                  beat_last;

  logic [GROUPS-1:0]                   group_valid;
  logic [255:0]                        group_data [GROUPS];
  logic [GROUPS-1:0]                   group_last;
  logic [3:0]                          group_tile [GROUPS];

  logic                                write_valid;
  logic [BEAT_WIDTH-1:0]               write_beat;
  logic [BEAT_WIDTH-1:0]               out_beat;
  logic                                skid_pop;

  // Tile input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_count <= '0;
      beat_valid   <= '0;
    end else begin
      commit_count <= tile_drain_count;
      beat_valid   <= tile_drain_valid;
    end
  end

  for (genvar t = 0; t < N_TILES; t++) begin : g_input

    logic         input_clk;
    logic [255:0] input_data;
    logic         input_last;

    clock_gate u_input_gate (
      .clk         (clk),
      .enable      (tile_drain_valid[t]),
      .test_enable (scan_en),
      .gated_clk   (input_clk)
    );

    always_ff @(posedge input_clk) begin
      input_data <= tile_drain_data[256*t+:256];
      input_last <= tile_drain_last[t];
    end

    assign beat_data[t] = input_data;
    assign beat_last[t] = input_last;

  end

  // Grants
  drain_arbiter #(
    .N_TILES    (N_TILES),
    .SKID_DEPTH (SKID_DEPTH)
  ) u_arbiter (
    .clk          (clk),
    .rst_n        (rst_n),
    .commit_count (commit_count),
    .skid_pop     (skid_pop),
    .grant        (tile_drain_grant)
  );

  // Select, first level: one register per group of four tiles. At most one
  // beat arrives per cycle because at most one grant is sent per cycle.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group

    localparam int FIRST = 4 * g;
    localparam int LAST  = (4 * g + 3 < N_TILES) ? 4 * g + 3 : N_TILES - 1;

    logic         any_valid;
    logic [255:0] select_data;
    logic         select_last;
    logic [3:0]   select_tile;
    logic         group_clk;
    logic [255:0] held_data;
    logic         held_last;
    logic [3:0]   held_tile;

    always_comb begin
      any_valid   = 1'b0;
      select_data = '0;
      select_last = 1'b0;
      select_tile = '0;
      for (int t = FIRST; t <= LAST; t++) begin
        any_valid   = any_valid | beat_valid[t];
        select_data = select_data | (beat_valid[t] ? beat_data[t] : 256'd0);
        select_last = select_last | (beat_valid[t] & beat_last[t]);
        select_tile = select_tile | (beat_valid[t] ? 4'(t) : 4'd0);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        group_valid[g] <= 1'b0;
      end else begin
        group_valid[g] <= any_valid;
      end
    end

    clock_gate u_group_gate (
      .clk         (clk),
      .enable      (any_valid),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      held_data <= select_data;
      held_last <= select_last;
      held_tile <= select_tile;
    end

    assign group_data[g] = held_data;
    assign group_last[g] = held_last;
    assign group_tile[g] = held_tile;

  end

  // Select, second level: into the skid entry
  always_comb begin
    write_valid = 1'b0;
    write_beat  = '0;
    for (int g = 0; g < GROUPS; g++) begin
      write_valid = write_valid | group_valid[g];
      write_beat  = write_beat | (group_valid[g] ? {group_tile[g], group_last[g], group_data[g]} : '0);
    end
  end

  drain_skid #(
    .DEPTH (SKID_DEPTH),
    .WIDTH (BEAT_WIDTH)
  ) u_skid (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .write_valid (write_valid),
    .write_data  (write_beat),
    .out_valid   (drain_valid),
    .out_data    (out_beat),
    .out_ready   (drain_ready),
    .pop_done    (skid_pop)
  );

  assign drain_data = out_beat[255:0];
  assign drain_last = out_beat[256];
  assign drain_tile = out_beat[260:257];

  // Step flush count for layer done
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_beat_taken <= 1'b0;
    end else begin
      last_beat_taken <= drain_valid & drain_ready & drain_last;
    end
  end

endmodule
