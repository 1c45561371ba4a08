// ----------------------------------------------------------------------------
// drain_skid.sv : drain output skid and port register
// ----------------------------------------------------------------------------
module drain_skid #(
  parameter int DEPTH         = 8,
  parameter int WIDTH         = 261,
  parameter int CONTROL_WIDTH = 5
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_rst_n,
  input  logic             scan_en,

  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready,

  output logic             pop_done
);

  localparam int PTR_BITS   = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int DATA_WIDTH = WIDTH - CONTROL_WIDTH;

  logic [WIDTH-1:0]         entry [DEPTH];
  logic [PTR_BITS-1:0]      write_ptr;
  logic [PTR_BITS-1:0]      read_ptr;
  logic [COUNT_BITS-1:0]    count;
  logic                     filled;
  logic                     pop;
  logic                     out_clk;
  logic [CONTROL_WIDTH-1:0] out_control;
  logic [DATA_WIDTH-1:0]    out_body;

  assign filled = (count != '0);

  // out_ready only reaches the pointer, count, valid and control registers
  // and the output clock gate, through one level of logic.
  assign pop = filled & (!out_valid | out_ready);

  // Entries
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry

    logic             entry_clk;
    logic [WIDTH-1:0] entry_data;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (write_valid && (write_ptr == PTR_BITS'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= write_data;
    end

    assign entry[e] = entry_data;

  end

  // Pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      if (write_valid) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      if (write_valid && !pop) begin
        count <= count + 1'b1;
      end else if (!write_valid && pop) begin
        count <= count - 1'b1;
      end
    end
  end

  // Output register
  // The upper CONTROL_WIDTH bits of a beat are control fields, which are
  // reset so that they are known before the first beat. out_valid also falls
  // at the first edge of the synchronized reset, one edge before the unit's
  // own copy of it.
  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= filled | (out_valid & !out_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_done    <= 1'b0;
      out_control <= '0;
    end else begin
      pop_done <= pop;
      if (pop) begin
        out_control <= entry[read_ptr][WIDTH-1:DATA_WIDTH];
      end
    end
  end

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_body <= entry[read_ptr][DATA_WIDTH-1:0];
  end

  assign out_data = {out_control, out_body};

endmodule
