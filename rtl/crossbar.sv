// ----------------------------------------------------------------------------
// crossbar.sv : one kernel's four products to its eight bank queues
// ----------------------------------------------------------------------------
module crossbar
  import galago_pkg::*;
(
  input  logic                                               clk,
  input  logic                                               rst_n,
  input  logic                                               scan_en,

  input  logic [VALUES-1:0]                                  product_valid,
  input  logic [VALUES-1:0][2:0]                             product_bank,
  input  logic [VALUES-1:0][TAG_BITS-1:0]                    product_tag,
  input  logic [VALUES-1:0][PRODUCT_BITS-1:0]                product,

  input  logic [SLOTS-1:0]                                   bank_pop,
  input  logic [SLOTS-1:0][BANK_ENTRIES-1:0]                 entry_valid,
  input  logic [SLOTS-1:0][BANK_ENTRIES-1:0][TAG_BITS-1:0]   entry_tag,
  input  logic [SLOTS-1:0][BANK_ENTRIES-1:0]                 entry_write,

  output logic [SLOTS-1:0]                                   head_valid,
  output logic [SLOTS-1:0][PRODUCT_BITS-1:0]                 head_product,
  output logic [SLOTS-1:0][TAG_BITS-1:0]                     head_tag,
  output logic [SLOTS-1:0][BANK_ENTRIES-1:0]                 head_hit
);

  for (genvar j = 0; j < SLOTS; j++) begin : g_queue
    logic [VALUES-1:0]       request;
    logic [VALUES-1:0]       first;
    logic [VALUES-1:0]       second;
    logic                    write_a_valid;
    logic                    write_b_valid;
    logic [PRODUCT_BITS-1:0] write_a_product;
    logic [PRODUCT_BITS-1:0] write_b_product;
    logic [TAG_BITS-1:0]     write_a_tag;
    logic [TAG_BITS-1:0]     write_b_tag;

    // Requests for this bank
    for (genvar i = 0; i < VALUES; i++) begin : g_request
      assign request[i] = product_valid[i] & (product_bank[i] == 3'(j));
    end

    // First and second requester, the decoder never sends a third
    assign first[0]  = request[0];
    assign first[1]  = request[1] & ~request[0];
    assign first[2]  = request[2] & ~|request[1:0];
    assign first[3]  = request[3] & ~|request[2:0];
    assign second[0] = 1'b0;
    assign second[1] = request[1] & request[0];
    assign second[2] = request[2] & (request[1] ^ request[0]);
    assign second[3] = request[3] & ((request[2] & ~|request[1:0]) | (~request[2] & (request[1] ^ request[0])));

    assign write_a_valid = |request;
    assign write_b_valid = |second;

    always_comb begin
      write_a_product = '0;
      write_b_product = '0;
      write_a_tag     = '0;
      write_b_tag     = '0;
      for (int i = 0; i < VALUES; i++) begin
        write_a_product = write_a_product | ({PRODUCT_BITS{first[i]}} & product[i]);
        write_b_product = write_b_product | ({PRODUCT_BITS{second[i]}} & product[i]);
        write_a_tag     = write_a_tag | ({TAG_BITS{first[i]}} & product_tag[i]);
        write_b_tag     = write_b_tag | ({TAG_BITS{second[i]}} & product_tag[i]);
      end
    end

    bank_queue u_queue (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .write_a_valid   (write_a_valid),
      .write_a_product (write_a_product),
      .write_a_tag     (write_a_tag),
      .write_b_valid   (write_b_valid),
      .write_b_product (write_b_product),
      .write_b_tag     (write_b_tag),
      .pop             (bank_pop[j]),
      .entry_valid     (entry_valid[j]),
      .entry_tag       (entry_tag[j]),
      .entry_write     (entry_write[j]),
      .head_valid      (head_valid[j]),
      .head_product    (head_product[j]),
      .head_tag        (head_tag[j]),
      .head_hit        (head_hit[j])
    );
  end

endmodule
