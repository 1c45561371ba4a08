// ----------------------------------------------------------------------------
// galago_stream_driver.sv : valid/ready source for one operand stream
// ----------------------------------------------------------------------------
module galago_stream_driver
  import galago_tb_pkg::*;
#(
  parameter int STREAM = 0
) (
  input  logic        clk,
  input  logic        port_check,
  input  logic        offer_junk,
  input  logic        drop,
  input  longint      cycle,
  output logic        valid,
  input  logic        ready,
  output logic [63:0] data
);

  initial begin
    valid = 1'b0;
    data = '0;
  end

  always @(posedge clk) begin

    // Ready rules
    if (port_check && ready && !ready_allowed(STREAM)) begin
      if (STREAM == WEIGHT_STREAM) begin
        fail($sformatf("wgt_ready high with no tuple due (open %0d, accepted %0d of %0d)",
                       layer_open, accepted[STREAM], tuples));
      end else begin
        fail($sformatf("act_ready[%0d] high with no beat due (open %0d, enabled %0d, last beats %0d of %0d)",
                       STREAM, layer_open, layer.tile_enable[STREAM % N_TILES], last_accepted[STREAM], tuples));
      end
    end

    // Handshake
    if (valid && ready && port_check) begin
      note_handshake(STREAM, data, cycle);
    end

    // Next offer
    if (drop) begin
      valid <= 1'b0;
    end else if (!valid || ready) begin
      if (stream_next[STREAM] < stream_length[STREAM] && !chance(offer_gap_percent[STREAM])) begin
        data <= beats[stream_base[STREAM] + stream_next[STREAM]];
        stream_next[STREAM]++;
        valid <= 1'b1;
      end else if (offer_junk) begin
        data <= {32'h0, random32()};
        valid <= 1'b1;
      end else begin
        valid <= 1'b0;
      end
    end
  end

endmodule
