// ============================================================================
// core_tb.sv : core smoke bench against the reference model
// ============================================================================

`timescale 1ps / 1ps

module core_tb;

  import txs_pkg::*;

  localparam int MAX_BEATS = 4096;
  localparam int TIMEOUT = 200000;

  // Clocks
  logic clk = 1'b0;
  logic apb_pclk = 1'b0;

  always #421 clk = !clk;
  always #5000 apb_pclk = !apb_pclk;

  // Ports
  logic         rst_n;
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
  logic [15:0]  scan_out;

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
    .pt_in_valid  (1'b0),
    .pt_in_side   (2'b00),
    .pt_in_data   ('0),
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
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (16'd0),
    .scan_out     (scan_out)
  );

  // Vectors
  logic [64:0]  beats [MAX_BEATS];
  logic [191:0] expected [MAX_BEATS];
  logic [43:0]  config_writes [64];
  logic [43:0]  register_reads [512];
  logic [31:0]  counts [4];
  string        vectors;

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "missing +vectors=DIR");
    end
    $readmemh({vectors, "/beats.hex"}, beats);
    $readmemh({vectors, "/expected.hex"}, expected);
    $readmemh({vectors, "/counts.hex"}, counts);
    $readmemh({vectors, "/apb.hex"}, config_writes);
    $readmemh({vectors, "/reads.hex"}, register_reads);
  end

  // APB write, setup then access until ready
  int apb_errors;

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge apb_pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b1;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge apb_pclk);
    apb_penable <= 1'b1;
    do begin
      @(posedge apb_pclk);
    end while (!apb_pready);
    if (apb_pslverr) begin
      $display("FAIL: APB write to %03h completed with an error", address);
      apb_errors++;
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic apb_check(input logic [11:0] address, input logic [31:0] data);
    @(posedge apb_pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
    apb_paddr <= address;
    @(posedge apb_pclk);
    apb_penable <= 1'b1;
    do begin
      @(posedge apb_pclk);
    end while (!apb_pready);
    if (apb_pslverr || apb_prdata !== data) begin
      $display("FAIL: APB read of %03h gave %08h error %0b, expected %08h", address, apb_prdata, apb_pslverr,
               data);
      apb_errors++;
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  // Cycle count, reset, then the configuration
  int   cycle;
  logic running;

  initial begin
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    apb_errors = 0;
    running = 1'b0;
    repeat (60) @(posedge clk);
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    repeat (5) @(posedge apb_pclk);
    for (int i = 0; i < int'(counts[2]); i++) begin
      apb_write(config_writes[i][43:32], config_writes[i][31:0]);
    end
    @(posedge clk);
    running = 1'b1;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Block-in source, with an idle cycle now and then
  int   beat_index;
  logic stall;

  always @(posedge clk) begin
    if (!running) begin
      beat_index <= 0;
      stall <= 1'b0;
    end else begin
      if (bi_valid && bi_ready) begin
        beat_index <= beat_index + 1;
      end
      stall <= ($urandom_range(0, 7) == 0);
    end
  end

  assign bi_valid = running && !stall && (beat_index < int'(counts[0]));
  assign bi_header = beats[beat_index][64];
  assign bi_data = beats[beat_index][63:0];

  // Result-out sink with back-pressure
  int packet_index;
  int errors;

  // +hold=N keeps ro_ready low for N cycles, so block starts wait for a store
  int hold_cycles;

  initial begin
    if (!$value$plusargs("hold=%d", hold_cycles)) begin
      hold_cycles = 0;
    end
  end

  always @(posedge clk) begin
    ro_ready <= running && (cycle > hold_cycles) && ($urandom_range(0, 3) != 0);
  end

  always @(posedge clk) begin
    if (!running) begin
      packet_index <= 0;
      errors <= 0;
    end else if (ro_valid && ro_ready) begin
      if (packet_index >= int'(counts[1])) begin
        $display("FAIL: packet beat %0d beyond the expected %0d", packet_index, counts[1]);
        errors <= errors + 1;
      end else if (ro_data !== expected[packet_index]
                   || ro_first !== (packet_index % 9 == 0)
                   || ro_last !== (packet_index % 9 == 8)) begin
        $display("FAIL: block %0d beat %0d first %0b last %0b", packet_index / 9, packet_index % 9,
                 ro_first, ro_last);
        $display("  got      %048h", ro_data);
        $display("  expected %048h", expected[packet_index]);
        errors <= errors + 1;
      end
      packet_index <= packet_index + 1;
    end
  end

  // Block period from one decision to the next
  int last_decision;
  int decisions;
  int period_min;
  int period_max;

  always @(posedge clk) begin
    if (!running) begin
      decisions <= 0;
      period_min <= 1 << 30;
      period_max <= 0;
    end else if (dut.u_seq.final_valid) begin
      decisions <= decisions + 1;
      last_decision <= cycle;
      if (decisions > 0) begin
        period_min <= (cycle - last_decision < period_min) ? cycle - last_decision : period_min;
        period_max <= (cycle - last_decision > period_max) ? cycle - last_decision : period_max;
      end
    end
  end

  // Leaf turnaround: prediction start to the winner in the block buffer
  int leaf_start [4];
  int turnaround_max;

  always @(posedge clk) begin
    if (!running) begin
      turnaround_max <= 0;
    end else begin
      if (dut.u_seq.pred_start && !dut.u_seq.pred_start_size8) begin
        leaf_start[dut.u_seq.pred_start_leaf] <= cycle;
      end
      if (dut.u_decide.s10_leaf_end) begin
        if (cycle + 1 - leaf_start[dut.u_decide.s10_leaf] > turnaround_max) begin
          turnaround_max <= cycle + 1 - leaf_start[dut.u_decide.s10_leaf];
        end
      end
    end
  end

  // Stream trace for locating a mismatch, with +trace
  logic trace;

  initial begin
    trace = $test$plusargs("trace");
  end

  always @(posedge clk) begin
    if (trace && dut.fwd_out_valid) begin
      $display("T %0d fwd %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", cycle, dut.fwd_out_tag.size8,
               dut.fwd_out_tag.leaf, dut.fwd_out_tag.ttype, dut.fwd_out_tag.row_pass, dut.fwd_out_tag.index,
               dut.fwd_out_tag.part, dut.fwd_out_data[0], dut.fwd_out_data[1], dut.fwd_out_data[2],
               dut.fwd_out_data[3]);
    end
    if (trace && dut.q_valid) begin
      $display("T %0d quant %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", cycle, dut.q_tag.size8, dut.q_tag.leaf,
               dut.q_tag.ttype, dut.q_tag.row_pass, dut.q_tag.index, dut.q_tag.part, dut.q_level[0],
               dut.q_level[1], dut.q_level[2], dut.q_level[3]);
    end
    if (trace && dut.rate_valid) begin
      $display("T %0d rate %0d %0d %0d %0d %0d", cycle, dut.rate_tag.size8, dut.rate_tag.leaf,
               dut.rate_tag.ttype, dut.rate, dut.rate_nonzero);
    end
    if (trace && dut.inv_out_valid) begin
      $display("T %0d inv %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", cycle, dut.inv_out_tag.size8,
               dut.inv_out_tag.leaf, dut.inv_out_tag.ttype, dut.inv_out_tag.row_pass, dut.inv_out_tag.index,
               dut.inv_out_tag.part, dut.inv_out_data[0], dut.inv_out_data[1], dut.inv_out_data[2],
               dut.inv_out_data[3]);
    end
    if (trace && dut.decision_valid) begin
      $display("T %0d decision %032h", cycle, dut.decision_word);
    end
    if (trace && dut.cs0_ce && dut.cs0_addr >= 8'd112) begin
      $display("T %0d cs0 we %0b addr %0d data %032h", cycle, dut.cs0_we, dut.cs0_addr, dut.cs0_wdata);
    end
    if (trace && dut.u_result_out.flight_valid[2]) begin
      $display("T %0d readback %032h", cycle, dut.u_result_out.read_word);
    end
    if (trace && ro_valid && ro_ready) begin
      $display("T %0d ro first %0b last %0b %048h", cycle, ro_first, ro_last, ro_data);
    end
    if (trace && dut.u_seq.start_pulse) begin
      $display("T %0d start", cycle);
    end
    if (trace && dut.u_decide.s10_valid) begin
      $display("T %0d verdict %0d %0d %0d %0d", cycle, dut.u_decide.s10_stream, dut.u_decide.s10_leaf,
               dut.u_decide.s10_type, dut.u_decide.s10_cost);
    end
  end

  // End of test
  initial begin
    wait (running);
    while (packet_index < int'(counts[1]) && cycle < TIMEOUT) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);
    for (int i = 0; i < int'(counts[3]); i++) begin
      apb_check(register_reads[i][43:32], register_reads[i][31:0]);
    end
    $display("blocks %0d, block period %0d..%0d cycles (table %0d slots), leaf turnaround %0d cycles (table %0d)",
             decisions, period_min, period_max, txs_schedule_pkg::BLOCK_SLOTS, turnaround_max,
             txs_schedule_pkg::LEAF_TURNAROUND);
    errors = errors + apb_errors;
    if (packet_index != int'(counts[1])) begin
      $display("FAIL: %0d of %0d packet beats received by cycle %0d", packet_index, counts[1], cycle);
      errors = errors + 1;
    end
    if (errors == 0) begin
      $display("PASS: %0d packet beats and %0d register reads match the model", packet_index, counts[3]);
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
