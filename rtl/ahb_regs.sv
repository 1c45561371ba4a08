// ----------------------------------------------------------------------------
// ahb_regs.sv : AHB-Lite slave and register map
// ----------------------------------------------------------------------------
module ahb_regs #(
  parameter int N_TILES = 7
) (
  input  logic                    hclk,
  input  logic                    hresetn,

  input  logic                    hsel,
  input  logic [11:0]             haddr,
  input  logic [1:0]              htrans,
  input  logic                    hwrite,
  input  logic [2:0]              hsize,
  input  logic [31:0]             hwdata,
  input  logic                    hready,
  output logic [31:0]             hrdata,
  output logic                    hreadyout,
  output logic                    hresp,
  output logic                    irq,

  output logic                    start_request,
  output logic                    kernel3,
  output logic [11:0]             channels,
  output logic [15:0]             steps,
  output logic [8:0]              chunk,
  output logic [8:0]              phase,
  output logic [N_TILES-1:0]      tile_enable,

  input  logic                    start_pending,
  input  logic                    compute_in_reset,
  input  logic                    compute_busy,
  input  logic                    start_ignored,
  input  logic                    start_aborted,
  input  logic                    layer_done,
  input  logic [7:0]              latency,
  input  logic [31:0]             cycles,
  input  logic [31:0]             drain_stalls
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [9:0] ADDR_ID       = 10'h000;
  localparam logic [9:0] ADDR_CONFIG   = 10'h001;
  localparam logic [9:0] ADDR_CTRL     = 10'h002;
  localparam logic [9:0] ADDR_STATUS   = 10'h003;
  localparam logic [9:0] ADDR_KERNEL   = 10'h004;
  localparam logic [9:0] ADDR_CHANNELS = 10'h005;
  localparam logic [9:0] ADDR_STEPS    = 10'h006;
  localparam logic [9:0] ADDR_CHUNK    = 10'h007;
  localparam logic [9:0] ADDR_TILE_EN  = 10'h008;
  localparam logic [9:0] ADDR_LATENCY  = 10'h00C;
  localparam logic [9:0] ADDR_CYCLES   = 10'h00D;
  localparam logic [9:0] ADDR_STALLS   = 10'h00E;

  localparam logic [31:0] ID_VALUE     = 32'h4750_4541;

  // ==========================================================================
  // Address and data phase
  // ==========================================================================

  logic       address_mapped;
  logic       address_ok;
  logic       phase_active;
  logic       phase_write;
  logic [9:0] phase_word;
  logic       phase_settings;
  logic       error_first;
  logic       error_second;
  logic       write_wait;
  logic       write_now;
  logic       read_now;

  always_comb begin
    case (haddr[11:2])
      ADDR_ID,
      ADDR_CONFIG,
      ADDR_CTRL,
      ADDR_STATUS,
      ADDR_KERNEL,
      ADDR_CHANNELS,
      ADDR_STEPS,
      ADDR_CHUNK,
      ADDR_TILE_EN,
      ADDR_LATENCY,
      ADDR_CYCLES,
      ADDR_STALLS: address_mapped = 1'b1;
      default:     address_mapped = 1'b0;
    endcase
  end

  assign address_ok = address_mapped & (hsize == 3'b010) & (haddr[1:0] == 2'b00);

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      phase_active <= 1'b0;
      phase_write  <= 1'b0;
      phase_word   <= '0;
    end else if (hready) begin
      phase_active <= hsel & htrans[1] & address_ok;
      phase_write  <= hwrite;
      phase_word   <= haddr[11:2];
    end
  end

  // Two-cycle ERROR response
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      error_first  <= 1'b0;
      error_second <= 1'b0;
    end else begin
      error_first  <= hready & hsel & htrans[1] & !address_ok;
      error_second <= error_first;
    end
  end

  assign phase_settings = (phase_word >= ADDR_KERNEL) && (phase_word <= ADDR_TILE_EN);

  // Settings writes wait while a start is pending, so the transfer registers
  // keep the values the START was written with.
  assign write_wait = phase_active & phase_write & phase_settings & start_pending;
  assign write_now  = phase_active & phase_write & !write_wait;
  assign read_now   = phase_active & !phase_write;

  assign hreadyout = !error_first & !write_wait;
  assign hresp     = error_first | error_second;

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic irq_enable;
  logic status_done;
  logic irq_enable_next;
  logic status_done_next;
  logic irq_q;
  logic status_dropped;
  logic status_ignored;
  logic start_write;
  logic status_write;

  assign start_write   = write_now & (phase_word == ADDR_CTRL) & hwdata[0];
  assign status_write  = write_now & (phase_word == ADDR_STATUS);
  assign start_request = start_write & !compute_in_reset & !start_pending;

  // Settings
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      kernel3     <= 1'b1;
      channels    <= 12'd1;
      steps       <= 16'd1;
      chunk       <= 9'd504;
      phase       <= 9'd0;
      tile_enable <= '1;
    end else if (write_now) begin
      case (phase_word)
        ADDR_KERNEL: begin
          kernel3 <= hwdata[0];
        end
        ADDR_CHANNELS: begin
          channels <= hwdata[11:0];
        end
        ADDR_STEPS: begin
          steps <= hwdata[15:0];
        end
        ADDR_CHUNK: begin
          chunk <= hwdata[8:0];
          phase <= hwdata[24:16];
        end
        ADDR_TILE_EN: begin
          tile_enable <= hwdata[N_TILES-1:0];
        end
        default: begin
        end
      endcase
    end
  end

  // Status. An event sets its bit in the same cycle as a write of one clears
  // it, so no event is lost. The START write clears DONE even against a done
  // event, because that event can only belong to the layer before it.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      status_dropped <= 1'b0;
      status_ignored <= 1'b0;
    end else begin
      if ((start_write && compute_in_reset) || start_aborted) begin
        status_dropped <= 1'b1;
      end else if (status_write && hwdata[2]) begin
        status_dropped <= 1'b0;
      end
      if (start_ignored) begin
        status_ignored <= 1'b1;
      end else if (status_write && hwdata[3]) begin
        status_ignored <= 1'b0;
      end
    end
  end

  // IRQ_EN and DONE, and the interrupt. The next states are written once, so
  // that both registers and the interrupt register take the same values.
  always_comb begin
    irq_enable_next = irq_enable;
    if (write_now && (phase_word == ADDR_CTRL)) begin
      irq_enable_next = hwdata[1];
    end
  end

  always_comb begin
    status_done_next = status_done;
    if (start_request) begin
      status_done_next = 1'b0;
    end else if (layer_done) begin
      status_done_next = 1'b1;
    end else if (status_write && hwdata[1]) begin
      status_done_next = 1'b0;
    end
  end

  // The interrupt is a register of its own, loaded with the next states of
  // DONE and IRQ_EN, so that it equals their AND at every hclk edge and
  // changes only at a register's output: a receiver on another clock never
  // sees a pulse from the two registers' different clock-to-output times.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      irq_enable  <= 1'b0;
      status_done <= 1'b0;
      irq_q       <= 1'b0;
    end else begin
      irq_enable  <= irq_enable_next;
      status_done <= status_done_next;
      irq_q       <= status_done_next & irq_enable_next;
    end
  end

  assign irq = irq_q;

  // Read data
  always_comb begin
    hrdata = '0;
    if (read_now) begin
      case (phase_word)
        ADDR_ID: begin
          hrdata = ID_VALUE;
        end
        ADDR_CONFIG: begin
          hrdata[3:0] = 4'(N_TILES);
        end
        ADDR_CTRL: begin
          hrdata[1] = irq_enable;
        end
        ADDR_STATUS: begin
          hrdata[0] = start_pending | compute_busy;
          hrdata[1] = status_done;
          hrdata[2] = status_dropped;
          hrdata[3] = status_ignored;
          hrdata[4] = compute_in_reset;
          hrdata[5] = start_pending;
        end
        ADDR_KERNEL: begin
          hrdata[0] = kernel3;
        end
        ADDR_CHANNELS: begin
          hrdata[11:0] = channels;
        end
        ADDR_STEPS: begin
          hrdata[15:0] = steps;
        end
        ADDR_CHUNK: begin
          hrdata[8:0]   = chunk;
          hrdata[24:16] = phase;
        end
        ADDR_TILE_EN: begin
          hrdata[N_TILES-1:0] = tile_enable;
        end
        ADDR_LATENCY: begin
          hrdata[7:0] = latency;
        end
        ADDR_CYCLES: begin
          hrdata = cycles;
        end
        ADDR_STALLS: begin
          hrdata = drain_stalls;
        end
        default: begin
        end
      endcase
    end
  end

endmodule
