// ============================================================================
// txs_counters_tb.sv : protocol counters across their 16-bit carry
// ============================================================================

`timescale 1ns/1ps

module txs_counters_tb;

  // Sizes
  localparam int unsigned CARRY        = 65536;
  localparam int unsigned STALL_CYCLES = 4000;
  localparam int unsigned APB_TIMEOUT  = 200;
  localparam int unsigned MOST_ERRORS  = 5;
  localparam int unsigned SETTLE       = 8;

  // Every delay is a constant. Verilator evaluates the whole design in its
  // active region once any delay of the bench is computed at run time, and
  // each cycle then takes about a fifth longer.
  localparam realtime CORE_HALF_PERIOD = 0.42085;
  localparam realtime APB_HALF_PERIOD  = 5.0;
  localparam realtime APB_PHASE        = 2.3;
  localparam realtime RESET_LENGTH     = 40.0;

  // Register offsets
  localparam logic [11:0] BLOCKS       = 12'h010;
  localparam logic [11:0] HDR_ABORTS   = 12'h014;
  localparam logic [11:0] ORPHAN_ROWS  = 12'h018;
  localparam logic [11:0] RESYNC_DROPS = 12'h01C;

  // Block-in sequences
  localparam int DROPPED_BLOCKS = 0;
  localparam int ORPHANS        = 1;
  localparam int HEADERS        = 2;
  localparam int RESTART_BLOCK  = 3;

  // Header of the block that ends the run
  localparam logic [1:0] LAST_MODE    = 2'd3;
  localparam logic [8:0] LAST_COLUMN  = 9'd300;
  localparam logic [1:0] LAST_SEGMENT = 2'd2;
  localparam logic [7:0] LAST_TAG     = 8'd77;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         apb_pclk = 1'b0;
  logic         apb_presetn = 1'b1;
  logic         bi_valid = 1'b0;
  logic         bi_ready;
  logic         bi_header = 1'b0;
  logic [63:0]  bi_data = '0;
  logic         ro_valid;
  logic         ro_first;
  logic         ro_last;
  logic [191:0] ro_data;
  logic         pt_out_valid;
  logic [1:0]   pt_out_side;
  logic [255:0] pt_out_data;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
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
    .ro_ready     (1'b1),
    .ro_first     (ro_first),
    .ro_last      (ro_last),
    .ro_data      (ro_data),
    .pt_in_valid  (1'b0),
    .pt_in_side   (2'd0),
    .pt_in_data   (256'd0),
    .pt_out_valid (pt_out_valid),
    .pt_out_side  (pt_out_side),
    .pt_out_data  (pt_out_data),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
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
  // Bench state
  // ==========================================================================

  // Run
  real          period_ns = 0.0;
  int unsigned  seed = 1;
  logic [63:0]  random_state = 64'h9E37_79B9_7F4A_7C15;
  int unsigned  errors = 0;
  logic         finished = 1'b0;
  int unsigned  cycle = 0;
  int unsigned  progress_cycle = 0;
  logic         running = 1'b0;

  // Block-in
  int           sequence_kind = DROPPED_BLOCKS;
  int unsigned  beats_wanted = 0;
  int unsigned  beats_sent = 0;
  logic         ready_seen = 1'b0;

  // Result-out
  logic         packet_expected = 1'b0;
  int unsigned  beat_number = 0;
  int unsigned  packets = 0;

  // Counts that the block-in stream has produced
  int unsigned  sent_drops = 0;
  int unsigned  sent_orphans = 0;
  int unsigned  sent_aborts = 0;

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic logic [63:0] random64();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic logic [63:0] header_word(input logic [1:0] mode, input logic [8:0] column, input logic top,
                                              input logic left, input logic [1:0] segment, input logic [7:0] tag);
    logic [63:0] ignored;

    ignored = random64();
    return {ignored[63:32], ignored[31:23], tag, segment, left, top, column, mode};
  endfunction

  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  endtask

  task automatic fail(input string text);
    if (finished) begin
      return;
    end
    $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, text);
    errors++;
    if (errors >= MOST_ERRORS) begin
      finish_run();
    end
  endtask

  // ==========================================================================
  // Clocks, cycle count and watchdog
  // ==========================================================================

  initial begin : core_clock
    forever begin
      #(CORE_HALF_PERIOD) clk = ~clk;
    end
  end

  initial begin : apb_clock
    #(APB_PHASE);
    forever begin
      #(APB_HALF_PERIOD) apb_pclk = ~apb_pclk;
    end
  end

  always @(negedge clk) begin : watchdog
    cycle++;
    if (running && cycle - progress_cycle > STALL_CYCLES) begin
      fail($sformatf("no transfer on any interface for %0d cycles", STALL_CYCLES));
      finish_run();
    end
  end

  // ==========================================================================
  // Block-in driver
  // ==========================================================================

  // A beat presented at a falling edge is taken at the next rising edge when
  // bi_ready is high, since bi_ready changes only at rising edges.
  always @(negedge clk) begin : block_in
    logic header;

    if (bi_valid && ready_seen) begin
      beats_sent++;
      progress_cycle = cycle;
    end

    if (beats_sent < beats_wanted) begin
      case (sequence_kind)
        DROPPED_BLOCKS: header = (beats_sent % 9 == 0);
        ORPHANS:        header = 1'b0;
        HEADERS:        header = 1'b1;
        default:        header = (beats_sent == 0);
      endcase
      bi_valid = 1'b1;
      bi_header = header;
      if (!header) begin
        bi_data = random64();
      end else if (sequence_kind == RESTART_BLOCK) begin
        bi_data = header_word(LAST_MODE, LAST_COLUMN, 1'b0, 1'b0, LAST_SEGMENT, LAST_TAG);
      end else begin
        bi_data = header_word(2'(beats_sent), 9'(beats_sent >> 4), 1'b1, 1'(beats_sent >> 3), 2'(beats_sent >> 2), 8'(beats_sent));
      end
    end else begin
      bi_valid = 1'b0;
    end
    ready_seen = bi_ready;
  end

  task automatic send(input int kind, input int unsigned beats);
    sequence_kind = kind;
    beats_sent = 0;
    beats_wanted = beats;
    wait (beats_sent == beats_wanted);
    repeat (SETTLE) @(negedge clk);
  endtask

  // ==========================================================================
  // Result-out receiver
  // ==========================================================================

  always @(negedge clk) begin : receiver
    logic [191:0] want;

    if (ro_valid) begin
      progress_cycle = cycle;
      if (!packet_expected) begin
        fail($sformatf("result-out beat %h while every block was dropped", ro_data));
      end
      if (ro_first != (beat_number == 0) || ro_last != (beat_number == 8)) begin
        fail($sformatf("ro_first %0b and ro_last %0b on beat %0d", ro_first, ro_last, beat_number));
      end

      // Decision word fields that follow from the header
      if (beat_number == 0) begin
        want = '0;
        want[7:0] = LAST_TAG;
        want[25:24] = LAST_MODE;
        want[34:26] = LAST_COLUMN;
        want[36:35] = LAST_SEGMENT;
        if ({ro_data[191:128], ro_data[63:46], ro_data[38:24], ro_data[7:0]} !== {want[191:128], want[63:46], want[38:24], want[7:0]}) begin
          fail($sformatf("decision word %h: tag, mode, column, segment, top or left differ from the header", ro_data[127:0]));
        end
      end

      beat_number++;
      if (beat_number == 9) begin
        beat_number = 0;
        packets++;
      end
    end
  end

  // ==========================================================================
  // APB master
  // ==========================================================================

  // Called at a falling edge of apb_pclk; returns at one.
  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    int unsigned cycles;
    logic        ready;

    data = '0;
    error = 1'b0;
    cycles = 0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = address;

    // Setup, then access until apb_pready
    @(posedge apb_pclk);
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    forever begin
      ready = apb_pready;
      data = apb_prdata;
      error = apb_pslverr;
      @(posedge apb_pclk);
      if (ready) begin
        break;
      end
      cycles++;
      if (cycles > APB_TIMEOUT) begin
        fail($sformatf("APB read of %h did not complete in %0d cycles", address, APB_TIMEOUT));
        break;
      end
    end
    @(negedge apb_pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    progress_cycle = cycle;
  endtask

  task automatic expect_register(input string name, input logic [11:0] address, input logic [31:0] want);
    logic [31:0] data;
    logic        error;

    @(negedge apb_pclk);
    apb_read(address, data, error);
    if (error || data !== want) begin
      fail($sformatf("%s read %h (pslverr %0b), expected %h", name, data, error, want));
    end
  endtask

  task automatic expect_counters(input int unsigned blocks);
    expect_register("BLOCKS", BLOCKS, blocks);
    expect_register("HDR_ABORTS", HDR_ABORTS, sent_aborts);
    expect_register("ORPHAN_ROWS", ORPHAN_ROWS, sent_orphans);
    expect_register("RESYNC_DROPS", RESYNC_DROPS, sent_drops);
  endtask

  task automatic report_carry(input string name, input int unsigned count, input int unsigned errors_before);
    if (errors == errors_before) begin
      $display("CHECK %s across the carry into bits 31:16: ok after %0d and %0d events", name, count - 1, count);
    end else begin
      fail($sformatf("CHECK %s across the carry into bits 31:16: failed", name));
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin : run
    int unsigned phase_errors;

    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns < 2.0 * CORE_HALF_PERIOD - 0.001
        || period_ns > 2.0 * CORE_HALF_PERIOD + 0.001) begin
      $display("BENCH FAIL this bench runs clk at %0.4f ns only, and +period_ns is %0.4f", 2.0 * CORE_HALF_PERIOD, period_ns);
      $finish;
    end
    void'($value$plusargs("seed=%d", seed));
    random_state = {32'h9E37_79B9, seed} ^ 64'h2545_F491_4F6C_DD1D;
    $display("counters, seed %0d, clk %0.4f ns", seed, period_ns);

    // Both resets at their minimum length
    #1.0;
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    #(RESET_LENGTH);
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    running = 1'b1;
    progress_cycle = cycle;
    @(negedge clk);

    // Blocks dropped while the input waits for a restart point after reset
    phase_errors = errors;
    send(DROPPED_BLOCKS, 9 * (CARRY - 1));
    sent_drops = CARRY - 1;
    expect_counters(0);
    send(DROPPED_BLOCKS, 9);
    sent_drops = CARRY;
    expect_counters(0);
    report_carry("RESYNC_DROPS", CARRY, phase_errors);

    // Row beats outside a block
    phase_errors = errors;
    send(ORPHANS, CARRY - 1);
    sent_orphans = CARRY - 1;
    expect_counters(0);
    send(ORPHANS, 1);
    sent_orphans = CARRY;
    expect_counters(0);
    report_carry("ORPHAN_ROWS", CARRY, phase_errors);

    // Headers in a row, each after the first aborting the block it opened
    phase_errors = errors;
    send(HEADERS, CARRY);
    sent_aborts = CARRY - 1;
    expect_counters(0);
    send(HEADERS, 1);
    sent_aborts = CARRY;
    expect_counters(0);
    report_carry("HDR_ABORTS", CARRY, phase_errors);

    // A restart point aborts the open block and is decided
    packet_expected = 1'b1;
    send(RESTART_BLOCK, 9);
    sent_aborts = CARRY + 1;
    wait (packets == 1);
    repeat (SETTLE) @(negedge clk);
    expect_counters(1);

    $display("%0d dropped blocks, %0d orphan rows, %0d aborts, %0d packet", sent_drops, sent_orphans, sent_aborts, packets);
    finish_run();
  end

endmodule
