// ----------------------------------------------------------------------------
// galago_tile.sv : sparse INT8 convolution tile
// ----------------------------------------------------------------------------
module galago_tile
  import galago_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [1:0]                  scan_in,
  output logic [1:0]                  scan_out,

  input  logic                        cfg_kernel3,
  input  logic [8:0]                  cfg_chunk,
  input  logic [8:0]                  cfg_first,

  input  logic                        act_valid,
  input  logic [63:0]                 act_data,
  output logic                        act_credit,

  input  logic                        wgt_valid,
  input  logic [63:0]                 wgt_data,
  input  logic                        wgt_step_last,
  output logic                        wgt_credit,

  output logic [DRAIN_COUNT_BITS-1:0] drain_count,
  input  logic                        drain_grant,
  output logic                        drain_valid,
  output logic [255:0]                drain_data,
  output logic                        drain_last,
  output logic                        bank_update
);

  // Scan chains are stitched after placement.
  assign scan_out = 2'b00;

  // ==========================================================================
  // Input registers
  // ==========================================================================
  logic        reset_n_q;
  logic        cfg_kernel3_q;
  logic [8:0]  cfg_chunk_q;
  logic [8:0]  cfg_first_q;
  logic        act_valid_q;
  logic [63:0] act_data_q;
  logic        wgt_valid_q;
  logic [63:0] wgt_data_q;
  logic        wgt_step_last_q;
  logic        drain_grant_q;
  logic        act_clk;
  logic        wgt_clk;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      cfg_kernel3_q <= 1'b1;
      cfg_chunk_q   <= 9'd1;
      cfg_first_q   <= 9'd1;
      act_valid_q   <= 1'b0;
      wgt_valid_q   <= 1'b0;
      drain_grant_q <= 1'b0;
    end else begin
      cfg_kernel3_q <= cfg_kernel3;
      cfg_chunk_q   <= cfg_chunk;
      cfg_first_q   <= cfg_first;
      act_valid_q   <= act_valid;
      wgt_valid_q   <= wgt_valid;
      drain_grant_q <= drain_grant;
    end
  end

  clock_gate u_act_gate (
    .clk         (clk),
    .enable      (act_valid),
    .test_enable (scan_en),
    .gated_clk   (act_clk)
  );

  always_ff @(posedge act_clk) begin
    act_data_q <= act_data;
  end

  clock_gate u_wgt_gate (
    .clk         (clk),
    .enable      (wgt_valid),
    .test_enable (scan_en),
    .gated_clk   (wgt_clk)
  );

  always_ff @(posedge wgt_clk) begin
    wgt_data_q      <= wgt_data;
    wgt_step_last_q <= wgt_step_last;
  end

  // ==========================================================================
  // Operand buffers and decoder
  // ==========================================================================
  logic [GROUP_BITS-1:0]            beat_unpacked;
  logic                             lane_valid;
  logic [GROUP_BITS-1:0]            lane_data;
  logic                             lane_pop;
  logic                             weight_valid;
  logic [KERNELS-1:0][7:0]          weight_value;
  logic [KERNELS-1:0][4:0]          weight_offset;
  logic [KERNELS-1:0]               weight_mask;
  logic                             weight_step_last;
  logic                             stop_issue;
  logic                             index_ready;
  logic                             issue;
  logic [VALUES-1:0]                select;
  logic [VALUES-1:0][7:0]           group_value;
  logic [VALUES-1:0][BASE_BITS-1:0] group_base;
  logic                             tuple_done;

  lane_buffer u_lane (
    .clk         (clk),
    .rst_n       (reset_n_q),
    .scan_en     (scan_en),
    .write_valid (act_valid_q),
    .write_data  (beat_unpacked),
    .head_valid  (lane_valid),
    .head_data   (lane_data),
    .pop         (lane_pop)
  );

  weight_buffer u_weight (
    .clk               (clk),
    .rst_n             (reset_n_q),
    .scan_en           (scan_en),
    .kernel3           (cfg_kernel3_q),
    .write_valid       (wgt_valid_q),
    .write_data        (wgt_data_q),
    .write_step_last   (wgt_step_last_q),
    .current_valid     (weight_valid),
    .current_value     (weight_value),
    .current_offset    (weight_offset),
    .current_mask      (weight_mask),
    .current_step_last (weight_step_last),
    .pop               (tuple_done)
  );

  decoder u_decoder (
    .clk           (clk),
    .rst_n         (reset_n_q),
    .scan_en       (scan_en),
    .beat_data     (act_data_q),
    .beat_unpacked (beat_unpacked),
    .lane_valid    (lane_valid),
    .lane_data     (lane_data),
    .lane_pop      (lane_pop),
    .weight_valid  (weight_valid),
    .stop_issue    (stop_issue),
    .index_ready   (index_ready),
    .issue         (issue),
    .select        (select),
    .group_value   (group_value),
    .group_base    (group_base),
    .tuple_done    (tuple_done)
  );

  // ==========================================================================
  // Index stage and multipliers
  // ==========================================================================
  logic                                        go;
  logic                                        index_valid;
  logic [VALUES-1:0][7:0]                      operand_value;
  logic [KERNELS-1:0][7:0]                     operand_weight;
  logic [KERNELS*VALUES-1:0]                   position_valid;
  logic [KERNELS*VALUES-1:0][2:0]              position_bank;
  logic [KERNELS*VALUES-1:0][TAG_BITS-1:0]     position_tag;
  logic [KERNELS*VALUES-1:0]                   product_valid;
  logic [KERNELS*VALUES-1:0][2:0]              product_bank;
  logic [KERNELS*VALUES-1:0][TAG_BITS-1:0]     product_tag;
  logic [KERNELS*VALUES-1:0][PRODUCT_BITS-1:0] product;
  logic [BANKS-1:0]                            retire_q;

  index_gen u_index (
    .clk            (clk),
    .rst_n          (reset_n_q),
    .scan_en        (scan_en),
    .issue          (issue),
    .select         (select),
    .group_value    (group_value),
    .group_base     (group_base),
    .weight_value   (weight_value),
    .weight_offset  (weight_offset),
    .weight_mask    (weight_mask),
    .index_ready    (index_ready),
    .bank_retire    (retire_q),
    .go             (go),
    .index_valid    (index_valid),
    .operand_value  (operand_value),
    .operand_weight (operand_weight),
    .position_valid (position_valid),
    .position_bank  (position_bank),
    .position_tag   (position_tag)
  );

  mul_array u_mul (
    .clk            (clk),
    .rst_n          (reset_n_q),
    .scan_en        (scan_en),
    .go             (go),
    .operand_value  (operand_value),
    .operand_weight (operand_weight),
    .position_valid (position_valid),
    .position_bank  (position_bank),
    .position_tag   (position_tag),
    .product_valid  (product_valid),
    .product_bank   (product_bank),
    .product_tag    (product_tag),
    .product        (product)
  );

  // ==========================================================================
  // Crossbars and banks
  // ==========================================================================
  logic [BANKS-1:0]                                head_valid;
  logic [BANKS-1:0][PRODUCT_BITS-1:0]              head_product;
  logic [BANKS-1:0][TAG_BITS-1:0]                  head_tag;
  logic [BANKS-1:0][BANK_ENTRIES-1:0]              head_hit;
  logic [BANKS-1:0]                                bank_pop;
  logic [BANKS-1:0][BANK_ENTRIES-1:0]              entry_valid;
  logic [BANKS-1:0][BANK_ENTRIES-1:0][TAG_BITS-1:0] entry_tag;
  logic [BANKS-1:0][BANK_ENTRIES-1:0]              entry_write;
  logic [BANKS-1:0]                                evict_valid;
  logic [BANKS-1:0][TAG_BITS-1:0]                  evict_tag;
  logic [BANKS-1:0][SUM_BITS-1:0]                  evict_sum;
  logic [BANKS-1:0]                                read_valid;
  logic [BANKS-1:0][TAG_BITS-1:0]                  read_tag;
  logic [BANKS-1:0][SUM_BITS-1:0]                  read_sum;
  logic [SLOTS-1:0]                                slot_ready;
  logic [1:0]                                      read_entry;
  logic                                            flush_done;

  for (genvar k = 0; k < KERNELS; k++) begin : g_kernel
    crossbar u_crossbar (
      .clk           (clk),
      .rst_n         (reset_n_q),
      .scan_en       (scan_en),
      .product_valid (product_valid[4*k +: 4]),
      .product_bank  (product_bank[4*k +: 4]),
      .product_tag   (product_tag[4*k +: 4]),
      .product       (product[4*k +: 4]),
      .bank_pop      (bank_pop[8*k +: 8]),
      .entry_valid   (entry_valid[8*k +: 8]),
      .entry_tag     (entry_tag[8*k +: 8]),
      .entry_write   (entry_write[8*k +: 8]),
      .head_valid    (head_valid[8*k +: 8]),
      .head_product  (head_product[8*k +: 8]),
      .head_tag      (head_tag[8*k +: 8]),
      .head_hit      (head_hit[8*k +: 8])
    );
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    acc_bank u_bank (
      .clk           (clk),
      .rst_n         (reset_n_q),
      .scan_en       (scan_en),
      .head_valid    (head_valid[b]),
      .head_product  (head_product[b]),
      .head_tag      (head_tag[b]),
      .head_hit      (head_hit[b]),
      .pop           (bank_pop[b]),
      .entry_valid   (entry_valid[b]),
      .entry_tag     (entry_tag[b]),
      .entry_write   (entry_write[b]),
      .retire_q      (retire_q[b]),
      .slot_ready    (slot_ready[b % SLOTS]),
      .evict_valid_q (evict_valid[b]),
      .evict_tag_q   (evict_tag[b]),
      .evict_sum_q   (evict_sum[b]),
      .flush_clear   (flush_done),
      .read_entry    (read_entry),
      .read_valid    (read_valid[b]),
      .read_tag      (read_tag[b]),
      .read_sum      (read_sum[b])
    );
  end

  // ==========================================================================
  // Drain and control
  // ==========================================================================
  logic flush_commit;
  logic flush_step;
  logic drain_busy;
  logic pipe_busy;

  drain_pack u_drain (
    .clk          (clk),
    .rst_n        (reset_n_q),
    .scan_en      (scan_en),
    .evict_valid  (evict_valid),
    .evict_tag    (evict_tag),
    .evict_sum    (evict_sum),
    .slot_ready   (slot_ready),
    .read_valid   (read_valid),
    .read_tag     (read_tag),
    .read_sum     (read_sum),
    .read_entry   (read_entry),
    .flush_commit (flush_commit),
    .flush_step   (flush_step),
    .flush_done   (flush_done),
    .drain_busy   (drain_busy),
    .grant        (drain_grant_q),
    .drain_valid  (drain_valid),
    .drain_data   (drain_data),
    .drain_last   (drain_last),
    .drain_count  (drain_count)
  );

  assign pipe_busy = index_valid
                   | (|product_valid)
                   | (|head_valid)
                   | (|evict_valid)
                   | drain_busy;

  tile_ctrl u_ctrl (
    .clk             (clk),
    .rst_n           (reset_n_q),
    .cfg_chunk       (cfg_chunk_q),
    .cfg_first       (cfg_first_q),
    .tuple_done      (tuple_done),
    .tuple_step_last (weight_step_last),
    .pipe_busy       (pipe_busy),
    .flush_done      (flush_done),
    .stop_issue      (stop_issue),
    .flush_commit    (flush_commit),
    .flush_step      (flush_step)
  );

  // ==========================================================================
  // Output registers
  // ==========================================================================
  logic act_credit_q;
  logic wgt_credit_q;
  logic bank_update_q;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      act_credit_q  <= 1'b0;
      wgt_credit_q  <= 1'b0;
      bank_update_q <= 1'b0;
    end else begin
      act_credit_q  <= lane_pop;
      wgt_credit_q  <= tuple_done;
      bank_update_q <= |retire_q;
    end
  end

  assign act_credit  = act_credit_q;
  assign wgt_credit  = wgt_credit_q;
  assign bank_update = bank_update_q;

endmodule
