// ----------------------------------------------------------------------------
// drain_arbiter.sv : burst round robin with skid credit accounting
// ----------------------------------------------------------------------------
module drain_arbiter
  import galago_pkg::*;
#(
  parameter int N_TILES    = 7,
  parameter int SKID_DEPTH = 8
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic [DRAIN_COUNT_BITS*N_TILES-1:0]  commit_count,
  input  logic                                 skid_pop,
  output logic [N_TILES-1:0]                   grant
);

  localparam int         CREDIT_BITS  = $clog2(SKID_DEPTH + 1);
  localparam logic [CREDIT_BITS-1:0] CREDITS_FULL = CREDIT_BITS'(SKID_DEPTH);

  logic [N_TILES-1:0]     any_beats;
  logic [N_TILES-1:0]     two_beats;
  logic [N_TILES-1:0]     three_beats;
  logic [N_TILES-1:0]     grant_before;
  logic [N_TILES-1:0]     can_grant;
  logic [N_TILES-1:0]     owner;
  logic                   owner_valid;
  logic                   owner_ready;
  logic                   grant_now;
  logic [CREDIT_BITS-1:0] skid_credits;
  logic [N_TILES-1:0]     candidates;
  logic [N_TILES-1:0]     above_owner;
  logic [N_TILES-1:0]     pick;

  // Outstanding beats per tile
  // The grant count takes the grant register, not the grant decision, so no
  // path runs from the owner's ready through an adder. The flags then miss
  // the grants of the present and the previous cycle, and a tile needs one
  // outstanding beat more than it has grants in flight.
  for (genvar t = 0; t < N_TILES; t++) begin : g_account

    logic [DRAIN_COUNT_BITS-1:0] granted;
    logic [DRAIN_COUNT_BITS-1:0] outstanding;

    assign outstanding = commit_count[DRAIN_COUNT_BITS*t+:DRAIN_COUNT_BITS] - granted;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        granted         <= '0;
        grant_before[t] <= 1'b0;
        any_beats[t]    <= 1'b0;
        two_beats[t]    <= 1'b0;
        three_beats[t]  <= 1'b0;
      end else begin
        granted         <= granted + {{(DRAIN_COUNT_BITS-1){1'b0}}, grant[t]};
        grant_before[t] <= grant[t];
        any_beats[t]    <= (outstanding != '0);
        two_beats[t]    <= (outstanding > DRAIN_COUNT_BITS'(1));
        three_beats[t]  <= (outstanding > DRAIN_COUNT_BITS'(2));
      end
    end

    always_comb begin
      case ({grant[t], grant_before[t]})
        2'b00:   can_grant[t] = any_beats[t];
        2'b11:   can_grant[t] = three_beats[t];
        default: can_grant[t] = two_beats[t];
      endcase
    end

  end

  assign owner_ready = |(owner & can_grant);
  assign grant_now   = owner_valid & owner_ready & (skid_credits != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant        <= '0;
      skid_credits <= CREDITS_FULL;
    end else begin
      grant <= grant_now ? owner : '0;
      if (grant_now && !skid_pop) begin
        skid_credits <= skid_credits - 1'b1;
      end else if (!grant_now && skid_pop) begin
        skid_credits <= skid_credits + 1'b1;
      end
    end
  end

  // Round robin from the tile after the owner
  assign candidates = any_beats & ~(owner_valid ? owner : '0);

  always_comb begin
    logic passed;
    passed = 1'b0;
    for (int t = 0; t < N_TILES; t++) begin
      above_owner[t] = passed;
      passed         = passed | owner[t];
    end
  end

  // Both searches run side by side, and the choice between them comes last.
  always_comb begin
    logic [N_TILES-1:0] upper;
    logic [N_TILES-1:0] pick_upper;
    logic [N_TILES-1:0] pick_any;
    logic               found_upper;
    logic               found_any;
    upper       = candidates & above_owner;
    found_upper = 1'b0;
    found_any   = 1'b0;
    for (int t = 0; t < N_TILES; t++) begin
      pick_upper[t] = upper[t] & !found_upper;
      pick_any[t]   = candidates[t] & !found_any;
      found_upper   = found_upper | upper[t];
      found_any     = found_any | candidates[t];
    end
    pick = found_upper ? pick_upper : pick_any;
  end

  // The owner is kept while it has beats to grant, even with no skid credit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owner       <= '0;
      owner_valid <= 1'b0;
    end else if (!(owner_valid && owner_ready)) begin
      owner       <= pick;
      owner_valid <= (candidates != '0);
    end
  end

endmodule
