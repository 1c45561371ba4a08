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

  // ==========================================================================
  // Lane ready model
  // ==========================================================================

  // Credit returns are not seen at the ports. The first beat of a layer finds
  // the tile empty and its credit counts from the fourth edge after its
  // handshake, and no other beat can leave the lane buffer before the tile
  // has a tuple. Until the first tuple is taken the model is exact. After
  // that it only knows that no credit counts sooner than four edges after
  // its beat, and judges each edge against both bounds.
  bit       window       = 1'b0;
  bit       judged       = 1'b0;
  bit       must_be_high = 1'b0;
  bit       must_be_low  = 1'b0;
  longint   edge_number  = 0;
  longint   first_edge   = -1;
  int       taken        = 0;
  int       lasts        = 0;
  bit [2:0] recent       = '0;

  // Only a handshake counts as a take for the end of the lane, so a source
  // that withdraws its last beat finds the ready high again. The credit test
  // still counts a high ready as a beat taken.
  function automatic bit lane_rule(bit ready_now, bit handshake, int returned);
    if (lasts >= tuples) begin
      return 1'b0;
    end
    if (lasts == tuples - 1 && handshake) begin
      return 1'b0;
    end
    return LANE_CREDITS - taken + returned - int'(ready_now) >= 1;
  endfunction

  function automatic void lane_model(bit ready_now, bit handshake, bit [63:0] beat);
    int returned_least;
    int returned_most;

    edge_number++;
    if (!port_check || !layer_open) begin
      window = 1'b0;
      judged = 1'b0;
      return;
    end

    // Window opens with the layer's readies
    if (!window && ready_now) begin
      window = 1'b1;
      judged = 1'b0;
      first_edge = -1;
      taken = 0;
      lasts = 0;
      recent = '0;
    end
    if (!window) begin
      return;
    end

    if (judged && must_be_high && !ready_now) begin
      fail($sformatf("act_ready[%0d] low with a credit free (beats %0d, last beats %0d of %0d)",
                     STREAM, taken, lasts, tuples));
    end
    if (judged && must_be_low && ready_now) begin
      fail($sformatf("act_ready[%0d] high with no credit free (beats %0d, last beats %0d of %0d)",
                     STREAM, taken, lasts, tuples));
    end

    // Value after this edge
    returned_least = (first_edge >= 0 && edge_number >= first_edge + CREDIT_EDGES) ? 1 : 0;
    returned_most = returned_least;
    if (accepted[WEIGHT_STREAM] > 0) begin
      returned_most = taken - int'(recent[0]) - int'(recent[1]) - int'(recent[2]);
    end
    must_be_high = lane_rule(ready_now, handshake, returned_least);
    must_be_low = !lane_rule(ready_now, handshake, returned_most);
    judged = 1'b1;

    if (handshake) begin
      if (first_edge < 0) begin
        first_edge = edge_number;
      end
      taken++;
      lasts += int'(beat[51] | beat[52]);
    end
    recent = {recent[1:0], handshake};
  endfunction

  // ==========================================================================
  // Pulsed offers
  // ==========================================================================

  // Each offer lasts one cycle and the next comes two cycles later, on edges
  // of one parity of the cycle count. A beat that is not taken is withdrawn
  // and offered again at the next pulse.
  bit withheld = 1'b0;

  function automatic void pulse_offer();
    if (valid) begin
      withheld = !ready;
      valid <= 1'b0;
    end else if (cycle[0] == pulse_parity[STREAM]) begin
      if (withheld) begin
        withheld = 1'b0;
        valid <= 1'b1;
      end else if (stream_next[STREAM] < stream_length[STREAM]) begin
        data <= beats[stream_base[STREAM] + stream_next[STREAM]];
        stream_next[STREAM]++;
        valid <= 1'b1;
      end
    end
  endfunction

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

    if (STREAM < N_TILES) begin
      lane_model(ready, valid && ready, data);
    end

    // Handshake
    if (valid && port_check && layer_open && accepted[STREAM] == stream_length[STREAM] - 1) begin
      final_offers[STREAM]++;
    end
    if (valid && ready && port_check) begin
      note_handshake(STREAM, data, cycle);
    end

    // Next offer
    if (drop) begin
      valid <= 1'b0;
      withheld = 1'b0;
    end else if (offer_pulse[STREAM]) begin
      pulse_offer();
    end else if (!valid || ready) begin
      if (stream_next[STREAM] < stream_length[STREAM] && !offer_hold[STREAM]
          && !chance(offer_gap_percent[STREAM])) begin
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
