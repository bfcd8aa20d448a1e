// ============================================================================
// txs_tb.sv : sighet-txs self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

module txs_tb;

  // Sizes
  localparam int STIMULUS_WORDS = 8192;
  localparam int EXPECTED_WORDS = 16384;
  localparam int MOST_BLOCKS    = 512;
  localparam int MOST_ERRORS    = 5;
  localparam int STALL_CYCLES   = 40000;
  localparam int APB_TIMEOUT    = 200;
  localparam int BLOCK_LIMIT    = 576 * 4 / txs_pkg::LANES;

  // Operation codes, as model/gen_cases.py writes them
  localparam int OP_BEAT          = 8'h01;
  localparam int OP_IDLE          = 8'h02;
  localparam int OP_WAIT_PACKETS  = 8'h03;
  localparam int OP_MARK          = 8'h04;
  localparam int OP_WAIT_MARK     = 8'h05;
  localparam int OP_GAPS          = 8'h06;
  localparam int OP_READY         = 8'h07;
  localparam int OP_CORE_RESET    = 8'h08;
  localparam int OP_CHECK         = 8'h09;
  localparam int OP_FIGURES       = 8'h0A;
  localparam int OP_END           = 8'h0B;
  localparam int OP_PASS_THROUGH  = 8'h0C;
  localparam int OP_TEST_MODE     = 8'h0D;
  localparam int OP_WRITE         = 8'h21;
  localparam int OP_READ          = 8'h22;
  localparam int OP_COMMIT        = 8'h23;
  localparam int OP_READ_COST     = 8'h24;
  localparam int OP_READ_COUNT    = 8'h25;
  localparam int OP_APB_ABORT     = 8'h26;
  localparam int OP_CORE_ABORT    = 8'h27;
  localparam int OP_POLL_STATUS   = 8'h28;
  localparam int OP_READ_IN_RESET = 8'h29;
  localparam int OP_READ_LOOP     = 8'h2A;
  localparam int OP_WAIT_RELEASE  = 8'h2B;
  localparam int OP_APB_RESET     = 8'h2C;

  // Operation flags
  localparam int RESET_MID_PACKET   = 1;
  localparam int RESET_WAIT_MARK    = 2;
  localparam int RESET_BOTH         = 4;
  localparam int RESET_PRESENT_BEAT = 8;
  localparam int READ_ERROR         = 1;
  localparam int READ_ERROR_ALLOWED = 2;
  localparam int ABORT_COMMIT       = 2;
  localparam int ABORT_BOTH         = 4;
  localparam int READY_ALWAYS       = 0;
  localparam int READY_RANDOM       = 1;
  localparam int READY_HOLD         = 2;
  localparam int VALID_ALWAYS       = 255;
  localparam int VALID_TOGGLE       = 254;

  // Register offsets
  localparam logic [11:0] COMMIT    = 12'h008;
  localparam logic [11:0] STATUS    = 12'h00C;
  localparam logic [11:0] BLOCKS    = 12'h010;
  localparam logic [11:0] LAST_SLOT = 12'h020;

  // Transfer outcomes
  localparam int DONE      = 0;
  localparam int ABANDONED = 1;
  localparam int TIMED_OUT = 2;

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
  logic         ro_ready = 1'b0;
  logic         ro_first;
  logic         ro_last;
  logic [191:0] ro_data;
  logic         pt_in_valid = 1'b0;
  logic [1:0]   pt_in_side = '0;
  logic [255:0] pt_in_data = '0;
  logic         pt_out_valid;
  logic [1:0]   pt_out_side;
  logic [255:0] pt_out_data;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         test_mode = 1'b0;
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
    .scan_en      (1'b0),
    .scan_in      (16'd0),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  // Run
  string        test = "";
  int unsigned  seed = 1;
  real          period_ns = 0.0;
  logic [63:0]  random_state = 64'h9E37_79B9_7F4A_7C15;
  int           errors = 0;
  int unsigned  cycle = 0;
  int unsigned  progress_cycle = 0;
  logic         running = 1'b0;
  logic         block_in_done = 1'b0;
  logic         apb_done = 1'b0;
  logic         finished = 1'b0;

  // Vectors
  logic [127:0] stimulus [STIMULUS_WORDS];
  logic [191:0] expected [EXPECTED_WORDS];
  int unsigned  apb_start = 0;
  int unsigned  block_count = 0;
  int unsigned  packets_base = 0;
  int unsigned  costs_base = 0;

  // Configuration epochs and marks
  int unsigned  epoch_started = 0;
  int unsigned  epoch_done = 0;
  int unsigned  epoch_previous = 0;
  int unsigned  block_mark = 0;
  int unsigned  apb_mark = 0;

  // Blocks
  int unsigned  block_low [MOST_BLOCKS];
  int           block_match [MOST_BLOCKS];
  int unsigned  first_beat_cycle [MOST_BLOCKS];

  // Result-out receiver
  int unsigned  next_block = 0;
  int unsigned  beat_number = 0;
  logic [191:0] packet [9];
  int unsigned  packet_high = 0;
  int unsigned  decided_since_reset = 0;
  int unsigned  ready_pattern = READY_ALWAYS;
  int unsigned  ready_value = 0;
  int unsigned  ready_return = READY_ALWAYS;
  int unsigned  ready_return_value = 0;
  int unsigned  hold_left = 0;
  int unsigned  hold_cycles = 0;
  int unsigned  hold_longest = 0;
  logic         hold_saw_stall = 1'b0;
  int unsigned  cut_at_beats = 0;
  logic         cut_armed = 1'b0;
  logic         cut_reached = 1'b0;
  int unsigned  cut_packets = 0;
  int unsigned  packets_seen [2];
  int unsigned  test_mode_packets = 0;
  int unsigned  either_matched [2];

  // Block-in
  int unsigned  block_pc = 1;
  int unsigned  gap_chance = 0;
  int unsigned  gap_longest = 1;
  logic         beat_presented = 1'b0;
  logic         quiet_reset = 1'b0;
  int unsigned  first_ready_starts = 0;

  // Resets
  int unsigned  core_reset_edges = 0;
  int unsigned  core_release_edges = 0;
  logic         core_reset_seen = 1'b0;
  int unsigned  core_resets = 0;
  int unsigned  test_mode_resets = 0;
  int unsigned  apb_resets = 0;
  logic         apb_reset_busy = 1'b0;
  logic         core_reset_busy = 1'b0;
  int unsigned  timer_requests = 0;
  realtime      timer_delay = 0.0;
  logic         timer_core = 1'b0;
  logic         timer_apb = 1'b0;
  int unsigned  timer_epoch = 0;

  // APB statistics
  int unsigned  longest_transfer = 0;
  int unsigned  cost_reads = 0;
  int unsigned  refused_commits = 0;
  int unsigned  abort_done = 0;
  int unsigned  abort_cut = 0;
  int unsigned  abort_refused = 0;

  // Pass-through
  int unsigned  pt_pattern = 128;
  int unsigned  pt_cycles = 0;
  logic         pt_valid1 = 1'b0;
  logic         pt_valid2 = 1'b0;
  logic [1:0]   pt_side1 = '0;
  logic [1:0]   pt_side2 = '0;
  logic [255:0] pt_last1 = '0;
  logic [255:0] pt_last2 = '0;
  logic         pt_known1 = 1'b0;
  logic         pt_known2 = 1'b0;
  int unsigned  pt_beats = 0;
  int unsigned  pt_beats_in_reset = 0;
  int unsigned  pt_side_idle = 0;
  int unsigned  pt_held = 0;

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic logic [63:0] random64();
    return {random32(), random32()};
  endfunction

  function automatic int unsigned below(input int unsigned bound);
    return (bound == 0) ? 0 : random32() % bound;
  endfunction

  function automatic int unsigned larger(input int unsigned a, input int unsigned b);
    return (a > b) ? a : b;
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

  function automatic string check_name(input int number);
    case (number)
      1:       return "every packet of a sustained workload";
      2:       return "all 35 candidate costs of a block in the cost table";
      3:       return "result-out back-pressure over two blocks";
      4:       return "commit with block-in idle, then configuration writes";
      5:       return "two commits before one block starts, the later set applies";
      6:       return "commit while blocks stream";
      7:       return "core reset in mid-packet, the cut packet is dropped";
      8:       return "pass-through beats at two cycles across a core reset";
      9:       return "commit during a core reset completes with pslverr";
      10:      return "every intra mode in every leaf, with every neighbour pattern";
      11:      return "cost table across block boundaries and the slot wrap";
      12:      return "header mid-block, orphan rows and the restart rule";
      13:      return "both resets at minimum length from a random start";
      14:      return "APB reset alone in mid-traffic, pending copy kept";
      15:      return "core reset in every phase of a core-side read and a commit";
      16:      return "sample, quantizer and cost extremes";
      17:      return "pass-through at exactly two cycles";
      18:      return "unmapped and read-only APB accesses";
      19:      return "APB reset in every phase of a core-side read and a commit";
      20:      return "test mode with scan_en low, blocks and a core reset";
      21:      return "blocks after a core reset with no traffic";
      default: return "unknown check";
    endcase
  endfunction

  // ==========================================================================
  // Clocks and cycle count
  // ==========================================================================

  initial begin : core_clock
    wait (period_ns > 0.0);
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  initial begin : apb_clock
    wait (period_ns > 0.0);
    #(0.001 * below(10000));
    forever begin
      #5.0 apb_pclk = ~apb_pclk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      core_reset_edges <= core_reset_edges + 1;
      core_release_edges <= 0;
    end else begin
      core_reset_edges <= 0;
      core_release_edges <= core_release_edges + 1;
    end
  end

  // ==========================================================================
  // Watchdog and reset monitor
  // ==========================================================================

  always @(negedge clk) begin
    if (running && cycle - progress_cycle > STALL_CYCLES) begin
      fail($sformatf("no transfer on any interface for %0d cycles (block %0d of %0d expected next)",
                     STALL_CYCLES, next_block, block_count));
      finish_run();
    end

    // No transfer while the core is in reset. In test mode the port is the synchronized reset, so the
    // window closes when rst_n rises.
    if (core_reset_seen && ((!rst_n && core_reset_edges >= 2) || (rst_n && !test_mode && core_release_edges <= 1))) begin
      if (bi_ready) begin
        fail("bi_ready high while the core is in reset");
      end
      if (ro_valid) begin
        fail("ro_valid high while the core is in reset");
      end
    end
  end

  task automatic core_reset_assert(input int unsigned epoch);
    rst_n = 1'b0;
    core_reset_seen = 1'b1;
    core_resets++;
    if (test_mode) begin
      test_mode_resets++;
    end
    epoch_started = epoch;
    epoch_done = epoch;
    epoch_previous = epoch;
    decided_since_reset = 0;
  endtask

  // The APB master shares the reset, so it drops its request at once
  task automatic apb_reset_assert();
    apb_presetn = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_resets++;
  endtask

  // ==========================================================================
  // Pass-through traffic and check
  // ==========================================================================

  always @(negedge clk) begin : pass_through
    logic         valid;
    logic [1:0]   side;
    logic [255:0] data;

    // Outputs against the inputs of two cycles before
    if (pt_cycles >= 2) begin
      if (pt_out_valid !== pt_valid2 || pt_out_side !== pt_side2) begin
        fail($sformatf("pass-through valid/side %0b/%0d, expected %0b/%0d from two cycles before",
                       pt_out_valid, pt_out_side, pt_valid2, pt_side2));
      end
      if (pt_known2 && pt_out_data !== pt_last2) begin
        fail($sformatf("pass-through data %h, expected %h", pt_out_data, pt_last2));
      end
      if (pt_valid2) begin
        pt_beats++;
        if (!rst_n) begin
          pt_beats_in_reset++;
        end
      end
    end

    // Next inputs: data and side change in every cycle
    case (pt_pattern)
      VALID_ALWAYS: valid = 1'b1;
      VALID_TOGGLE: valid = ~pt_in_valid;
      default:      valid = below(256) < pt_pattern;
    endcase
    side = 2'(random32());
    data = {random64(), random64(), random64(), random64()};
    if (!valid && side != pt_in_side) begin
      pt_side_idle++;
    end
    if (!valid && pt_known1 && data != pt_last1) begin
      pt_held++;
    end
    pt_in_valid = valid;
    pt_in_side = side;
    pt_in_data = data;

    // Two stages of the bench's own
    pt_valid2 = pt_valid1;
    pt_side2 = pt_side1;
    pt_last2 = pt_last1;
    pt_known2 = pt_known1;
    pt_valid1 = valid;
    pt_side1 = side;
    if (valid) begin
      pt_last1 = data;
      pt_known1 = 1'b1;
    end
    pt_cycles++;
  end

  // ==========================================================================
  // Result-out receiver
  // ==========================================================================

  task automatic describe(input logic [191:0] got, input logic [191:0] want, input int beat);
    if (beat == 0) begin
      $display("  decision got  tag %0d split %0d type8 %0d type4 %h nonzero %0d cost8 %0d cost4 %0d",
               got[7:0], got[8], got[11:9], got[23:12], got[45:39], got[95:64], got[127:96]);
      $display("  decision want tag %0d split %0d type8 %0d type4 %h nonzero %0d cost8 %0d cost4 %0d",
               want[7:0], want[8], want[11:9], want[23:12], want[45:39], want[95:64], want[127:96]);
    end
    $display("  beat %0d got  %h", beat, got);
    $display("  beat %0d want %h", beat, want);
  endtask

  task automatic compare_packet();
    logic [191:0] entry;
    int unsigned  alternative_base;
    int unsigned  alternatives;
    int unsigned  epoch_low;
    int unsigned  low;
    int unsigned  high;
    int           match;
    int           shown;
    logic         same;

    if (next_block >= block_count) begin
      fail($sformatf("packet with tag %0d after the last expected block", packet[0][7:0]));
      return;
    end
    entry = expected[1 + next_block];
    alternative_base = entry[23:0];
    alternatives = entry[31:24];
    epoch_low = entry[47:32];
    low = larger(block_low[next_block], epoch_previous);
    high = packet_high;
    match = -1;
    shown = -1;
    for (int a = 0; a < alternatives; a++) begin
      if (epoch_low + a < low || epoch_low + a > high) begin
        continue;
      end
      if (shown < 0) begin
        shown = a;
      end
      same = 1'b1;
      for (int beat = 0; beat < 9; beat++) begin
        if (packet[beat] !== expected[packets_base + 9 * (alternative_base + a) + beat]) begin
          same = 1'b0;
        end
      end
      if (same) begin
        match = a;
        break;
      end
    end

    if (match < 0) begin
      if (shown < 0) begin
        fail($sformatf("block %0d: its start may see configuration epochs %0d to %0d, expected with %0d to %0d",
                       next_block, low, high, epoch_low, epoch_low + alternatives - 1));
      end else begin
        fail($sformatf("block %0d (tag %0d): packet differs from the model (epochs %0d to %0d allowed)",
                       next_block, packet[0][7:0], low, high));
        for (int beat = 0; beat < 9; beat++) begin
          if (packet[beat] !== expected[packets_base + 9 * (alternative_base + shown) + beat]) begin
            describe(packet[beat], expected[packets_base + 9 * (alternative_base + shown) + beat], beat);
          end
        end
      end
    end else begin
      block_match[next_block] = match;
      epoch_previous = epoch_low + match;
      if (alternatives > 1) begin
        either_matched[match > 0]++;
      end
      packets_seen[packet[0][8]]++;
      if (test_mode) begin
        test_mode_packets++;
      end
    end
    next_block++;
  endtask

  task automatic accept_result_beat();
    if (beat_number == 0 && !ro_first) begin
      fail("result-out beat without ro_first where a packet starts");
    end
    if (beat_number != 0 && ro_first) begin
      fail($sformatf("ro_first on beat %0d of a packet", beat_number));
    end
    if (ro_last != (beat_number == 8)) begin
      fail($sformatf("ro_last is %0b on beat %0d", ro_last, beat_number));
    end
    packet[beat_number] = ro_data;
    if (beat_number == 0) begin
      packet_high = epoch_started;
      decided_since_reset++;
      if (next_block < MOST_BLOCKS) begin
        first_beat_cycle[next_block] = cycle;
      end
    end
    beat_number++;
    progress_cycle = cycle;
    if (beat_number == 9) begin
      compare_packet();
      beat_number = 0;
    end
    if (cut_armed && beat_number == cut_at_beats) begin
      cut_armed = 1'b0;
      cut_reached = 1'b1;
    end
  endtask

  always @(negedge clk) begin : receiver
    logic ready;

    if (!running) begin
      ro_ready = 1'b0;
    end else if (!rst_n) begin
      if (beat_number != 0) begin
        cut_packets++;
      end
      beat_number = 0;
      ro_ready = 1'b0;
    end else begin

      // Ready for the coming edge
      case (ready_pattern)
        READY_RANDOM: ready = below(256) >= ready_value;
        READY_HOLD:   ready = 1'b0;
        default:      ready = 1'b1;
      endcase
      if (cut_reached) begin
        ready = 1'b0;
      end
      if (ready_pattern == READY_HOLD) begin
        hold_cycles++;
        hold_longest = larger(hold_longest, hold_cycles);
        if (bi_valid && !bi_ready) begin
          hold_saw_stall = 1'b1;
        end
        if (hold_left > 0) begin
          hold_left--;
        end else begin
          ready_pattern = ready_return;
          ready_value = ready_return_value;
        end
      end
      ro_ready = ready;

      // Beat taken on the coming edge
      if (ro_valid && ro_ready) begin
        accept_result_beat();
      end
    end
  end

  // ==========================================================================
  // Block-in stream
  // ==========================================================================

  always @(negedge clk) begin : block_in_idle_data
    if (!bi_valid) begin
      bi_header = 1'(random32());
      bi_data = random64();
    end
  end

  task automatic present_beat(input logic header, input logic [63:0] data, input logic last, input int unsigned index);
    logic waited_in_reset;

    waited_in_reset = beat_presented;
    if (!beat_presented && gap_chance != 0 && below(256) < gap_chance) begin
      bi_valid = 1'b0;
      repeat (1 + below(gap_longest)) @(negedge clk);
    end
    beat_presented = 1'b0;
    bi_valid = 1'b1;
    bi_header = header;
    bi_data = data;
    while (!(bi_ready && rst_n)) begin
      @(negedge clk);
    end

    // Taken on the coming edge
    if (waited_in_reset && quiet_reset && header) begin
      first_ready_starts++;
    end
    if (last && index < MOST_BLOCKS) begin
      block_low[index] = epoch_done;
    end
    progress_cycle = cycle;
    @(negedge clk);
    bi_valid = 1'b0;
  endtask

  task automatic block_in_reset(input logic [127:0] op);
    int unsigned flags;
    int unsigned length_ps;
    realtime     started;
    logic [127:0] following;

    flags = op[119:112];
    length_ps = op[95:64];

    // Cut a packet first
    if (flags & RESET_MID_PACKET) begin
      cut_at_beats = op[15:8];
      cut_reached = 1'b0;
      cut_armed = 1'b1;
      wait (cut_reached);
      @(negedge clk);
    end

    // Assert at a random point of the cycle
    quiet_reset = (next_block == op[111:96] && beat_number == 0);
    bi_valid = 1'b0;
    #(0.001 * below(int'(period_ns * 400.0)));
    started = $realtime;
    core_reset_assert(op[7:0]);
    if (flags & RESET_BOTH) begin
      apb_reset_assert();
    end
    next_block = op[111:96];
    block_mark = op[47:32];
    cut_reached = 1'b0;
    progress_cycle = cycle;

    // A beat waits at the port for the whole reset
    if (flags & RESET_PRESENT_BEAT) begin
      repeat (3) @(negedge clk);
      following = stimulus[block_pc];
      if (following[127:120] != OP_BEAT) begin
        fail("a reset that presents a beat is not followed by one");
      end
      bi_valid = 1'b1;
      bi_header = following[112];
      bi_data = following[63:0];
      beat_presented = 1'b1;
    end

    if ($realtime < started + 0.001 * length_ps) begin
      #(started + 0.001 * length_ps - $realtime);
    end
    if (flags & RESET_WAIT_MARK) begin
      wait (apb_mark >= op[31:16]);
    end
    rst_n = 1'b1;
    if (flags & RESET_BOTH) begin
      apb_presetn = 1'b1;
    end
    progress_cycle = cycle;
    @(negedge clk);
  endtask

  task automatic block_in_thread();
    logic [127:0] op;
    int unsigned  first;
    int unsigned  last;
    real          block_cycles;

    forever begin
      op = stimulus[block_pc];
      block_pc++;
      case (op[127:120])
        OP_BEAT: begin
          present_beat(op[112], op[63:0], op[113], op[111:96]);
        end
        OP_IDLE: begin
          bi_valid = 1'b0;
          repeat (op[111:96]) begin
            @(negedge clk);
            progress_cycle = cycle;
          end
        end
        OP_WAIT_PACKETS: begin
          wait (next_block >= op[111:96]);
          @(negedge clk);
        end
        OP_MARK: begin
          block_mark = op[111:96];
        end
        OP_WAIT_MARK: begin
          wait (apb_mark >= op[111:96]);
          @(negedge clk);
        end
        OP_GAPS: begin
          gap_chance = op[119:112];
          gap_longest = larger(op[111:96], 1);
        end
        OP_READY: begin
          if (op[119:112] == READY_HOLD) begin
            ready_return = ready_pattern;
            ready_return_value = ready_value;
            hold_left = op[95:64];
            hold_cycles = 0;
            hold_saw_stall = 1'b0;
          end
          ready_pattern = op[119:112];
          ready_value = op[95:64];
        end
        OP_PASS_THROUGH: begin
          pt_pattern = op[119:112];
        end
        OP_TEST_MODE: begin
          test_mode = op[112];
        end
        OP_CORE_RESET: begin
          block_in_reset(op);
        end
        OP_CHECK: begin
          named_check(op[119:112]);
        end
        OP_FIGURES: begin
          first = op[111:96];
          last = op[95:64];
          wait (next_block > last);
          block_cycles = real'(first_beat_cycle[last] - first_beat_cycle[first]) / real'(last - first);
          // The throughput goal of the sign-off judges these figures
          $display("FIGURE block_cycles %0.1f", block_cycles);
          $display("FIGURE lanes %0d", txs_pkg::LANES);
        end
        OP_END: begin
          return;
        end
        default: begin
          fail($sformatf("unknown block-in operation %h", op[127:120]));
          return;
        end
      endcase
    end
  endtask

  // ==========================================================================
  // APB stream
  // ==========================================================================

  // Called at a falling edge of apb_pclk; returns at one.
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            input logic through_reset, output logic [31:0] read_data, output logic error,
                            output int status);
    int unsigned resets;
    int unsigned cycles;
    logic        ready;

    resets = apb_resets;
    read_data = '0;
    error = 1'b0;
    status = DONE;
    cycles = 0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;

    // Setup, then access until apb_pready
    @(posedge apb_pclk);
    @(negedge apb_pclk);
    apb_penable = apb_psel;
    forever begin
      ready = apb_pready;
      read_data = apb_prdata;
      error = apb_pslverr;
      if (through_reset && ready && (!apb_presetn || apb_reset_busy)) begin
        fail("apb_pready high while the APB side is in reset");
      end
      @(posedge apb_pclk);
      if (!through_reset && apb_resets != resets) begin
        status = ABANDONED;
        break;
      end
      if (ready) begin
        break;
      end
      cycles++;
      if (cycles > APB_TIMEOUT) begin
        fail($sformatf("APB transfer to %h did not complete in %0d cycles", address, APB_TIMEOUT));
        status = TIMED_OUT;
        break;
      end
    end
    @(negedge apb_pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    if (status == DONE) begin
      longest_transfer = larger(longest_transfer, cycles + 2);
      progress_cycle = cycle;
    end
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input logic expect_error);
    logic [31:0] read_data;
    logic        error;
    int          status;

    apb_access(1'b1, address, data, 1'b0, read_data, error, status);
    if (status == DONE && error != expect_error) begin
      fail($sformatf("APB write of %h to %h: pslverr %0b, expected %0b", data, address, error, expect_error));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, input int unsigned flags, input logic [31:0] mask,
                          input logic [31:0] want);
    logic [31:0] read_data;
    logic        error;
    int          status;

    apb_access(1'b0, address, 32'd0, 1'b0, read_data, error, status);
    if (status != DONE) begin
      return;
    end
    if (error) begin
      if ((flags & (READ_ERROR | READ_ERROR_ALLOWED)) == 0) begin
        fail($sformatf("APB read of %h completed with pslverr", address));
      end else if (read_data != 0) begin
        fail($sformatf("APB read of %h with pslverr returned %h, not 0", address, read_data));
      end
    end else if (flags & READ_ERROR) begin
      fail($sformatf("APB read of %h returned %h without pslverr", address, read_data));
    end else if ((read_data & mask) != (want & mask)) begin
      fail($sformatf("APB read of %h returned %h, expected %h", address, read_data, want));
    end
  endtask

  task automatic apb_commit(input logic expect_error, input int unsigned epoch);
    logic [31:0] read_data;
    logic        error;
    int          status;

    if (!expect_error) begin
      epoch_started = larger(epoch_started, epoch);
    end
    apb_access(1'b1, COMMIT, random32(), 1'b0, read_data, error, status);
    if (status != DONE) begin
      return;
    end
    if (error != expect_error) begin
      fail($sformatf("commit: pslverr %0b, expected %0b", error, expect_error));
    end
    if (error) begin
      epoch_started = epoch_done;
      refused_commits++;
    end else begin
      epoch_done = larger(epoch_done, epoch);
    end
  endtask

  task automatic read_cost(input logic [127:0] op);
    logic [31:0]  read_data;
    logic         error;
    int           status;
    int unsigned  index;
    int unsigned  word;
    logic [191:0] entry;
    logic [63:0]  pair;
    logic [31:0]  want;

    index = op[15:0];
    word = op[23:16];
    if (index >= block_count || block_match[index] < 0) begin
      fail($sformatf("cost words of block %0d read before its packet matched", index));
      return;
    end
    if (next_block > index + 12) begin
      fail($sformatf("cost words of block %0d read after its slot may be reused", index));
      return;
    end
    entry = expected[1 + index];
    pair = expected[costs_base + 18 * (entry[23:0] + block_match[index]) + word][63:0];
    want = op[24] ? pair[63:32] : pair[31:0];
    apb_access(1'b0, op[107:96], 32'd0, 1'b0, read_data, error, status);
    if (status != DONE) begin
      return;
    end
    cost_reads++;
    if (error || read_data != want) begin
      fail($sformatf("cost word %0d bits %0d of block %0d: read %h (pslverr %0b), expected %h",
                     word, op[24] ? 63 : 31, index, read_data, error, want));
    end
  endtask

  task automatic read_count(input int unsigned which);
    logic [31:0] read_data;
    logic        error;
    int          status;
    int unsigned earlier;
    int unsigned later;
    int unsigned resets;
    logic        fits;

    earlier = decided_since_reset;
    resets = core_resets;
    apb_access(1'b0, which ? LAST_SLOT : BLOCKS, 32'd0, 1'b0, read_data, error, status);
    later = decided_since_reset;
    if (status != DONE || resets != core_resets) begin
      return;
    end
    fits = 1'b0;
    for (int n = (earlier > 0) ? earlier - 1 : 0; n <= later + 2; n++) begin
      if (which == 0 && read_data == n) begin
        fits = 1'b1;
      end
      if (which == 1 && read_data == ((n == 0) ? 0 : (n - 1) % 14)) begin
        fits = 1'b1;
      end
    end
    if (error || !fits) begin
      fail($sformatf("%s read %0d (pslverr %0b) while %0d to %0d blocks had started their packets",
                     which ? "LAST_SLOT" : "BLOCKS", read_data, error, earlier, later));
    end
  endtask

  // Resets timed from the setup of a transfer, by a process of their own
  task automatic request_reset(input realtime delay, input logic core, input logic apb, input int unsigned epoch);
    timer_delay = delay;
    timer_core = core;
    timer_apb = apb;
    timer_epoch = epoch;
    core_reset_busy = core;
    apb_reset_busy = apb;
    timer_requests++;
  endtask

  initial begin : reset_timer
    int unsigned served;

    served = 0;
    forever begin
      wait (timer_requests != served);
      served = timer_requests;
      #(timer_delay);
      if (timer_core) begin
        core_reset_assert(timer_epoch);
      end
      if (timer_apb) begin
        apb_reset_assert();
      end
      #40.0;
      if (timer_core) begin
        rst_n = 1'b1;
      end
      if (timer_apb) begin
        apb_presetn = 1'b1;
      end
      core_reset_busy = 1'b0;
      apb_reset_busy = 1'b0;
    end
  end

  task automatic apb_abort(input logic [127:0] op);
    logic [31:0] read_data;
    logic        error;
    int          status;
    logic        commit;
    logic        both;
    realtime     delay;

    commit = (op[119:112] & ABORT_COMMIT) != 0;
    both = (op[119:112] & ABORT_BOTH) != 0;
    delay = 0.001 * (op[95:64] + below(op[63:48]));
    if (commit) begin
      epoch_started = larger(epoch_started, op[39:32]);
    end
    request_reset(delay, both, 1'b1, op[47:40]);
    apb_access(commit, op[107:96], op[31:0], 1'b0, read_data, error, status);
    if (status == DONE) begin
      abort_done++;
      if (commit && !error) begin
        epoch_done = larger(epoch_done, op[39:32]);
      end
    end else if (status == ABANDONED) begin
      abort_cut++;
    end
    wait (!apb_reset_busy && !core_reset_busy);
    @(negedge apb_pclk);
  endtask

  task automatic core_abort(input logic [127:0] op);
    logic [31:0] read_data;
    logic        error;
    int          status;
    logic        commit;
    realtime     delay;

    commit = op[112];
    delay = 0.001 * (op[95:64] + below(op[63:48]));
    if (commit) begin
      epoch_started = larger(epoch_started, op[15:8]);
    end
    request_reset(delay, 1'b1, 1'b0, op[7:0]);
    apb_access(commit, commit ? COMMIT : op[107:96], 32'd0, 1'b0, read_data, error, status);
    if (status == DONE) begin
      if (error) begin
        abort_refused++;
        if (read_data != 0) begin
          fail($sformatf("read of %h with pslverr during a core reset returned %h", op[107:96], read_data));
        end
        if (commit) begin
          epoch_started = epoch_done;
        end
      end else begin
        abort_done++;
        if (commit) begin
          epoch_done = larger(epoch_done, op[15:8]);
        end else if (read_data != op[47:16] && read_data != 0) begin
          fail($sformatf("read of %h across a core reset returned %h, expected %h or 0",
                         op[107:96], read_data, op[47:16]));
        end
      end
    end
    wait (!core_reset_busy);
    @(negedge apb_pclk);
  endtask

  task automatic read_in_reset(input logic [127:0] op);
    logic [31:0] read_data;
    logic        error;
    int          status;

    request_reset(0.001 * below(3000), 1'b0, 1'b1, 0);
    @(negedge apb_pclk);
    apb_access(1'b0, op[107:96], 32'd0, 1'b1, read_data, error, status);
    if (status == DONE && (error || read_data != op[31:0])) begin
      fail($sformatf("read of %h presented during an APB reset returned %h (pslverr %0b), expected %h",
                     op[107:96], read_data, error, op[31:0]));
    end
    wait (!apb_reset_busy);
    @(negedge apb_pclk);
  endtask

  task automatic read_loop(input logic [127:0] op);
    logic [31:0] read_data;
    logic        error;
    int          status;

    while (block_mark < op[95:64]) begin
      apb_access(1'b0, op[107:96], 32'd0, 1'b0, read_data, error, status);
      if (status == ABANDONED) begin
        wait (apb_presetn);
        @(negedge apb_pclk);
      end
    end
  endtask

  task automatic apb_thread();
    logic [127:0] op;
    int unsigned  pc;
    logic [31:0]  read_data;
    logic         error;
    int           status;
    int unsigned  polls;

    pc = apb_start;
    forever begin
      op = stimulus[pc];
      pc++;
      case (op[127:120])
        OP_WRITE: begin
          apb_write(op[107:96], op[31:0], op[112]);
        end
        OP_READ: begin
          apb_read(op[107:96], op[119:112], op[95:64], op[31:0]);
        end
        OP_COMMIT: begin
          apb_commit(op[112], op[111:96]);
        end
        OP_READ_COST: begin
          read_cost(op);
        end
        OP_READ_COUNT: begin
          read_count(op[119:112]);
        end
        OP_APB_ABORT: begin
          apb_abort(op);
        end
        OP_CORE_ABORT: begin
          core_abort(op);
        end
        OP_POLL_STATUS: begin
          polls = 0;
          do begin
            apb_access(1'b0, STATUS, 32'd0, 1'b0, read_data, error, status);
            polls++;
          end while (read_data[0] != op[112] && polls < 40);
          if (read_data[0] != op[112] || error) begin
            fail($sformatf("STATUS bit 0 did not become %0b", op[112]));
          end
        end
        OP_READ_IN_RESET: begin
          read_in_reset(op);
        end
        OP_READ_LOOP: begin
          read_loop(op);
        end
        OP_WAIT_RELEASE: begin
          wait (rst_n);
          @(negedge apb_pclk);
        end
        OP_APB_RESET: begin
          #(0.001 * below(10000));
          apb_reset_assert();
          #(0.001 * op[95:64]);
          apb_presetn = 1'b1;
          @(negedge apb_pclk);
        end
        OP_MARK: begin
          apb_mark = op[111:96];
        end
        OP_WAIT_MARK: begin
          wait (block_mark >= op[111:96]);
          @(negedge apb_pclk);
        end
        OP_WAIT_PACKETS: begin
          wait (next_block >= op[111:96]);
          @(negedge apb_pclk);
        end
        OP_END: begin
          return;
        end
        default: begin
          fail($sformatf("unknown APB operation %h", op[127:120]));
          return;
        end
      endcase
    end
  endtask

  // ==========================================================================
  // Named checks
  // ==========================================================================

  task automatic named_check(input int number);
    logic  passed;
    string detail;

    passed = (errors == 0);
    detail = "";
    case (number)
      1: begin
        passed &= (next_block > 0 && packets_seen[0] > 0 && packets_seen[1] > 0);
        detail = $sformatf("%0d packets, %0d of them split", next_block, packets_seen[1]);
      end
      2: begin
        passed &= (cost_reads >= 36);
        detail = $sformatf("%0d cost words read", cost_reads);
      end
      3: begin
        passed &= (hold_longest >= 2 * BLOCK_LIMIT && hold_saw_stall);
        detail = $sformatf("ro_ready low for %0d cycles, block-in stalled %0b", hold_longest, hold_saw_stall);
      end
      4: begin
        passed &= (longest_transfer <= 20);
        detail = $sformatf("longest APB transfer %0d cycles", longest_transfer);
      end
      5, 6: begin
        passed &= (either_matched[0] + either_matched[1] > 0);
        detail = $sformatf("blocks near the commit: %0d with the earlier set, %0d with a later one",
                           either_matched[0], either_matched[1]);
      end
      7: begin
        passed &= (cut_packets > 0);
        detail = $sformatf("%0d packets cut", cut_packets);
      end
      8: begin
        passed &= (pt_beats_in_reset > 20);
        detail = $sformatf("%0d beats during core resets", pt_beats_in_reset);
      end
      9: begin
        passed &= (refused_commits > 0);
        detail = $sformatf("%0d commits refused", refused_commits);
      end
      15: begin
        passed &= (abort_done > 0 && abort_refused > 0);
        detail = $sformatf("%0d transfers completed, %0d refused", abort_done, abort_refused);
      end
      17: begin
        passed &= (pt_beats > 100 && pt_side_idle > 10 && pt_held > 10);
        detail = $sformatf("%0d beats, %0d idle side changes, %0d idle data changes", pt_beats, pt_side_idle, pt_held);
      end
      19: begin
        passed &= (abort_cut > 0 && abort_done > 0);
        detail = $sformatf("%0d transfers cut, %0d completed first; cut commits reached the core %0d of %0d times",
                           abort_cut, abort_done, either_matched[1], either_matched[0] + either_matched[1]);
      end
      20: begin
        passed &= (test_mode_packets >= 3 && test_mode_resets > 0 && !test_mode);
        detail = $sformatf("%0d packets and %0d core resets with test_mode high", test_mode_packets, test_mode_resets);
      end
      21: begin
        passed &= (first_ready_starts > 0);
        detail = $sformatf("%0d blocks started in the first cycle of bi_ready after a reset", first_ready_starts);
      end
      default: begin
      end
    endcase
    if (passed) begin
      $display("CHECK %s: ok %s", check_name(number), detail);
    end else begin
      fail($sformatf("CHECK %s: failed %s", check_name(number), detail));
    end
    longest_transfer = 0;
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin : block_in_process
    wait (running);
    @(negedge clk);
    block_in_thread();
    block_in_done = 1'b1;
  end

  initial begin : apb_process
    wait (running);
    repeat (6) @(negedge apb_pclk);
    apb_thread();
    apb_done = 1'b1;
  end

  initial begin : run
    string path;

    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0) begin
      $display("BENCH FAIL +period_ns is missing");
      $finish;
    end
    if (!$value$plusargs("test=%s", test)) begin
      $display("BENCH FAIL +test is missing");
      $finish;
    end
    void'($value$plusargs("seed=%d", seed));
    random_state = {32'h9E37_79B9, seed} ^ 64'h2545_F491_4F6C_DD1D;
    for (int i = 0; i < 16; i++) begin
      void'(random32());
    end

    // Vectors
    for (int i = 0; i < STIMULUS_WORDS; i++) begin
      stimulus[i] = '0;
    end
    for (int i = 0; i < EXPECTED_WORDS; i++) begin
      expected[i] = '0;
    end
    for (int i = 0; i < MOST_BLOCKS; i++) begin
      block_low[i] = 0;
      block_match[i] = -1;
      first_beat_cycle[i] = 0;
    end
    packets_seen[0] = 0;
    packets_seen[1] = 0;
    either_matched[0] = 0;
    either_matched[1] = 0;
    path = $sformatf("tests/cases/%s.stim.hex", test);
    $readmemh(path, stimulus);
    path = $sformatf("tests/cases/%s.expect.hex", test);
    $readmemh(path, expected);
    apb_start = stimulus[0][31:0];
    block_count = expected[0][31:0];
    packets_base = expected[0][63:32];
    costs_base = expected[0][95:64];
    if (apb_start < 2 || block_count > MOST_BLOCKS) begin
      $display("BENCH FAIL no usable vectors for test %s", test);
      $finish;
    end
    $display("test %s, seed %0d, %0d blocks, clk %0.4f ns", test, seed, block_count, period_ns);

    // Both resets at their minimum length, from whatever state the design starts in
    #(1.0 + 0.001 * below(4000));
    core_reset_assert(0);
    apb_reset_assert();
    #40.0;
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    running = 1'b1;
    progress_cycle = cycle;
    wait (block_in_done && apb_done);

    // Nothing more may leave result-out
    wait (next_block >= block_count);
    repeat (300) @(negedge clk);
    if (beat_number != 0) begin
      fail("a packet started after the last expected block");
    end
    $display("%0d packets checked, %0d pass-through beats, %0d cost words, %0d core and %0d APB resets",
             next_block, pt_beats, cost_reads, core_resets, apb_resets);
    finish_run();
  end

endmodule
