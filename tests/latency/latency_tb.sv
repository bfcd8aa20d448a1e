// ============================================================================
// latency_tb.sv : leaf turnaround and pass-through latency in cycles
// ============================================================================

`timescale 1ns/1ps

module latency_tb;

  localparam int  STIMULUS_WORDS = 8192;
  localparam int  OP_BEAT        = 8'h01;
  localparam int  MARK_SPACING   = 7;
  localparam int  MOST_LEAVES    = 64;
  localparam int  BLOCK_TIMEOUT  = 2000;
  localparam int  MOST_ERRORS    = 20;
  localparam real CLK_PERIOD     = 0.8417;
  localparam real PCLK_PERIOD    = 10.0;
  localparam real RESET_LENGTH   = 40.0;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         apb_pclk = 1'b0;
  logic         apb_presetn = 1'b0;
  logic         bi_valid = 1'b0;
  logic         bi_ready;
  logic         bi_header = 1'b0;
  logic [63:0]  bi_data = '0;
  logic         ro_valid;
  logic         ro_first;
  logic         ro_last;
  logic [191:0] ro_data;
  logic         pt_in_valid = 1'b0;
  logic [1:0]   pt_in_side = '0;
  logic [255:0] pt_in_data = '0;
  logic         pt_out_valid;
  logic [1:0]   pt_out_side;
  logic [255:0] pt_out_data;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [15:0]  scan_out;

  always #(CLK_PERIOD / 2.0) clk = !clk;

  initial begin
    #3.3;
    forever #(PCLK_PERIOD / 2.0) apb_pclk = !apb_pclk;
  end

  sighet_txs dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .apb_pclk     (apb_pclk),
    .apb_presetn  (apb_presetn),
    .bi_valid     (bi_valid),
    .bi_ready     (bi_ready),
    .bi_header    (bi_header),
    .bi_data      (bi_data),
    .ro_valid     (ro_valid),
    .ro_ready     (1'b1),
    .ro_first     (ro_first),
    .ro_last      (ro_last),
    .ro_data      (ro_data),
    .pt_in_valid  (pt_in_valid),
    .pt_in_side   (pt_in_side),
    .pt_in_data   (pt_in_data),
    .pt_out_valid (pt_out_valid),
    .pt_out_side  (pt_out_side),
    .pt_out_data  (pt_out_data),
    .apb_psel     (1'b0),
    .apb_penable  (1'b0),
    .apb_pwrite   (1'b0),
    .apb_paddr    (12'd0),
    .apb_pwdata   (32'd0),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (16'd0),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Probes
  // ==========================================================================

  // The sequencer's prediction start register and the decision unit's leaf
  // total valid, which rises in the cycle in which the winner is first in
  // recon_block. Netlist flops have QN only, so their outputs are inverted.
  logic       probe_start;
  logic       probe_size8;
  logic [1:0] probe_leaf;
  logic       probe_ready;

`ifdef NETLIST
  assign probe_start = !dut.\u_seq.slot_pred_start_reg .QN;
  assign probe_size8 = !dut.\u_seq.slot_pred_size8_reg .QN;
  assign probe_leaf[0] = !dut.\u_seq.slot_pred_leaf[0]_reg .QN;
  assign probe_leaf[1] = !dut.\u_seq.slot_pred_leaf[1]_reg .QN;
  assign probe_ready = !dut.\u_decide.leaf_total_valid_reg .QN;
`else
  assign probe_start = dut.u_seq.slot_pred_start;
  assign probe_size8 = dut.u_seq.slot_pred_size8;
  assign probe_leaf = dut.u_seq.slot_pred_leaf;
  assign probe_ready = dut.u_decide.leaf_total_valid;
`endif

  // ==========================================================================
  // Bench state
  // ==========================================================================

  logic [127:0] stimulus [STIMULUS_WORDS];
  string        stimulus_path = "tests/cases/workload.stim.hex";
  int unsigned  block_target = 3;
  int unsigned  turnaround_bound = 104;
  int unsigned  errors = 0;
  int unsigned  cycle = 0;
  logic         running = 1'b0;

  // Leaves
  int unsigned  leaf_start_cycle;
  int           leaf_pending = -1;
  int           leaf_expected = 0;
  int unsigned  leaves_measured = 0;
  int unsigned  turnaround_worst = 0;
  int unsigned  packets_done = 0;

  // Pass-through marks
  int unsigned  mark_sent_cycle [$];
  logic [255:0] mark_sent_data [$];
  logic [1:0]   mark_sent_side [$];
  int unsigned  marks_measured = 0;
  int unsigned  latency_worst = 0;
  int unsigned  latency_best = '1;
  int unsigned  pass_in_cycle = 0;

  task automatic error(input string text);
    errors++;
    if (errors <= MOST_ERRORS || !running) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endtask

  // Cycle k is the clock period after rising edge k. Every input is driven and
  // every output sampled at the falling edge in the middle of a cycle.
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Leaf turnaround
  // ==========================================================================

  // A leaf may start in the cycle in which the winner of the leaf before it
  // arrives, so the winner is taken first
  always @(negedge clk) begin : leaf_monitor
    if (running && probe_ready) begin
      if (leaf_pending < 0) begin
        error("leaf winner written without a leaf started");
      end else begin
        int unsigned turnaround;

        turnaround = cycle - leaf_start_cycle;
        $display("leaf %0d started in cycle %0d, winner in recon_block in cycle %0d, %0d cycles",
                 leaf_pending, leaf_start_cycle, cycle, turnaround);
        if (turnaround > turnaround_worst) begin
          turnaround_worst = turnaround;
        end
        leaves_measured++;
        leaf_pending = -1;
      end
    end

    if (running && probe_start && !probe_size8) begin
      if (leaf_pending >= 0) begin
        error($sformatf("leaf %0d started while leaf %0d waits for its winner", probe_leaf, leaf_pending));
      end
      if (int'(probe_leaf) != leaf_expected) begin
        error($sformatf("leaf %0d started, leaf %0d expected", probe_leaf, leaf_expected));
      end
      leaf_pending = int'(probe_leaf);
      leaf_expected = (int'(probe_leaf) + 1) % 4;
      leaf_start_cycle = cycle;
    end
  end

  // ==========================================================================
  // Pass-through
  // ==========================================================================

  // A mark is one valid beat with its own data and side, between idle beats
  // whose side and data change in every cycle.
  always @(negedge clk) begin : pass_driver
    logic [255:0] data;

    data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    pt_in_side = 2'($urandom);
    pt_in_data = data;
    pt_in_valid = running && (pass_in_cycle % MARK_SPACING == 0);
    // Taken at the coming rising edge
    if (pt_in_valid) begin
      mark_sent_cycle.push_back(cycle + 1);
      mark_sent_data.push_back(data);
      mark_sent_side.push_back(pt_in_side);
    end
    pass_in_cycle++;
  end

  always @(negedge clk) begin : pass_monitor
    if (running && pt_out_valid) begin
      if (mark_sent_cycle.size() == 0) begin
        error("pt_out_valid without a beat sent");
      end else begin
        int unsigned latency;

        // The receiver east of the block takes it at the coming rising edge
        latency = cycle + 1 - mark_sent_cycle[0];
        if (pt_out_data != mark_sent_data[0] || pt_out_side != mark_sent_side[0]) begin
          error($sformatf("pass-through beat of cycle %0d arrived with other data or side",
                          mark_sent_cycle[0]));
        end
        if (latency > latency_worst) begin
          latency_worst = latency;
        end
        if (latency < latency_best) begin
          latency_best = latency;
        end
        marks_measured++;
        void'(mark_sent_cycle.pop_front());
        void'(mark_sent_data.pop_front());
        void'(mark_sent_side.pop_front());
      end
    end
  end

  // ==========================================================================
  // Block-in and result-out
  // ==========================================================================

  task automatic present_blocks();
    int unsigned headers;
    int unsigned last_word;

    last_word = stimulus[0][31:0];
    headers = 0;
    for (int unsigned pc = 1; pc < last_word; pc++) begin
      if (stimulus[pc][127:120] != OP_BEAT) begin
        continue;
      end
      if (stimulus[pc][112]) begin
        headers++;
        if (headers > block_target) begin
          break;
        end
      end
      bi_valid = 1'b1;
      bi_header = stimulus[pc][112];
      bi_data = stimulus[pc][63:0];
      while (!bi_ready) begin
        @(negedge clk);
      end
      @(negedge clk);
    end
    bi_valid = 1'b0;
  endtask

  always @(negedge clk) begin : result_monitor
    if (running && ro_valid && ro_last) begin
      packets_done++;
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    int unsigned waited;

    void'($value$plusargs("stimulus=%s", stimulus_path));
    void'($value$plusargs("blocks=%d", block_target));
    void'($value$plusargs("bound=%d", turnaround_bound));
    for (int i = 0; i < STIMULUS_WORDS; i++) begin
      stimulus[i] = '0;
    end
    $readmemh(stimulus_path, stimulus);
    if (stimulus[0][31:0] < 2) begin
      $display("LATENCY FAIL no block-in vectors in %s", stimulus_path);
      $finish;
    end

    // Both resets at their minimum length
    #(RESET_LENGTH);
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    @(negedge clk);
    running = 1'b1;

    fork
      present_blocks();
    join_none

    waited = 0;
    while (packets_done < block_target && waited < BLOCK_TIMEOUT * block_target) begin
      @(negedge clk);
      waited++;
    end
    repeat (20) @(negedge clk);
    running = 1'b0;

    // Figures
    $display("leaves measured %0d, blocks out %0d, pass-through beats %0d", leaves_measured,
             packets_done, marks_measured);
    if (leaves_measured > 0) begin
      $display("leaf_turnaround %0d cycles", turnaround_worst);
    end
    if (marks_measured > 0) begin
      $display("pass_through_latency %0d cycles", latency_worst);
      $display("pass_through_latency_best %0d cycles", latency_best);
    end

    // Verdict
    if (block_target == 0) begin
      error("no block asked for");
    end
    if (packets_done < block_target) begin
      error($sformatf("%0d of %0d result packets seen", packets_done, block_target));
    end
    if (leaves_measured < 4 * block_target) begin
      error($sformatf("%0d leaf turnarounds seen, %0d expected", leaves_measured, 4 * block_target));
    end
    if (leaves_measured > 0 && turnaround_worst > turnaround_bound) begin
      error($sformatf("leaf turnaround %0d cycles exceeds the bound of %0d", turnaround_worst,
                      turnaround_bound));
    end
    if (marks_measured == 0) begin
      error("no pass-through beat seen");
    end
    if (marks_measured > 0 && (latency_worst != 2 || latency_best != 2)) begin
      error($sformatf("pass-through latency from %0d to %0d cycles, exactly 2 required", latency_best,
                      latency_worst));
    end
    if (errors == 0) begin
      $display("LATENCY PASS");
    end else begin
      $display("LATENCY FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
