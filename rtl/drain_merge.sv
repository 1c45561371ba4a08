// ----------------------------------------------------------------------------
// drain_merge.sv : tile drain inputs, arbitration and output select
// ----------------------------------------------------------------------------
module drain_merge
  import galago_pkg::*;
#(
  parameter int N_TILES    = 7,
  parameter int SKID_DEPTH = 8
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 port_rst_n,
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

  localparam int COLUMNS    = 4;
  localparam int BEAT_WIDTH = 256 + 1 + 4;

  logic [DRAIN_COUNT_BITS*N_TILES-1:0] commit_count;
  logic [N_TILES-1:0]                  beat_valid;
  logic [255:0]                        beat_data [N_TILES];
  logic [N_TILES-1:0]                  beat_last;

  logic [COLUMNS-1:0]                  column_valid;
  logic [255:0]                        column_data [COLUMNS];
  logic [COLUMNS-1:0]                  column_last;
  logic [3:0]                          column_tile [COLUMNS];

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

  // Select, first level: one register at the foot of each column, for the
  // tiles c, c + 4 and c + 8 above it. At most one beat arrives per cycle
  // because at most one grant is sent per cycle.
  for (genvar c = 0; c < COLUMNS; c++) begin : g_column

    logic         any_valid;
    logic [255:0] select_data;
    logic         select_last;
    logic [3:0]   select_tile;
    logic         column_clk;
    logic [255:0] held_data;
    logic         held_last;
    logic [3:0]   held_tile;

    always_comb begin
      any_valid   = 1'b0;
      select_data = '0;
      select_last = 1'b0;
      select_tile = '0;
      for (int t = c; t < N_TILES; t += COLUMNS) begin
        any_valid   = any_valid | beat_valid[t];
        select_data = select_data | (beat_valid[t] ? beat_data[t] : 256'd0);
        select_last = select_last | (beat_valid[t] & beat_last[t]);
        select_tile = select_tile | (beat_valid[t] ? 4'(t) : 4'd0);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        column_valid[c] <= 1'b0;
      end else begin
        column_valid[c] <= any_valid;
      end
    end

    clock_gate u_column_gate (
      .clk         (clk),
      .enable      (any_valid),
      .test_enable (scan_en),
      .gated_clk   (column_clk)
    );

    always_ff @(posedge column_clk) begin
      held_data <= select_data;
      held_last <= select_last;
      held_tile <= select_tile;
    end

    assign column_data[c] = held_data;
    assign column_last[c] = held_last;
    assign column_tile[c] = held_tile;

  end

  // Select, second level: into the skid entry
  always_comb begin
    write_valid = 1'b0;
    write_beat  = '0;
    for (int c = 0; c < COLUMNS; c++) begin
      write_valid = write_valid | column_valid[c];
      write_beat  = write_beat | (column_valid[c] ? {column_tile[c], column_last[c], column_data[c]} : '0);
    end
  end

  drain_skid #(
    .DEPTH         (SKID_DEPTH),
    .WIDTH         (BEAT_WIDTH),
    .CONTROL_WIDTH (5)
  ) u_skid (
    .clk         (clk),
    .rst_n       (rst_n),
    .port_rst_n  (port_rst_n),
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
