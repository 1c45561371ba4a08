// ----------------------------------------------------------------------------
// tuple_counter.sv : channel, tap and step position of a layer
// ----------------------------------------------------------------------------
module tuple_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        advance,
  input  logic        kernel3,
  input  logic [11:0] channels_minus2,
  input  logic        channels_is_one,
  input  logic [15:0] steps_minus2,
  input  logic        steps_is_one,
  output logic        step_end,
  output logic        layer_end,
  output logic        layer_next
);

  logic [11:0] channel;
  logic        channel_last;
  logic [3:0]  tap;
  logic        tap_last;
  logic [15:0] step;
  logic        step_last;

  logic [11:0] channel_after;
  logic        channel_last_after;
  logic [3:0]  tap_after;
  logic        tap_last_after;
  logic [15:0] step_after;
  logic        step_last_after;

  // Position after one advance. Each last flag compares the present count
  // with the limit minus two, so it never waits on an incrementer.
  always_comb begin
    channel_after      = channel + 12'd1;
    channel_last_after = (channel == channels_minus2);
    tap_after          = tap;
    tap_last_after     = tap_last;
    step_after         = step;
    step_last_after    = step_last;
    if (channel_last) begin
      channel_after      = '0;
      channel_last_after = channels_is_one;
      tap_after          = tap + 4'd1;
      tap_last_after     = (tap == 4'd7);
      if (tap_last) begin
        tap_after       = '0;
        tap_last_after  = !kernel3;
        step_after      = step + 16'd1;
        step_last_after = (step == steps_minus2);
        if (step_last) begin
          step_after      = '0;
          step_last_after = steps_is_one;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      channel      <= '0;
      channel_last <= channels_is_one;
      tap          <= '0;
      tap_last     <= !kernel3;
      step         <= '0;
      step_last    <= steps_is_one;
    end else if (advance) begin
      channel      <= channel_after;
      channel_last <= channel_last_after;
      tap          <= tap_after;
      tap_last     <= tap_last_after;
      step         <= step_after;
      step_last    <= step_last_after;
    end
  end

  assign step_end   = channel_last & tap_last;
  assign layer_end  = channel_last & tap_last & step_last;
  assign layer_next = channel_last_after & tap_last_after & step_last_after & !layer_end;

endmodule
