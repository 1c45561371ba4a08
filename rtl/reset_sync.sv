// ----------------------------------------------------------------------------
// reset_sync.sv : reset synchronizer, synchronous assertion
// ----------------------------------------------------------------------------
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  // No ASAP7 scan flop has an asynchronous reset, so the reset is applied
  // synchronously: assertion and release both pass the two stages.
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  assign rst_n_out = stage2;

endmodule
