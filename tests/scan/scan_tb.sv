// ============================================================================
// scan_tb.sv : scan shift through every chain of a stitched netlist
// ============================================================================

`timescale 1ns/1ps

module scan_tb;

  localparam int  CHAINS       = 16;
  localparam int  MOST_CYCLES  = 8192;
  localparam int  MATCH_CYCLES = 300;
  localparam real PERIOD       = 10.0;
  localparam real PCLK_PHASE   = 2.5;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic               clk = 1'b0;
  logic               apb_pclk = 1'b0;
  logic [CHAINS-1:0]  scan_in = '0;
  logic [CHAINS-1:0]  scan_out;
  logic               bi_ready;
  logic               ro_valid;
  logic               ro_first;
  logic               ro_last;
  logic [191:0]       ro_data;
  logic               pt_out_valid;
  logic [1:0]         pt_out_side;
  logic [255:0]       pt_out_data;
  logic [31:0]        apb_prdata;
  logic               apb_pready;
  logic               apb_pslverr;

  always #(PERIOD / 2.0) clk = !clk;

  initial begin
    #(PCLK_PHASE);
    forever #(PERIOD / 2.0) apb_pclk = !apb_pclk;
  end

  // Shift mode: both resets inactive at the ports, which test_mode passes
  // straight to the unit reset registers
  sighet_txs dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .apb_pclk     (apb_pclk),
    .apb_presetn  (1'b1),
    .bi_valid     (1'b0),
    .bi_ready     (bi_ready),
    .bi_header    (1'b0),
    .bi_data      (64'd0),
    .ro_valid     (ro_valid),
    .ro_ready     (1'b0),
    .ro_first     (ro_first),
    .ro_last      (ro_last),
    .ro_data      (ro_data),
    .pt_in_valid  (1'b0),
    .pt_in_side   (2'd0),
    .pt_in_data   (256'd0),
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
    .test_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Chains as traced: valid, clock (1 for apb_pclk), inversion, length
  // ==========================================================================

  logic [23:0]        chain_word [CHAINS];
  logic [CHAINS-1:0]  traced;
  logic [CHAINS-1:0]  on_pclk;
  logic [CHAINS-1:0]  traced_inversion;
  int                 traced_length [CHAINS];
  int                 shift_cycles;

  // ==========================================================================
  // Shift
  // ==========================================================================

  // Each chain takes its own pseudo-random sequence. Bit n goes in at the
  // falling edge n of the chain's clock and is sampled back at falling edge
  // n + length, because every flop adds one rising edge.
  logic [CHAINS-1:0]  sent [MOST_CYCLES];
  logic [CHAINS-1:0]  seen [2][MOST_CYCLES];
  logic [31:0]        lfsr [CHAINS];
  int                 edges [2];
  logic               shifting = 1'b0;

  function automatic logic [31:0] lfsr_step(input logic [31:0] state);
    lfsr_step = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  task automatic shift_edge(input int clock);
    if (shifting && edges[clock] < shift_cycles) begin
      seen[clock][edges[clock]] = scan_out;
      for (int i = 0; i < CHAINS; i++) begin
        if (int'(on_pclk[i]) == clock) begin
          lfsr[i] = lfsr_step(lfsr[i]);
          scan_in[i] = lfsr[i][0];
          sent[edges[clock]][i] = lfsr[i][0];
        end
      end
      edges[clock]++;
    end
  endtask

  always @(negedge clk) shift_edge(0);
  always @(negedge apb_pclk) shift_edge(1);

  // ==========================================================================
  // Length and inversion found from the shifted bits
  // ==========================================================================

  // The delay at which the output repeats the input, inverted or not, over
  // at least MATCH_CYCLES bits, is the number of flops on the chain
  task automatic measure(input int chain, output int length, output int inversion);
    int clock;

    clock = int'(on_pclk[chain]);
    length = -1;
    inversion = 0;
    for (int delay = 1; delay + MATCH_CYCLES <= shift_cycles && length < 0; delay++) begin
      logic first;
      logic matched;

      first = seen[clock][delay][chain] ^ sent[0][chain];
      matched = 1'b1;
      for (int n = delay; n < shift_cycles && matched; n++) begin
        if ((seen[clock][n][chain] ^ sent[n - delay][chain]) != first) begin
          matched = 1'b0;
        end
      end
      if (matched) begin
        length = delay;
        inversion = int'(first);
      end
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    string table_path;
    int    longest;
    int    failures;
    int    total;

    if (!$value$plusargs("chains=%s", table_path)) begin
      $display("SCAN FAIL no chain table given (+chains=FILE)");
      $finish;
    end
    for (int i = 0; i < CHAINS; i++) begin
      chain_word[i] = '0;
    end
    $readmemh(table_path, chain_word);

    // Bits of the table
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      traced[i] = chain_word[i][20];
      on_pclk[i] = chain_word[i][17];
      traced_inversion[i] = chain_word[i][16];
      traced_length[i] = int'(chain_word[i][15:0]);
      if (traced[i] && traced_length[i] > longest) begin
        longest = traced_length[i];
      end
      lfsr[i] = 32'h1234_5678 ^ (32'(i + 1) * 32'h9E37_79B9);
    end

    // Twice the longest chain, so that a chain found longer than traced is
    // still measured, with room for the match
    shift_cycles = 2 * longest + MATCH_CYCLES;
    if (longest == 0) begin
      shift_cycles = 2 * 1600 + MATCH_CYCLES;
    end
    if (shift_cycles > MOST_CYCLES) begin
      shift_cycles = MOST_CYCLES;
    end
    edges[0] = 0;
    edges[1] = 0;

    shifting = 1'b1;
    wait (edges[0] >= shift_cycles && edges[1] >= shift_cycles);
    shifting = 1'b0;

    failures = 0;
    total = 0;
    for (int i = 0; i < CHAINS; i++) begin
      int    length;
      int    inversion;
      string clock_name;
      string trace_note;

      clock_name = "clk";
      if (on_pclk[i]) begin
        clock_name = "apb_pclk";
      end
      trace_note = "";
      if (!traced[i]) begin
        trace_note = ", trace broken";
      end

      measure(i, length, inversion);
      if (length < 0) begin
        $display("chain %0d on %s: no output follows the input within %0d cycles, traced %0d flops%s",
                 i, clock_name, shift_cycles - MATCH_CYCLES, traced_length[i], trace_note);
        failures++;
        continue;
      end
      $display("chain %0d on %s: %0d flops shifted, inversion %0d, traced %0d flops, inversion %0d%s",
               i, clock_name, length, inversion, traced_length[i], traced_inversion[i], trace_note);
      total += length;
      if (!traced[i] || length != traced_length[i] || inversion != int'(traced_inversion[i])) begin
        failures++;
      end
    end

    if (failures == 0) begin
      $display("%0d flops shifted on %0d chains", total, CHAINS);
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
