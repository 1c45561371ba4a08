// ----------------------------------------------------------------------------
// index_gen_credit_tb.sv : bank credits of index_gen against a model
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module index_gen_credit_tb;

  import galago_pkg::*;

  localparam int CYCLES     = 20000;
  localparam int MAX_PRINTS = 20;

  // Stimulus phases
  localparam int BUSY   = 0;
  localparam int STARVE = 1;
  localparam int IDLE   = 2;
  localparam int SPARSE = 3;

  // ==========================================================================
  // Clock
  // ==========================================================================
  // Inputs change and outputs are read at the falling edge only, so any
  // period gives the same run.
  real  period_ns = 1.0;
  logic clk       = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  // ==========================================================================
  // Design
  // ==========================================================================
  logic                                     rst_n;
  logic                                     issue;
  logic [VALUES-1:0]                        select;
  logic [VALUES-1:0][7:0]                   group_value;
  logic [VALUES-1:0][BASE_BITS-1:0]         group_base;
  logic [KERNELS-1:0][7:0]                  weight_value;
  logic [KERNELS-1:0][4:0]                  weight_offset;
  logic [KERNELS-1:0]                       weight_mask;
  logic                                     index_ready;
  logic [BANKS-1:0]                         bank_retire;
  logic                                     go;
  logic                                     index_valid;
  logic [VALUES-1:0][7:0]                   operand_value;
  logic [KERNELS-1:0][7:0]                  operand_weight;
  logic [KERNELS*VALUES-1:0]                position_valid;
  logic [KERNELS*VALUES-1:0][2:0]           position_bank;
  logic [KERNELS*VALUES-1:0][TAG_BITS-1:0]  position_tag;

  index_gen dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .issue          (issue),
    .select         (select),
    .group_value    (group_value),
    .group_base     (group_base),
    .weight_value   (weight_value),
    .weight_offset  (weight_offset),
    .weight_mask    (weight_mask),
    .index_ready    (index_ready),
    .bank_retire    (bank_retire),
    .go             (go),
    .index_valid    (index_valid),
    .operand_value  (operand_value),
    .operand_weight (operand_weight),
    .position_valid (position_valid),
    .position_bank  (position_bank),
    .position_tag   (position_tag)
  );

  // ==========================================================================
  // Reference model
  // ==========================================================================
  // Credits: depth, less the products taken at go, plus retires. Each bank
  // keeps the cycles its outstanding products left, oldest first.
  int credit_m [BANKS];
  int need_m   [BANKS];
  int next_m   [BANKS];
  int left_m   [BANKS][$];
  bit valid_m;

  int errors;
  int seed;

  // Run figures
  int cycles;
  int idle_cycles;
  int idle_run;
  int longest_idle;
  int go_cycles;
  int blocked_cycles;
  int issues;
  int retires;
  int empty_cycles;
  int resets;

  function automatic void fail(string text);
    errors++;
    if (errors <= MAX_PRINTS) begin
      $display("ERROR %s", text);
    end
  endfunction

  // Products per bank of a footprint, at most two by construction
  function automatic void footprint();
    for (int b = 0; b < BANKS; b++) begin
      next_m[b] = 0;
    end
    for (int k = 0; k < KERNELS; k++) begin
      for (int i = 0; i < VALUES; i++) begin
        if (select[i] && weight_mask[k]) begin
          next_m[8*k + ((int'(group_base[i]) + int'(weight_offset[k])) % 8)]++;
        end
      end
    end
  endfunction

  function automatic bit model_go();
    if (!valid_m) begin
      return 1'b0;
    end
    for (int b = 0; b < BANKS; b++) begin
      if (credit_m[b] < need_m[b]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void model_reset();
    for (int b = 0; b < BANKS; b++) begin
      credit_m[b] = BANK_QUEUE_DEPTH;
      left_m[b].delete();
    end
    valid_m = 1'b0;
  endfunction

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  // A new footprint, with at most two selected values per bank class
  task automatic draw_footprint(bit hot);
    int per_class [SLOTS];
    int hot_class;

    for (int c = 0; c < SLOTS; c++) begin
      per_class[c] = 0;
    end
    hot_class = $urandom_range(SLOTS - 1, 0);
    select    = '0;
    for (int i = 0; i < VALUES; i++) begin
      group_value[i] = 8'($urandom());
      group_base[i]  = hot && ($urandom_range(1, 0) == 1)
                     ? {3'($urandom()), 3'(hot_class)} : BASE_BITS'($urandom());
      if ($urandom_range(4, 0) != 0 && per_class[group_base[i][2:0]] < 2) begin
        select[i] = 1'b1;
        per_class[group_base[i][2:0]]++;
      end
    end
    for (int k = 0; k < KERNELS; k++) begin
      weight_value[k]  = 8'($urandom());
      weight_offset[k] = 5'($urandom());
      weight_mask[k]   = ($urandom_range(5, 0) != 0);
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  int  phase;
  int  phase_left;
  int  issue_pct;
  int  retire_pct;
  bit  hot;
  bit  go_m;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 7;
    end
    void'($urandom(seed));

    errors         = 0;
    cycles         = 0;
    idle_cycles    = 0;
    idle_run       = 0;
    longest_idle   = 0;
    go_cycles      = 0;
    blocked_cycles = 0;
    issues         = 0;
    retires        = 0;
    empty_cycles   = 0;
    resets         = 0;
    phase_left     = 0;

    // Reset
    rst_n       = 1'b0;
    issue       = 1'b0;
    bank_retire = '0;
    draw_footprint(1'b0);
    model_reset();
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      cycles++;
      go_m = model_go();

      // Compare
      for (int b = 0; b < BANKS; b++) begin
        if (dut.credit_q[b] !== 3'(credit_m[b])) begin
          fail($sformatf("cycle %0d bank %0d: credit_q %0d, model %0d (go %b)",
                         cycle, b, dut.credit_q[b], credit_m[b], go));
        end
        if (go === 1'b1 && credit_m[b] < need_m[b]) begin
          fail($sformatf("cycle %0d bank %0d: go with %0d credits for %0d products",
                         cycle, b, credit_m[b], need_m[b]));
        end
        if (valid_m && dut.credit_ok[b] !== (credit_m[b] >= need_m[b])) begin
          fail($sformatf("cycle %0d bank %0d: credit_ok %b with %0d credits for %0d products",
                         cycle, b, dut.credit_ok[b], credit_m[b], need_m[b]));
        end
      end
      if (go !== go_m) begin
        fail($sformatf("cycle %0d: go %b, model %b", cycle, go, go_m));
      end
      if (index_valid !== valid_m) begin
        fail($sformatf("cycle %0d: index_valid %b, model %b", cycle, index_valid, valid_m));
      end
      if (index_ready !== (!valid_m || go_m)) begin
        fail($sformatf("cycle %0d: index_ready %b, model %b", cycle, index_ready, !valid_m || go_m));
      end

      // Figures
      if (go_m) begin
        go_cycles++;
        idle_run = 0;
      end else begin
        idle_cycles++;
        idle_run++;
        if (idle_run > longest_idle) begin
          longest_idle = idle_run;
        end
        if (valid_m) begin
          blocked_cycles++;
        end
      end
      for (int b = 0; b < BANKS; b++) begin
        if (credit_m[b] == 0) begin
          empty_cycles++;
          break;
        end
      end

      // Phase
      if (phase_left == 0) begin
        phase = $urandom_range(SPARSE, BUSY);
        hot   = $urandom_range(1, 0);
        case (phase)
          BUSY:    begin phase_left = $urandom_range(600, 200); issue_pct = 90; retire_pct = 60; end
          STARVE:  begin phase_left = $urandom_range(200, 50);  issue_pct = 90; retire_pct = 5;  end
          IDLE:    begin phase_left = $urandom_range(400, 50);  issue_pct = 0;
                         retire_pct = ($urandom_range(1, 0) == 1) ? 30 : 0;                     end
          default: begin phase_left = $urandom_range(400, 100); issue_pct = 10; retire_pct = 50; end
        endcase
      end
      phase_left--;

      // Compute reset, rarely
      if (cycle > 0 && $urandom_range(9999, 0) < 2) begin
        rst_n       = 1'b0;
        issue       = 1'b0;
        bank_retire = '0;
        resets++;
        @(posedge clk);
        model_reset();
        continue;
      end
      rst_n = 1'b1;

      // Retires: a bank with products that left one cycle or more ago
      for (int b = 0; b < BANKS; b++) begin
        bank_retire[b] = left_m[b].size() > 0 && left_m[b][0] < cycle
                         && $urandom_range(99, 0) < retire_pct;
      end

      // Issue, only when the stage is ready
      issue = (!valid_m || go_m) && $urandom_range(99, 0) < issue_pct;
      if (issue) begin
        draw_footprint(hot);
      end else begin
        group_value = '0;
        select      = VALUES'($urandom());
        group_base  = '0;
      end

      // Model update
      for (int b = 0; b < BANKS; b++) begin
        if (go_m) begin
          credit_m[b] -= need_m[b];
          for (int n = 0; n < need_m[b]; n++) begin
            left_m[b].push_back(cycle);
          end
        end
        if (bank_retire[b]) begin
          credit_m[b]++;
          void'(left_m[b].pop_front());
          retires++;
        end
      end
      if (issue) begin
        issues++;
        footprint();
        for (int b = 0; b < BANKS; b++) begin
          need_m[b] = next_m[b];
          if (need_m[b] > 2) begin
            fail($sformatf("cycle %0d bank %0d: stimulus gave %0d products", cycle, b, need_m[b]));
          end
        end
        valid_m = (select != '0) && (weight_mask != '0);
      end else if (go_m) begin
        valid_m = 1'b0;
      end
      @(posedge clk);
    end

    // Stimulus reach
    if (blocked_cycles == 0) begin
      fail("no cycle held a footprint back for credit");
    end
    if (longest_idle < 50) begin
      fail($sformatf("longest stretch with go low only %0d cycles", longest_idle));
    end

    $display("UNIT cycles %0d idle %0d (longest %0d) go %0d blocked %0d issues %0d retires %0d",
             cycles, idle_cycles, longest_idle, go_cycles, blocked_cycles, issues, retires);
    $display("UNIT cycles with a bank out of credit %0d, compute resets %0d, seed %0d",
             empty_cycles, resets, seed);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
