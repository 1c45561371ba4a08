// ----------------------------------------------------------------------------
// galago_tile_stub.sv : tile ports only, for the top's shift run
// ----------------------------------------------------------------------------

module galago_tile (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,
  input  logic         cfg_kernel3,
  input  logic [8:0]   cfg_chunk,
  input  logic [8:0]   cfg_first,
  input  logic         act_valid,
  input  logic [63:0]  act_data,
  output logic         act_credit,
  input  logic         wgt_valid,
  input  logic [63:0]  wgt_data,
  input  logic         wgt_step_last,
  output logic         wgt_credit,
  output logic [5:0]   drain_count,
  input  logic         drain_grant,
  output logic         drain_valid,
  output logic [255:0] drain_data,
  output logic         drain_last,
  output logic         bank_update
);

  assign scan_out    = '0;
  assign act_credit  = 1'b0;
  assign wgt_credit  = 1'b0;
  assign drain_count = '0;
  assign drain_valid = 1'b0;
  assign drain_data  = '0;
  assign drain_last  = 1'b0;
  assign bank_update = 1'b0;

endmodule
