// ----------------------------------------------------------------------------
// galago_ahb_master.sv : pipelined AHB-Lite master for register access
// ----------------------------------------------------------------------------
module galago_ahb_master
  import galago_tb_pkg::*;
(
  input  logic        hclk,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp
);

  localparam logic [1:0] TRANS_IDLE   = 2'b00;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam int         WAIT_LIMIT   = 4000;

  // Transfer list and results
  bit          op_write[$];
  logic [11:0] op_addr[$];
  logic [2:0]  op_size[$];
  logic [31:0] op_wdata[$];
  logic [31:0] op_rdata[$];
  bit          op_error[$];
  int          op_waits[$];
  realtime     op_data_ns[$];

  // Edge that ends an address phase and starts its data phase
  realtime     rise_ns = 0.0;

  always @(posedge hclk) begin
    rise_ns = $realtime;
  end

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = TRANS_IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
  end

  function automatic void clear();
    op_write.delete();
    op_addr.delete();
    op_size.delete();
    op_wdata.delete();
    op_rdata.delete();
    op_error.delete();
    op_waits.delete();
    op_data_ns.delete();
  endfunction

  function automatic void add(bit write, logic [11:0] addr, logic [31:0] wdata, logic [2:0] size = 3'd2);
    op_write.push_back(write);
    op_addr.push_back(addr);
    op_size.push_back(size);
    op_wdata.push_back(wdata);
    op_rdata.push_back('0);
    op_error.push_back(1'b0);
    op_waits.push_back(0);
    op_data_ns.push_back(0.0);
  endfunction

  // One engine serves every caller, so that callers stay small after inlining
  bit run_request = 1'b0;

  task automatic run();
    run_request = 1'b1;
    wait (run_request == 1'b0);
  endtask

  initial begin
    forever begin
      wait (run_request == 1'b1);
      execute();
      run_request = 1'b0;
    end
  end

  // Runs the list back to back: each address phase overlaps the previous data phase.
  // Inputs change on the falling edge and the slave's outputs are sampled there too,
  // because blocking drives from a task would otherwise race the rising edge.
  task automatic execute();
    int next;
    int in_address;
    int in_data;
    int stalled;
    bit error_first;
    logic ready_seen;
    logic resp_seen;
    logic [31:0] rdata_seen;

    next = 0;
    in_address = -1;
    in_data = -1;
    stalled = 0;
    error_first = 1'b0;
    @(negedge hclk);
    present(next, in_address);
    while (in_address >= 0 || in_data >= 0) begin
      ready_seen = hreadyout;
      resp_seen = hresp;
      rdata_seen = hrdata;
      @(negedge hclk);

      if (ready_seen) begin
        if (in_data >= 0) begin
          op_rdata[in_data] = rdata_seen;
          op_error[in_data] = resp_seen;
          if (resp_seen && !error_first) begin
            fail($sformatf("AHB ERROR at %03h completed without its first cycle", op_addr[in_data]));
          end
        end
        error_first = 1'b0;
        stalled = 0;
        in_data = in_address;
        if (in_data >= 0) begin
          hwdata = op_write[in_data] ? op_wdata[in_data] : 32'h0;
          op_data_ns[in_data] = rise_ns;
        end
        present(next, in_address);
      end else begin
        stalled++;
        if (in_data >= 0) begin
          op_waits[in_data]++;
        end
        if (error_first) begin
          fail($sformatf("AHB ERROR held hreadyout low for a second cycle"));
        end
        error_first = resp_seen;
        if (stalled > WAIT_LIMIT) begin
          fail($sformatf("AHB transfer waited over %0d cycles", WAIT_LIMIT));
          hsel = 1'b0;
          htrans = TRANS_IDLE;
          break;
        end
      end
    end
  endtask

  // Drives the next address phase, or idle when the list is done
  task automatic present(inout int next, inout int in_address);
    if (next < op_write.size()) begin
      in_address = next;
      hsel = 1'b1;
      haddr = op_addr[next];
      htrans = TRANS_NONSEQ;
      hwrite = op_write[next];
      hsize = op_size[next];
      next++;
    end else begin
      in_address = -1;
      hsel = 1'b0;
      htrans = TRANS_IDLE;
      hwrite = 1'b0;
    end
  endtask

  task automatic write(logic [11:0] addr, logic [31:0] wdata);
    clear();
    add(1'b1, addr, wdata);
    run();
    if (op_error[0]) begin
      fail($sformatf("AHB write to %03h got ERROR", addr));
    end
  endtask

  task automatic read(logic [11:0] addr, output logic [31:0] rdata);
    clear();
    add(1'b0, addr, '0);
    run();
    rdata = op_rdata[0];
    if (op_error[0]) begin
      fail($sformatf("AHB read of %03h got ERROR", addr));
    end
  endtask

  task automatic expect_read(logic [11:0] addr, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] rdata;
    read(addr, rdata);
    if ((rdata & mask) !== (value & mask)) begin
      fail($sformatf("%s: read %03h gave %08h, expected %08h under mask %08h", what, addr, rdata, value, mask));
    end
  endtask

endmodule
