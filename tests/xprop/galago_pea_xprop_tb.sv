// ----------------------------------------------------------------------------
// galago_pea_xprop_tb.sv : top control outputs known after reset
// ----------------------------------------------------------------------------
module galago_pea_xprop_tb;

  timeunit 1ns;
  timeprecision 100fs;

  localparam int      N_TILES       = 12;
  localparam int      SCAN_CHAINS   = 2 * N_TILES + 3;
  localparam realtime CLK_HALF      = 0.4165ns;
  localparam realtime HCLK_HALF     = 1.25ns;
  localparam realtime DRIVE_DELAY   = 0.1ns;
  localparam int      RESET_CYCLES  = 16;
  localparam int      HRESET_CYCLES = 8;
  localparam int      CHECK_CYCLES  = 480;
  localparam int      HCHECK_CYCLES = 160;
  localparam int      REPORT_LIMIT  = 10;

  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [2:0] HSIZE_BYTE    = 3'b000;
  localparam logic [2:0] HSIZE_WORD    = 3'b010;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  always #(CLK_HALF) clk = ~clk;
  always #(HCLK_HALF) hclk = ~hclk;

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic [N_TILES-1:0]     act_ready;
  logic                   wgt_ready;
  logic                   drain_valid;
  logic [255:0]           drain_data;
  logic [3:0]             drain_tile;
  logic                   drain_last;

  logic                   hsel = 1'b0;
  logic [11:0]            haddr = '0;
  logic [1:0]             htrans = HTRANS_IDLE;
  logic                   hwrite = 1'b0;
  logic [2:0]             hsize = HSIZE_WORD;
  logic                   hready = 1'b1;
  logic [31:0]            hrdata;
  logic                   hreadyout;
  logic                   hresp;
  logic                   irq;
  logic [SCAN_CHAINS-1:0] scan_out;

  // ==========================================================================
  // Design
  // ==========================================================================
  galago_pea #(
    .N_TILES (N_TILES)
  ) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .hclk        (hclk),
    .hresetn     (hresetn),
    .act_valid   ('0),
    .act_ready   (act_ready),
    .act_data    ('0),
    .wgt_valid   (1'b0),
    .wgt_ready   (wgt_ready),
    .wgt_data    (64'd0),
    .drain_valid (drain_valid),
    .drain_ready (1'b1),
    .drain_data  (drain_data),
    .drain_tile  (drain_tile),
    .drain_last  (drain_last),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hwdata      (32'd0),
    .hready      (hready),
    .hrdata      (hrdata),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .irq         (irq),
    .scan_en     (1'b0),
    .scan_in     ('0),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Unknown value reports
  // ==========================================================================
  int unknown_count = 0;

  task automatic check_known(input string name, input logic [63:0] value);
    if ($isunknown(value)) begin
      unknown_count++;
      if (unknown_count <= REPORT_LIMIT) begin
        $error("XPROP galago_pea: %s is %0b at %t", name, value, $realtime);
      end
    end
  endtask

  // ==========================================================================
  // Compute domain
  // ==========================================================================
  int  clk_checked = 0;
  bit  clk_done = 1'b0;

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    repeat (CHECK_CYCLES) begin
      @(negedge clk);
      clk_checked++;
      check_known("act_ready", 64'(act_ready));
      check_known("wgt_ready", 64'(wgt_ready));
      check_known("drain_valid", 64'(drain_valid));
      check_known("drain_last", 64'(drain_last));
      check_known("drain_tile", 64'(drain_tile));
    end
    clk_done = 1'b1;
  end

  // ==========================================================================
  // Fabric domain
  // ==========================================================================
  // The bench stands in for the bus, so hready follows hreadyout. An unknown
  // hreadyout is reported and taken as high to keep the input known.
  int  hclk_checked = 0;
  int  transfers_done = 0;
  int  reads_checked = 0;
  bit  read_data_phase = 1'b0;
  bit  hclk_done = 1'b0;

  always @(negedge hclk) begin
    if (hresetn && !hclk_done) begin
      hclk_checked++;
      check_known("hreadyout", 64'(hreadyout));
      check_known("hresp", 64'(hresp));
      check_known("irq", 64'(irq));
      if (read_data_phase && hreadyout === 1'b1 && hresp === 1'b0) begin
        check_known("hrdata", 64'(hrdata));
        reads_checked++;
      end
    end
    hready = (hreadyout !== 1'b0);
  end

  task automatic ahb_read(input logic [11:0] address, input logic [2:0] size);
    hsel   = 1'b1;
    htrans = HTRANS_NONSEQ;
    haddr  = address;
    hwrite = 1'b0;
    hsize  = size;
    do @(posedge hclk); while (hready !== 1'b1);
    #(DRIVE_DELAY);
    hsel            = 1'b0;
    htrans          = HTRANS_IDLE;
    read_data_phase = 1'b1;
    do @(posedge hclk); while (hready !== 1'b1);
    #(DRIVE_DELAY);
    read_data_phase = 1'b0;
    transfers_done++;
  endtask

  // Every mapped register, then an unmapped address and a byte access for
  // the ERROR response. The first address phase is in the first cycle after
  // hresetn rises.
  logic [11:0] read_addresses[$] = '{
    12'h000, 12'h004, 12'h008, 12'h00C, 12'h010, 12'h014,
    12'h018, 12'h01C, 12'h020, 12'h030, 12'h034
  };

  initial begin
    repeat (HRESET_CYCLES) @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn = 1'b1;
    foreach (read_addresses[index]) begin
      ahb_read(read_addresses[index], HSIZE_WORD);
    end
    ahb_read(12'h040, HSIZE_WORD);
    ahb_read(12'h000, HSIZE_BYTE);
    ahb_read(12'h00C, HSIZE_WORD);

    while (hclk_checked < HCHECK_CYCLES) begin
      @(posedge hclk);
    end
    hclk_done = 1'b1;
  end

  // ==========================================================================
  // Result
  // ==========================================================================
  localparam int      TRANSFERS = 14;
  localparam realtime TIME_LIMIT = 2us;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    fork
      wait (clk_done && hclk_done);
      #(TIME_LIMIT);
    join_any
    disable fork;

    if (!(clk_done && hclk_done)) begin
      $error("XPROP FAIL galago_pea: checks not finished at %t, %0d of %0d transfers done", $realtime, transfers_done, TRANSFERS);
    end else if (unknown_count != 0) begin
      $error("XPROP FAIL galago_pea: %0d unknown control outputs", unknown_count);
    end else if (reads_checked == 0) begin
      $error("XPROP FAIL galago_pea: no read completed with OKAY, so hrdata was not checked");
    end else begin
      $display("XPROP PASS galago_pea: control outputs known for %0d clk and %0d hclk cycles after reset, hrdata on %0d reads",
               clk_checked, hclk_checked, reads_checked);
    end
    $finish;
  end

endmodule
