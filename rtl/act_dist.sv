// ----------------------------------------------------------------------------
// act_dist.sv : activation port registers, lane credits and readies
// ----------------------------------------------------------------------------
module act_dist
  import galago_pkg::*;
#(
  parameter int N_TILES = 7
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    port_rst_n,
  input  logic                    scan_en,

  input  logic [N_TILES-1:0]      act_valid,
  output logic [N_TILES-1:0]      act_ready,
  input  logic [64*N_TILES-1:0]   act_data,

  input  logic                    layer_begin,
  input  logic                    layer_open,
  input  logic [N_TILES-1:0]      tile_enable,
  input  logic                    kernel3,
  input  logic [11:0]             channels_minus2,
  input  logic                    channels_is_one,
  input  logic [15:0]             steps_minus2,
  input  logic                    steps_is_one,

  output logic [N_TILES-1:0]      tile_act_valid,
  output logic [64*N_TILES-1:0]   tile_act_data,
  input  logic [N_TILES-1:0]      tile_act_credit
);

  localparam logic [3:0] CREDITS_FULL = 4'(LANE_DEPTH);

  for (genvar t = 0; t < N_TILES; t++) begin : g_lane

    logic        handshake;
    logic        port_clk;
    logic [63:0] port_data;
    logic        port_last;
    logic        layer_end;
    logic        layer_next;
    logic        end_near;
    logic        lane_done;
    logic        credit_return;
    logic [3:0]  credits;
    logic        credit_ok;

    assign handshake = act_valid[t] & act_ready[t];
    assign port_last = tile_act_valid[t] & (port_data[ACT_LAST_BIT] | port_data[ACT_EMPTY_BIT]);

    // Layer position, advanced from the port register
    tuple_counter u_position (
      .clk             (clk),
      .rst_n           (rst_n),
      .clear           (layer_begin),
      .advance         (port_last),
      .kernel3         (kernel3),
      .channels_minus2 (channels_minus2),
      .channels_is_one (channels_is_one),
      .steps_minus2    (steps_minus2),
      .steps_is_one    (steps_is_one),
      .step_end        (),
      .layer_end       (layer_end),
      .layer_next      (layer_next)
    );

    always_ff @(posedge clk) begin
      if (!rst_n || layer_begin) begin
        lane_done <= 1'b0;
      end else if (port_last && layer_end) begin
        lane_done <= 1'b1;
      end
    end

    // The lane's last beat may already sit in the port register or be taken
    // at the coming edge, and the position counts neither yet. Ready is held
    // low after either. Only a handshake counts as a take, so a source that
    // withdraws its last beat still finds ready high.
    assign end_near = (layer_end & (port_last | handshake)) | (layer_next & port_last & handshake);

    // Credits
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_return <= 1'b0;
        credits       <= CREDITS_FULL;
      end else begin
        credit_return <= tile_act_credit[t];
        if (tile_act_valid[t] && !credit_return) begin
          credits <= credits - 4'd1;
        end else if (!tile_act_valid[t] && credit_return) begin
          credits <= credits + 4'd1;
        end
      end
    end

    // Credits are spent from the port register, a cycle after the handshake,
    // and the ready register assumes that a beat is taken whenever ready is
    // high, so neither waits on the late act_valid.
    assign credit_ok = ({1'b0, credits} + {4'd0, credit_return}) > ({4'd0, act_ready[t]} + {4'd0, tile_act_valid[t]});

    // Ready falls at the first edge of the synchronized reset, one edge
    // before the unit's own registered copy of it.
    always_ff @(posedge clk) begin
      if (!rst_n || !port_rst_n) begin
        act_ready[t] <= 1'b0;
      end else begin
        act_ready[t] <= layer_open & tile_enable[t] & credit_ok & !lane_done & !end_near;
      end
    end

    // Port register
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tile_act_valid[t] <= 1'b0;
      end else begin
        tile_act_valid[t] <= handshake;
      end
    end

    clock_gate u_port_gate (
      .clk         (clk),
      .enable      (handshake),
      .test_enable (scan_en),
      .gated_clk   (port_clk)
    );

    always_ff @(posedge port_clk) begin
      port_data <= act_data[64*t+:64];
    end

    assign tile_act_data[64*t+:64] = port_data;

  end

endmodule
