// ----------------------------------------------------------------------------
// weight_bcast.sv : weight port, column spines and tile credits
// ----------------------------------------------------------------------------
module weight_bcast
  import galago_pkg::*;
#(
  parameter int N_TILES = 7
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    port_rst_n,
  input  logic                    scan_en,

  input  logic                    wgt_valid,
  output logic                    wgt_ready,
  input  logic [63:0]             wgt_data,

  input  logic                    layer_begin,
  input  logic                    layer_open,
  input  logic [N_TILES-1:0]      tile_enable,
  input  logic                    kernel3,
  input  logic [11:0]             channels_minus2,
  input  logic                    channels_is_one,
  input  logic [15:0]             steps_minus2,
  input  logic                    steps_is_one,

  output logic [N_TILES-1:0]      tile_wgt_valid,
  output logic [64*N_TILES-1:0]   tile_wgt_data,
  output logic [N_TILES-1:0]      tile_wgt_step_last,
  input  logic [N_TILES-1:0]      tile_wgt_credit
);

  localparam int         COLUMNS      = 4;
  localparam logic [4:0] CREDITS_FULL = 5'(WEIGHT_DEPTH);

  logic                handshake;
  logic                step_end;
  logic                layer_end;
  logic                layer_next;
  logic                end_near;
  logic                stream_done;
  logic [N_TILES-1:0]  credit_ok;
  logic                credits_all;

  logic                port_valid;
  logic [63:0]         port_data;
  logic                port_clk;

  logic [63:0]         spine_data      [COLUMNS];
  logic [COLUMNS-1:0]  spine_step_last;

  assign handshake = wgt_valid & wgt_ready;

  // Layer position, advanced from the port register, so step_end belongs
  // to the tuple held there
  tuple_counter u_position (
    .clk             (clk),
    .rst_n           (rst_n),
    .clear           (layer_begin),
    .advance         (port_valid),
    .kernel3         (kernel3),
    .channels_minus2 (channels_minus2),
    .channels_is_one (channels_is_one),
    .steps_minus2    (steps_minus2),
    .steps_is_one    (steps_is_one),
    .step_end        (step_end),
    .layer_end       (layer_end),
    .layer_next      (layer_next)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || layer_begin) begin
      stream_done <= 1'b0;
    end else if (port_valid && layer_end) begin
      stream_done <= 1'b1;
    end
  end

  // Held low whenever the layer's last tuple may be in the port register or
  // is taken at the coming edge, as in act_dist.
  assign end_near = (layer_end & (port_valid | handshake)) | (layer_next & port_valid & handshake);

  // Tile credits
  for (genvar t = 0; t < N_TILES; t++) begin : g_credit

    logic       credit_pulse;
    logic       credit_return;
    logic [4:0] credits;
    logic       spend;

    // Tiles above row 0 return their credit through one more register, at
    // the foot of their column, because the pulse crosses a tile and half
    // the south band.
    if (t >= COLUMNS) begin : g_foot
      logic foot_credit;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          foot_credit <= 1'b0;
        end else begin
          foot_credit <= tile_wgt_credit[t];
        end
      end

      assign credit_pulse = foot_credit;
    end else begin : g_direct
      assign credit_pulse = tile_wgt_credit[t];
    end

    // Credits are spent from the port register, one cycle after the
    // handshake, to keep the late wgt_valid off the counters.
    assign spend = port_valid & tile_enable[t];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_return <= 1'b0;
        credits       <= CREDITS_FULL;
      end else begin
        credit_return <= credit_pulse;
        if (spend && !credit_return) begin
          credits <= credits - 5'd1;
        end else if (!spend && credit_return) begin
          credits <= credits + 5'd1;
        end
      end
    end

    assign credit_ok[t] = !tile_enable[t] || (({1'b0, credits} + {5'd0, credit_return}) > ({5'd0, wgt_ready} + {5'd0, port_valid}));

  end

  assign credits_all = &credit_ok;

  // Ready falls at the first edge of the synchronized reset, as in act_dist
  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      wgt_ready <= 1'b0;
    end else begin
      wgt_ready <= layer_open & credits_all & !stream_done & !end_near;
    end
  end

  // Port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= handshake;
    end
  end

  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (handshake),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data <= wgt_data;
  end

  // Column spines
  for (genvar c = 0; c < COLUMNS; c++) begin : g_spine

    logic        spine_clk;
    logic [63:0] column_data;
    logic        column_step_last;

    clock_gate u_spine_gate (
      .clk         (clk),
      .enable      (port_valid),
      .test_enable (scan_en),
      .gated_clk   (spine_clk)
    );

    always_ff @(posedge spine_clk) begin
      column_data      <= port_data;
      column_step_last <= step_end;
    end

    assign spine_data[c]      = column_data;
    assign spine_step_last[c] = column_step_last;

  end

  // Tile valid copies at spine level
  for (genvar t = 0; t < N_TILES; t++) begin : g_tile_valid

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tile_wgt_valid[t] <= 1'b0;
      end else begin
        tile_wgt_valid[t] <= port_valid & tile_enable[t];
      end
    end

    assign tile_wgt_data[64*t+:64] = spine_data[t%COLUMNS];
    assign tile_wgt_step_last[t]   = spine_step_last[t%COLUMNS];

  end

endmodule
