// ============================================================================
// txs_quant.sv : per-lane quantizer and rate estimate
// ============================================================================

module txs_quant
  import txs_pkg::*;
(
  input  logic               clk,
  input  logic               rst,

  // Coefficient stream
  input  logic               valid,
  input  tag_t               tag,
  input  logic signed [17:0] coef [LANES],

  // Working configuration
  input  logic [15:0]        qmul_dc,
  input  logic [15:0]        qmul_ac,
  input  logic [7:0]         round,

  // Level stream
  output logic               q_valid,
  output tag_t               q_tag,
  output logic signed [15:0] q_level [LANES],

  // Rate estimate
  output logic               rate_valid,
  output tag_t               rate_tag,
  output logic [15:0]        rate,
  output logic [6:0]         nonzero
);

  // The structure below is four quantizer stages and three rate stages
  if (QUANT_DEPTH != 4 || RATE_DEPTH != 3) begin : g_depth_check
    $error("txs_quant is built for QUANT_DEPTH = 4 and RATE_DEPTH = 3");
  end

  // The product a q is the sum of eight rows, one per radix-4 digit of a, each
  // selecting 0, q, 2q or 3q, and a ninth row holding the rounding. Stage 2
  // reduces the nine rows to a carry-save pair, stage 3 adds the pair and
  // stage 4 clamps and signs the level.
  localparam int WIDTH  = 32;
  localparam int DIGITS = 8;
  localparam int ROWS   = DIGITS + 1;

  typedef logic [WIDTH-1:0] row_t;
  typedef row_t             rows_t [ROWS];

  typedef struct packed {
    row_t sum;
    row_t carry;
  } pair_t;

  // One-hot radix-4 digit of the magnitude, all zero for digit 0
  typedef struct packed {
    logic one;
    logic two;
    logic three;
  } digit_t;

  typedef digit_t digits_t [DIGITS];

  // ==========================================================================
  // Per-lane configuration copies
  // ==========================================================================

  // The steps and rounding are static within a block. One copy per lane keeps
  // each flop's fanout to one multiplier. The triple step is formed a cycle
  // after the copy, so a new configuration must reach the ports two cycles
  // before the first coefficient that uses it. The sequencer applies it at the
  // block start, many cycles ahead of the first row pass.
  logic [15:0] lane_step_dc;
  logic [17:0] lane_triple_dc;
  logic [15:0] lane_step   [LANES];
  logic [17:0] lane_triple [LANES];
  logic [7:0]  lane_round  [LANES];

  always_ff @(posedge clk) begin
    lane_step_dc   <= qmul_dc;
    lane_triple_dc <= 18'(lane_step_dc) + 18'({lane_step_dc, 1'b0});
    for (int j = 0; j < LANES; j++) begin
      lane_step[j]   <= qmul_ac;
      lane_triple[j] <= 18'(lane_step[j]) + 18'({lane_step[j], 1'b0});
      lane_round[j]  <= round;
    end
  end

  // ==========================================================================
  // Stage 1: magnitude digits and step select
  // ==========================================================================

  logic        stage1_valid;
  tag_t        stage1_tag;
  digits_t     stage1_digits   [LANES];
  logic        stage1_negative [LANES];
  logic [15:0] stage1_first_step;
  logic [17:0] stage1_first_triple;

  logic        dc_beat;

  assign dc_beat = tag.index == 3'd0 && tag.part == 2'd0;

  // Only lane 0 carries position 0
  always_ff @(posedge clk) begin
    stage1_tag          <= tag;
    stage1_first_step   <= dc_beat ? lane_step_dc : lane_step[0];
    stage1_first_triple <= dc_beat ? lane_triple_dc : lane_triple[0];
    for (int j = 0; j < LANES; j++) begin
      logic [17:0] magnitude;

      magnitude = coef[j] < 0 ? 18'(-coef[j]) : 18'(coef[j]);
      stage1_digits[j]   <= radix4_digits(magnitude > 18'd65535 ? 16'hFFFF : magnitude[15:0]);
      stage1_negative[j] <= coef[j] < 0;
    end
  end

  // ==========================================================================
  // Stage 2: digit rows and their 3:2 tree
  // ==========================================================================

  logic        stage2_valid;
  tag_t        stage2_tag;
  pair_t       stage2_product  [LANES];
  logic        stage2_negative [LANES];

  always_ff @(posedge clk) begin
    stage2_tag <= stage1_tag;
    for (int j = 0; j < LANES; j++) begin
      logic [15:0] step;
      logic [17:0] triple;

      step   = j == 0 ? stage1_first_step : lane_step[j];
      triple = j == 0 ? stage1_first_triple : lane_triple[j];
      stage2_product[j]  <= reduce(digit_rows(step, triple, stage1_digits[j], lane_round[j]), ROWS);
      stage2_negative[j] <= stage1_negative[j];
    end
  end

  // ==========================================================================
  // Stage 3: carry propagate adder
  // ==========================================================================

  // a q + round 256 stays below 2^32, so the pair's sum modulo 2^32 is exact
  logic        stage3_valid;
  tag_t        stage3_tag;
  logic [15:0] stage3_rounded  [LANES];
  logic        stage3_negative [LANES];

  always_ff @(posedge clk) begin
    stage3_tag <= stage2_tag;
    for (int j = 0; j < LANES; j++) begin
      stage3_rounded[j]  <= 16'((stage2_product[j].sum + stage2_product[j].carry) >> 16);
      stage3_negative[j] <= stage2_negative[j];
    end
  end

  // ==========================================================================
  // Stage 4: level clamp and sign
  // ==========================================================================

  logic [11:0] q_magnitude [LANES];

  always_ff @(posedge clk) begin
    q_tag <= stage3_tag;
    for (int j = 0; j < LANES; j++) begin
      logic        clamp;
      logic [11:0] magnitude;

      clamp     = stage3_rounded[j][15:12] != '0;
      magnitude = clamp ? 12'd4095 : stage3_rounded[j][11:0];
      q_magnitude[j] <= magnitude;
      q_level[j]     <= stage3_negative[j] ? -16'(magnitude) : 16'(magnitude);
    end
  end

  // ==========================================================================
  // Rate stage 1: per-beat nonzero count, level bits and end of block
  // ==========================================================================

  // Each nonzero level adds its 2 floor(log2 |level|) + 1 bits and the 3 of
  // its count here, and the first beat of a candidate adds the constant 2 in
  // stage 2, so that stage 3 only adds the end of block.
  logic       beat_valid;
  tag_t       beat_tag;
  logic [2:0] beat_nonzero;
  logic [6:0] beat_bits;
  logic [6:0] beat_eob;

  always_ff @(posedge clk) begin
    logic [2:0] count;
    logic [6:0] bits;
    logic [6:0] eob;
    logic [6:0] base;

    count = '0;
    bits  = '0;
    eob   = '0;
    base  = q_tag.size8 ? 7'({q_tag.index, 3'b000}) : 7'({q_tag.index, 2'b00});
    base  = base + 7'(q_tag.part) * 7'(LANES);
    for (int j = 0; j < LANES; j++) begin
      if (q_magnitude[j] != 12'd0) begin
        count = count + 3'd1;
        bits  = bits + 7'(2 * level_log2(q_magnitude[j]) + 4);
        eob   = base + 7'(j + 1);
      end
    end
    beat_tag     <= q_tag;
    beat_nonzero <= count;
    beat_bits    <= bits;
    beat_eob     <= eob;
  end

  // ==========================================================================
  // Rate stage 2: one accumulator per stream
  // ==========================================================================

  // Stream 0 carries leaf candidates and stream 1 the 8x8 candidates. Their
  // beats may interleave, but the candidates of one stream never do.
  logic        fresh       [2];
  logic [6:0]  sum_nonzero [2];
  logic [10:0] sum_bits    [2];
  logic [6:0]  sum_eob     [2];
  logic        total_valid;
  tag_t        total_tag;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (beat_valid && beat_tag.size8 == 1'(s)) begin
        if (fresh[s]) begin
          sum_nonzero[s] <= 7'(beat_nonzero);
          sum_bits[s]    <= 11'(beat_bits) + 11'd2;
          sum_eob[s]     <= beat_eob;
        end else begin
          sum_nonzero[s] <= sum_nonzero[s] + 7'(beat_nonzero);
          sum_bits[s]    <= sum_bits[s] + 11'(beat_bits);
          sum_eob[s]     <= beat_eob > sum_eob[s] ? beat_eob : sum_eob[s];
        end
      end
    end
    total_tag <= beat_tag;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fresh[0] <= 1'b1;
      fresh[1] <= 1'b1;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (beat_valid && beat_tag.size8 == 1'(s)) begin
          fresh[s] <= beat_tag.last;
        end
      end
    end
  end

  // ==========================================================================
  // Rate stage 3: bits to rate
  // ==========================================================================

  always_ff @(posedge clk) begin
    logic [6:0]  count;
    logic [11:0] bits;
    logic [17:0] scaled;

    count  = sum_nonzero[total_tag.size8];
    bits   = 12'(sum_bits[total_tag.size8]) + 12'(sum_eob[total_tag.size8]);
    bits   = count == 7'd0 ? 12'd1 : bits;
    scaled = {bits, 6'b000000};
    rate       <= scaled > 18'd65535 ? 16'hFFFF : scaled[15:0];
    nonzero    <= count;
    rate_tag   <= total_tag;
  end

  // ==========================================================================
  // Valid pipeline
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      q_valid      <= 1'b0;
      beat_valid   <= 1'b0;
      total_valid  <= 1'b0;
      rate_valid   <= 1'b0;
    end else begin
      stage1_valid <= valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      q_valid      <= stage3_valid;
      beat_valid   <= q_valid;
      total_valid  <= beat_valid && beat_tag.last;
      rate_valid   <= total_valid;
    end
  end

  // ==========================================================================
  // Functions
  // ==========================================================================

  // One-hot radix-4 digits of a magnitude
  function automatic digits_t radix4_digits(input logic [15:0] magnitude);
    for (int i = 0; i < DIGITS; i++) begin
      logic [1:0] digit;

      digit = magnitude[2 * i +: 2];
      radix4_digits[i].one   = digit == 2'd1;
      radix4_digits[i].two   = digit == 2'd2;
      radix4_digits[i].three = digit == 2'd3;
    end
  endfunction

  // Digit rows of a q and the rounding row
  function automatic rows_t digit_rows(input logic [15:0] step, input logic [17:0] triple,
                                       input digits_t digits, input logic [7:0] rounding);
    for (int i = 0; i < DIGITS; i++) begin
      logic [17:0] multiple;

      multiple = ({18{digits[i].one}} & 18'(step))
                 | ({18{digits[i].two}} & {1'b0, step, 1'b0})
                 | ({18{digits[i].three}} & triple);
      digit_rows[i] = WIDTH'(multiple) << (2 * i);
    end
    digit_rows[DIGITS] = WIDTH'({rounding, 8'h00});
  endfunction

  // Wallace reduction of the first count rows to a carry-save pair
  function automatic pair_t reduce(input rows_t rows, input int count);
    rows_t work;
    rows_t next;
    int    remaining;
    int    written;

    work      = rows;
    remaining = count;
    while (remaining > 2) begin
      next    = '{default: '0};
      written = 0;
      for (int i = 0; i + 2 < remaining; i += 3) begin
        next[written]     = work[i] ^ work[i + 1] ^ work[i + 2];
        next[written + 1] = ((work[i] & work[i + 1]) | (work[i] & work[i + 2]) | (work[i + 1] & work[i + 2])) << 1;
        written += 2;
      end
      for (int i = remaining - remaining % 3; i < remaining; i++) begin
        next[written] = work[i];
        written += 1;
      end
      work      = next;
      remaining = written;
    end
    reduce.sum   = work[0];
    reduce.carry = work[1];
  endfunction

  // Position of the highest set bit of a nonzero level magnitude
  function automatic logic [3:0] level_log2(input logic [11:0] magnitude);
    level_log2 = '0;
    for (int b = 0; b < 12; b++) begin
      if (magnitude[b]) begin
        level_log2 = 4'(b);
      end
    end
  endfunction

endmodule
