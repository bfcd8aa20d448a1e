// ============================================================================
// fourstate_tb.sv : control outputs known after reset, from unknown state
// ============================================================================

`timescale 1ns/1ps

module fourstate_tb;

  localparam real CLK_PERIOD  = 0.8417;
  localparam real PCLK_PERIOD = 10.0;
  localparam real PCLK_PHASE  = 3.3;
  localparam int  MOST_ERRORS = 20;
  localparam int  PASS_KNOWN  = 10;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  // Every input starts unknown. The data buses stay unknown throughout,
  // because no control output may depend on data while its valid is low.
  logic         clk = 1'b0;
  logic         rst_n;
  logic         apb_pclk = 1'b0;
  logic         apb_presetn;
  logic         bi_valid;
  logic         bi_ready;
  logic         bi_header;
  logic [63:0]  bi_data;
  logic         ro_valid;
  logic         ro_ready;
  logic         ro_first;
  logic         ro_last;
  logic [191:0] ro_data;
  logic         pt_in_valid;
  logic [1:0]   pt_in_side;
  logic [255:0] pt_in_data;
  logic         pt_out_valid;
  logic [1:0]   pt_out_side;
  logic [255:0] pt_out_data;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  always #(CLK_PERIOD / 2.0) clk = !clk;

  initial begin
    #(PCLK_PHASE);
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
    .ro_ready     (ro_ready),
    .ro_first     (ro_first),
    .ro_last      (ro_last),
    .ro_data      (ro_data),
    .pt_in_valid  (pt_in_valid),
    .pt_in_side   (pt_in_side),
    .pt_in_data   (pt_in_data),
    .pt_out_valid (pt_out_valid),
    .pt_out_side  (pt_out_side),
    .pt_out_data  (pt_out_data),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  real    reset_ns = 40.0;
  int     core_cycles = 400;
  int     apb_cycles = 100;
  int     errors = 0;
  int     core_checked = 0;
  int     apb_checked = 0;
  int     pass_checked = 0;
  int     clk_edges = 0;
  logic   released = 1'b0;

  task automatic report_unknown(input string name, input string clock, input int count);
    errors++;
    if (errors <= MOST_ERRORS) begin
      $display("ERROR %s unknown in %s cycle %0d at %0.3f ns", name, clock, count, $realtime);
    end
  endtask

  // Outputs are sampled at the falling edge of their clock
  always @(negedge clk) begin : core_outputs
    if (released && core_checked < core_cycles) begin
      core_checked++;
      if ($isunknown(bi_ready)) report_unknown("bi_ready", "clk", core_checked);
      if ($isunknown(ro_valid)) report_unknown("ro_valid", "clk", core_checked);
      if ($isunknown(ro_first)) report_unknown("ro_first", "clk", core_checked);
      if ($isunknown(ro_last)) report_unknown("ro_last", "clk", core_checked);
    end
  end

  // Pass-through has no reset. Its inputs become known at a falling edge
  // inside the reset, and its outputs are judged from two edges later.
  always @(negedge clk) begin : pass_outputs
    clk_edges++;
    if (clk_edges >= PASS_KNOWN + 2 && pass_checked < core_cycles) begin
      pass_checked++;
      if ($isunknown(pt_out_valid)) report_unknown("pt_out_valid", "clk", pass_checked);
      if ($isunknown(pt_out_side)) report_unknown("pt_out_side", "clk", pass_checked);
    end
    if (clk_edges == PASS_KNOWN) begin
      pt_in_valid = 1'b0;
      pt_in_side = 2'd0;
    end
  end

  always @(negedge apb_pclk) begin : apb_outputs
    if (released && apb_checked < apb_cycles) begin
      apb_checked++;
      if ($isunknown(apb_pready)) report_unknown("apb_pready", "apb_pclk", apb_checked);
      if ($isunknown(apb_pslverr)) report_unknown("apb_pslverr", "apb_pclk", apb_checked);
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    void'($value$plusargs("reset_ns=%f", reset_ns));
    void'($value$plusargs("core_cycles=%d", core_cycles));
    void'($value$plusargs("apb_cycles=%d", apb_cycles));

    // Idle controls known, both resets asserted a little after time 0
    #1.0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    bi_valid = 1'b0;
    ro_ready = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;

    // The idle APB state decodes apb_paddr and apb_pwrite into apb_pslverr in
    // every cycle, as it is specified only with apb_pready, so an idle master
    // must drive them known here
    if (!$test$plusargs("unknown_address")) begin
      apb_paddr = '0;
      apb_pwrite = 1'b0;
    end
    if (reset_ns > 0.0) begin
      rst_n = 1'b0;
      apb_presetn = 1'b0;
    end

    #(reset_ns);
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    released = 1'b1;
    $display("resets held %0.1f ns from %0.1f ns, released at %0.3f ns", reset_ns, 1.0, $realtime);

    wait (core_checked >= core_cycles && apb_checked >= apb_cycles && pass_checked >= core_cycles);
    $display("%0d clk cycles and %0d apb_pclk cycles checked after reset, %0d pass-through cycles",
             core_checked, apb_checked, pass_checked);
    if (errors == 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL %0d unknown output samples", errors);
    end
    $finish;
  end

endmodule
