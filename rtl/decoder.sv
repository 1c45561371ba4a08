// ----------------------------------------------------------------------------
// decoder.sv : activation group unpack and conflict-free issue split
// ----------------------------------------------------------------------------
module decoder
  import galago_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic [63:0]                   beat_data,
  output logic [GROUP_BITS-1:0]         beat_unpacked,

  input  logic                          lane_valid,
  input  logic [GROUP_BITS-1:0]         lane_data,
  output logic                          lane_pop,

  input  logic                          weight_valid,
  input  logic                          stop_issue,
  input  logic                          index_ready,

  output logic                          issue,
  output logic [VALUES-1:0]             select,
  output logic [VALUES-1:0][7:0]        group_value,
  output logic [VALUES-1:0][BASE_BITS-1:0] group_base,
  output logic                          tuple_done
);

  // ==========================================================================
  // Unpack
  // ==========================================================================
  // Pixel positions are turned into footprint bases (9y + x) before the lane
  // buffer, which keeps the prefix adds off the buffer's read path.
  logic [VALUES-1:0][4:0]           pixel;
  logic [VALUES-1:0][BASE_BITS-1:0] base;
  logic [VALUES-1:0]                mask;
  logic                             beat_last;
  logic                             beat_empty;
  logic [1:0]                       beat_count;

  // Run sums do not wait for the first position.
  logic [VALUES-1:1][5:0] run_sum;

  assign run_sum[1] = {2'b00, beat_data[ACT_RUN_LSB +: 4]} + 6'd1;
  assign run_sum[2] = {2'b00, beat_data[ACT_RUN_LSB +: 4]} + {2'b00, beat_data[ACT_RUN_LSB + 4 +: 4]} + 6'd2;
  assign run_sum[3] = {2'b00, beat_data[ACT_RUN_LSB +: 4]} + {2'b00, beat_data[ACT_RUN_LSB + 4 +: 4]}
                    + {2'b00, beat_data[ACT_RUN_LSB + 8 +: 4]} + 6'd3;

  assign pixel[0] = beat_data[ACT_POS_LSB +: 5];

  for (genvar i = 1; i < VALUES; i++) begin : g_pixel
    assign pixel[i] = beat_data[ACT_POS_LSB +: 5] + run_sum[i][4:0];
  end

  // Footprint base 9y + x of pixel x + 7y, as a table
  for (genvar i = 0; i < VALUES; i++) begin : g_base
    always_comb begin
      case (pixel[i])
        5'd0, 5'd1, 5'd2, 5'd3, 5'd4, 5'd5, 5'd6:        base[i] = {1'b0, pixel[i]};
        5'd7, 5'd8, 5'd9, 5'd10, 5'd11, 5'd12, 5'd13:    base[i] = {1'b0, pixel[i]} + 6'd2;
        5'd14, 5'd15, 5'd16, 5'd17, 5'd18, 5'd19, 5'd20: base[i] = {1'b0, pixel[i]} + 6'd4;
        default:                                         base[i] = {1'b0, pixel[i]} + 6'd6;
      endcase
    end
  end

  assign beat_count = beat_data[ACT_COUNT_LSB +: 2];
  assign beat_last  = beat_data[ACT_LAST_BIT];
  assign beat_empty = beat_data[ACT_EMPTY_BIT];

  always_comb begin
    case (beat_count)
      2'd0:    mask = 4'b0001;
      2'd1:    mask = 4'b0011;
      2'd2:    mask = 4'b0111;
      default: mask = 4'b1111;
    endcase
    if (beat_empty) begin
      mask = 4'b0000;
    end
  end

  assign beat_unpacked = {beat_last | beat_empty, mask, base, beat_data[31:0]};

  // ==========================================================================
  // Group register
  // ==========================================================================
  logic                             group_clk;
  logic                             group_valid_q;
  logic [VALUES-1:0]                pending_q;
  logic                             group_last_q;
  logic [VALUES-1:0][7:0]           group_value_q;
  logic [VALUES-1:0][BASE_BITS-1:0] group_base_q;
  logic [VALUES-1:0]                remaining;
  logic                             beat_done;
  logic                             group_free;

  clock_gate u_group_gate (
    .clk         (clk),
    .enable      (lane_pop),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  always_ff @(posedge group_clk) begin
    group_last_q  <= lane_data[GROUP_BITS-1];
    group_base_q  <= lane_data[VALUES*8 +: VALUES*BASE_BITS];
    group_value_q <= lane_data[VALUES*8-1:0];
  end

  // ==========================================================================
  // Issue split
  // ==========================================================================
  // A value waits when two earlier pending values share its bank (equal base
  // modulo 8), so no bank takes more than two products in one issue.
  logic [VALUES-1:0][VALUES-1:0] same_bank;

  for (genvar i = 0; i < VALUES; i++) begin : g_same
    for (genvar j = 0; j < VALUES; j++) begin : g_pair
      if (j < i) begin : g_lower
        assign same_bank[i][j] = pending_q[j] & (group_base_q[i][2:0] == group_base_q[j][2:0]);
      end else begin : g_none
        assign same_bank[i][j] = 1'b0;
      end
    end
  end

  assign select[0] = pending_q[0];
  assign select[1] = pending_q[1];
  assign select[2] = pending_q[2] & ~(same_bank[2][0] & same_bank[2][1]);
  assign select[3] = pending_q[3] & ~((same_bank[3][0] & same_bank[3][1])
                                    | (same_bank[3][0] & same_bank[3][2])
                                    | (same_bank[3][1] & same_bank[3][2]));

  assign remaining  = pending_q & ~select;
  assign issue      = group_valid_q & weight_valid & index_ready & ~stop_issue;
  assign beat_done  = issue & ~|remaining;
  assign tuple_done = beat_done & group_last_q;
  assign group_free = ~group_valid_q | beat_done;
  assign lane_pop   = group_free & lane_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid_q <= 1'b0;
      pending_q     <= '0;
    end else if (lane_pop) begin
      group_valid_q <= 1'b1;
      pending_q     <= lane_data[VALUES*8 + VALUES*BASE_BITS +: VALUES];
    end else if (beat_done) begin
      group_valid_q <= 1'b0;
      pending_q     <= '0;
    end else if (issue) begin
      pending_q     <= remaining;
    end
  end

  assign group_value = group_value_q;
  assign group_base  = group_base_q;

endmodule
