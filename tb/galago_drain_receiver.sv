// ----------------------------------------------------------------------------
// galago_drain_receiver.sv : drain sink, partial-sum adder and step checker
// ----------------------------------------------------------------------------
module galago_drain_receiver
  import galago_tb_pkg::*;
(
  input  logic         clk,
  input  logic         port_check,
  input  longint       cycle,
  input  logic         drain_valid,
  output logic         drain_ready,
  input  logic [255:0] drain_data,
  input  logic [3:0]   drain_tile,
  input  logic         drain_last
);

  // Ready pattern settings
  int mode         = READY_ALWAYS;
  int high_percent = 100;
  int high_cycles  = 1;
  int low_cycles   = 0;
  int phase_count  = 0;
  int stall_left   = 0;

  initial begin
    drain_ready = 1'b1;
  end

  // Adds one accepted beat to its tile's current step
  function automatic void take_beat(int tile, logic [255:0] beat, logic last);
    logic [31:0] slot;
    int step;
    int position;
    int footprint_size;
    int lane_beats;
    int index;

    if (tile >= N_TILES || !layer.tile_enable[tile]) begin
      fail($sformatf("drain beat from tile %0d, which is not enabled", tile));
      return;
    end

    step = step_done[tile];
    if (step >= layer.steps) begin
      fail($sformatf("drain beat from tile %0d after its last step flush", tile));
      return;
    end

    // A step's beats can leave only after that step's operands began
    lane_beats = accepted[tile];
    if (lane_beats <= step_start[tile][step] || accepted[WEIGHT_STREAM] <= step * taps * layer.channels) begin
      fail($sformatf("drain beat of tile %0d step %0d before that step began", tile, step));
    end

    footprint_size = layer.kernel3 ? 54 : 34;
    for (int j = 0; j < slot_count; j++) begin
      slot = beat[32*j +: 32];
      if (slot[30:29] != 2'b00) begin
        fail($sformatf("tile %0d slot %0d: reserved bits set (%08h)", tile, j, slot));
      end
      if (!slot[31]) begin
        if (slot != 32'h0) begin
          fail($sformatf("tile %0d slot %0d: invalid slot is not zero (%08h)", tile, j, slot));
        end
        continue;
      end
      position = 8 * int'(slot[26:24]) + j;
      if (position >= footprint_size) begin
        fail($sformatf("tile %0d slot %0d: tag %0d gives position %0d outside the footprint",
                       tile, j, slot[26:24], position));
        continue;
      end
      drain_slot(tile, step, j, slot);
      index = sum_index(tile, step, int'(slot[28:27]), position);
      received[index] += longint'(signed'(slot[23:0]));
      drain_sums++;
    end

    drain_beat_seen(tile, beat);
    if (last) begin
      check_step(tile, step);
      check_drain(tile, step);
      step_done[tile]++;
      if (step_done[tile] == layer.steps) begin
        tiles_finished++;
      end
    end
  endfunction

  always @(posedge clk) begin

    // Beats and drain rules
    if (port_check && drain_valid && !layer_open) begin
      fail("drain_valid high while no layer is open");
    end
    if (port_check && layer_open && drain_valid && drain_ready) begin
      drain_beats++;
      last_drain_cycle = cycle;
      take_beat(int'(drain_tile), drain_data, drain_last);
    end

    // Next ready
    case (mode)
      READY_RANDOM: begin
        drain_ready <= chance(high_percent);
      end
      READY_PERIODIC: begin
        phase_count = (phase_count + 1) % (high_cycles + low_cycles);
        drain_ready <= phase_count < high_cycles;
      end
      READY_STALLS: begin
        if (stall_left > 0) begin
          stall_left--;
          drain_ready <= stall_left == 0;
        end else if (drain_valid && drain_ready && chance(100 - high_percent)) begin
          stall_left = 3 + below(13);
          drain_ready <= 1'b0;
        end else begin
          drain_ready <= 1'b1;
        end
      end
      default: begin
        drain_ready <= 1'b1;
      end
    endcase
  end

endmodule
