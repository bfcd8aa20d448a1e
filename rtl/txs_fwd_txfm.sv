// ============================================================================
// txs_fwd_txfm.sv : shared 1-D forward transform engine
// ============================================================================

module txs_fwd_txfm
  import txs_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  // Issue
  input  logic               issue_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  tag_t               issue_tag,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]         issue_read_bank,

  // Residual column read
  output logic               res_rd_size8,
  output logic [2:0]         res_rd_index,
  input  logic signed [9:0]  res_col [8],

  // Transpose row read
  output logic [1:0]         tr_rd_bank,
  output logic               tr_rd_size8,
  output logic [2:0]         tr_rd_index,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic signed [17:0] tr_row [8],
  /* verilator lint_on UNUSEDSIGNAL */

  // Output stream
  output logic               out_valid,
  output tag_t               out_tag,
  output logic signed [17:0] out_data [LANES]
);

  // ==========================================================================
  // Widths
  // ==========================================================================

  // For residuals in -255..255 a row-pass input is at most 2885, a 4-point
  // pre-add at most 8655, an 8-point first-stage sum at most 23080, and every
  // later value at most 16318.
  localparam int INPUT_BITS = 13;
  localparam int PAIR_BITS  = 14;
  localparam int MIX_BITS   = 15;
  localparam int SUM_BITS   = 16;
  localparam int VALUE_BITS = 15;
  localparam int FRACTION   = 12;
  localparam int ACC_BITS   = FRACTION + VALUE_BITS;
  localparam int TERMS      = 20;
  localparam int DIGITS     = 6;
  localparam int ROUNDING   = 1 << (FRACTION - 1);

  typedef logic signed [INPUT_BITS-1:0] input_t;
  typedef logic signed [SUM_BITS-1:0]   sum_t;
  typedef logic signed [VALUE_BITS-1:0] value_t;
  typedef logic [ACC_BITS-1:0]          acc_t;
  typedef acc_t [TERMS-1:0]             term_list_t;
  typedef logic signed [7:0]            digit_t;
  typedef digit_t [DIGITS-1:0]          digit_list_t;

  // Rounded carry-save value: sum + carry + low is Round2(x, 12) of the
  // accumulated x, with the low 12 bits already resolved into one carry.
  typedef struct packed {
    logic [VALUE_BITS-1:0] sum;
    logic [VALUE_BITS-1:0] carry;
    logic                  low;
  } split_t;

  // ==========================================================================
  // Constant arithmetic
  // ==========================================================================

  // Canonical signed digits: +(k + 1) adds value << k, -(k + 1) subtracts it
  function automatic digit_list_t csd(input int constant);
    int remaining;
    int shift;
    int count;
    digit_list_t digits;
    remaining = constant;
    shift = 0;
    count = 0;
    digits = '0;
    while (remaining != 0) begin
      if (remaining % 2 != 0) begin
        if (remaining % 4 == 1 || remaining % 4 == -3) begin
          digits[count] = digit_t'(shift + 1);
          remaining = remaining - 1;
        end else begin
          digits[count] = digit_t'(-(shift + 1));
          remaining = remaining + 1;
        end
        count++;
      end
      remaining = remaining / 2;
      shift++;
    end
    return digits;
  endfunction

  // A term is the operand's low width bits with the sign bit flipped, placed
  // at its shift. The flipped sign stands for -2^(shift + width - 1), and an
  // operand inverted for a negative digit needs +2^shift; both go into one
  // constant row, so no term carries sign-extension bits.
  function automatic acc_t term_pattern(input sum_t value, input int width, input int digit);
    sum_t operand;
    acc_t pattern;
    if (digit == 0) begin
      return '0;
    end
    operand = digit < 0 ? ~value : value;
    pattern = ACC_BITS'(operand) & ACC_BITS'((1 << width) - 1);
    pattern[width-1] = ~pattern[width-1];
    return pattern << ((digit < 0 ? -digit : digit) - 1);
  endfunction

  function automatic int term_offset(input int width, input int digit);
    int shift;
    if (digit == 0) begin
      return 0;
    end
    shift = (digit < 0 ? -digit : digit) - 1;
    return (digit < 0 ? 1 << shift : 0) - (1 << (shift + width - 1));
  endfunction

  // Places the terms of value * constant in slots first .. first + 5
  function automatic term_list_t product(input term_list_t terms, input int first, input sum_t value,
                                         input int width, input int constant);
    term_list_t  result;
    digit_list_t digits;
    result = terms;
    digits = csd(constant);
    for (int d = 0; d < DIGITS; d++) begin
      result[first + d] = term_pattern(value, width, int'($signed(digits[d])));
    end
    return result;
  endfunction

  function automatic int product_offset(input int width, input int constant);
    digit_list_t digits;
    int          offset;
    digits = csd(constant);
    offset = 0;
    for (int d = 0; d < DIGITS; d++) begin
      offset += term_offset(width, int'($signed(digits[d])));
    end
    return offset;
  endfunction

  function automatic int rows_after(input int level);
    int rows;
    rows = TERMS;
    for (int l = 0; l < level; l++) begin
      rows = 2 * (rows / 3) + rows % 3;
    end
    return rows;
  endfunction

  // Wallace tree of full adders from TERMS rows to two, levels first to
  // last - 1 of the seven
  function automatic term_list_t reduce(input term_list_t terms, input int first, input int last);
    term_list_t row;
    term_list_t next;
    row = terms;
    for (int level = 0; level < 7; level++) begin
      if (level >= first && level < last) begin
        next = '0;
        for (int g = 0; g < TERMS / 3; g++) begin
          if (g < rows_after(level) / 3) begin
            next[2 * g] = row[3 * g] ^ row[3 * g + 1] ^ row[3 * g + 2];
            next[2 * g + 1] = ((row[3 * g] & row[3 * g + 1]) | (row[3 * g] & row[3 * g + 2])
                               | (row[3 * g + 1] & row[3 * g + 2])) << 1;
          end
        end
        for (int r = 0; r < 2; r++) begin
          if (r < rows_after(level) % 3) begin
            next[2 * (rows_after(level) / 3) + r] = row[3 * (rows_after(level) / 3) + r];
          end
        end
        row = next;
      end
    end
    return row;
  endfunction

  // The low 12 bits of the two final rows resolve into one carry
  function automatic split_t round_rows(input acc_t sum_row, input acc_t carry_row);
    logic [FRACTION:0] low_sum;
    split_t            result;
    low_sum = {1'b0, sum_row[FRACTION-1:0]} + {1'b0, carry_row[FRACTION-1:0]};
    result.sum = sum_row[ACC_BITS-1:FRACTION];
    result.carry = carry_row[ACC_BITS-1:FRACTION];
    result.low = low_sum[FRACTION];
    return result;
  endfunction

  // Rows left after the first level levels, reduced to a rounded value
  function automatic split_t round_split(input term_list_t terms, input int first);
    term_list_t rows;
    rows = reduce(terms, first, 7);
    return round_rows(rows[0], rows[1]);
  endfunction

  // Every carry-save sum below ends in an adder of two operands, because
  // Yosys maps a sum of three (even with a one-bit third) to a ripple chain.
  // The low bit goes into bit 0 of a carry row, which a shift leaves free.
  function automatic value_t resolve(input split_t value);
    logic [VALUE_BITS-1:0] sum;
    logic [VALUE_BITS-1:0] carry;
    sum = value.sum ^ value.carry;
    carry = (value.sum & value.carry) << 1;
    carry[0] = value.low;
    return value_t'(sum + carry);
  endfunction

  // Butterfly with a carry-save operand: one full-adder row and one adder
  function automatic value_t add_split(input value_t a, input split_t b);
    logic [VALUE_BITS-1:0] sum;
    logic [VALUE_BITS-1:0] carry;
    sum = a ^ b.sum ^ b.carry;
    carry = ((a & b.sum) | (a & b.carry) | (b.sum & b.carry)) << 1;
    carry[0] = b.low;
    return value_t'(sum + carry);
  endfunction

  // a - b = ~(~a + b)
  function automatic value_t subtract_split(input value_t a, input split_t b);
    logic [VALUE_BITS-1:0] inverted;
    logic [VALUE_BITS-1:0] sum;
    logic [VALUE_BITS-1:0] carry;
    inverted = ~a;
    sum = inverted ^ b.sum ^ b.carry;
    carry = ((inverted & b.sum) | (inverted & b.carry) | (b.sum & b.carry)) << 1;
    carry[0] = b.low;
    return value_t'(~(sum + carry));
  endfunction

  // Adds one bit to a carry-save value in a full-adder row
  function automatic split_t increment_split(input split_t value, input logic bit_in);
    logic [VALUE_BITS-1:0] extra;
    split_t                result;
    extra = VALUE_BITS'(bit_in);
    result.sum = value.sum ^ value.carry ^ extra;
    result.carry = ((value.sum & value.carry) | (value.sum & extra) | (value.carry & extra)) << 1;
    result.low = value.low;
    return result;
  endfunction

  // Sum of four operands through two full-adder rows and one adder
  function automatic sum_t add4(input sum_t a, input sum_t b, input sum_t c, input sum_t d);
    sum_t first_sum;
    sum_t first_carry;
    sum_t second_sum;
    sum_t second_carry;
    first_sum = a ^ b ^ c;
    first_carry = ((a & b) | (a & c) | (b & c)) << 1;
    second_sum = first_sum ^ first_carry ^ d;
    second_carry = ((first_sum & first_carry) | (first_sum & d) | (first_carry & d)) << 1;
    return second_sum + second_carry;
  endfunction

  // A value that bypasses a multiplier travels as its own sum
  function automatic split_t plain(input value_t value);
    split_t result;
    result.sum = value;
    result.carry = '0;
    result.low = 1'b0;
    return result;
  endfunction

  // Terms of Round2(c0 * a + c1 * b + c2 * c, 12), operands of width bits,
  // with the rounding and offset constant in the last slot
  function automatic term_list_t rotation_terms(input sum_t a, input int c0, input sum_t b, input int c1,
                                                input sum_t c, input int c2, input int width);
    term_list_t terms;
    terms = '0;
    terms = product(terms, 0, a, width, c0);
    terms = product(terms, DIGITS, b, width, c1);
    terms = product(terms, 2 * DIGITS, c, width, c2);
    terms[TERMS-1] = ACC_BITS'(ROUNDING + product_offset(width, c0) + product_offset(width, c1)
                               + product_offset(width, c2));
    return terms;
  endfunction

  function automatic split_t rotate(input sum_t a, input int c0, input sum_t b, input int c1, input int width);
    return round_split(rotation_terms(a, c0, b, c1, '0, 0, width), 0);
  endfunction

  // ==========================================================================
  // Kernel constants
  // ==========================================================================

  localparam int COS32 = 2896;
  localparam int COS16 = 3784;
  localparam int COS48 = 1567;
  localparam int SINPI1 = 1321;
  localparam int SINPI2 = 2482;
  localparam int SINPI3 = 3344;
  localparam int SQRT2 = 5793;

  // Output rotations (sin128, cos128) of the 8-point ADST and the odd DCT half
  localparam int SIN60 = 4076;
  localparam int COS60 = 401;
  localparam int SIN44 = 3612;
  localparam int COS44 = 1931;
  localparam int SIN28 = 2598;
  localparam int COS28 = 3166;
  localparam int SIN12 = 1189;
  localparam int COS12 = 3920;
  localparam int SIN56 = 4017;
  localparam int COS56 = 799;
  localparam int SIN24 = 2276;
  localparam int COS24 = 3406;

  // ==========================================================================
  // Issue: operand read and input register
  // ==========================================================================

  assign res_rd_size8 = issue_tag.size8;
  assign res_rd_index = issue_tag.index;
  assign tr_rd_bank = issue_read_bank;
  assign tr_rd_size8 = issue_tag.size8;
  assign tr_rd_index = issue_tag.index;

  logic [1:0] issue_kernel;

  assign issue_kernel = issue_tag.row_pass ? row_kernel(issue_tag.ttype) : column_kernel(issue_tag.ttype);

  // The kernel select reaches a mux in every slot, so each stage keeps one
  // copy per group of two slots (or per lane) to stay near 32 loads.
  localparam int COPIES = 4;

  logic       valid4_1;
  logic       valid8_1;
  tag_t       tag_1;
  input_t     x_1 [8];
  input_t     x4_1 [4];
  logic [1:0] kernel8_1 [COPIES];
  logic       halve_1;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid4_1 <= 1'b0;
      valid8_1 <= 1'b0;
    end else begin
      valid4_1 <= issue_valid && !issue_tag.size8;
      valid8_1 <= issue_valid && issue_tag.size8;
    end
  end

  // Column input is residual << 2; the 4-point path has its own copy
  always_ff @(posedge clk) begin
    tag_1 <= issue_tag;
    halve_1 <= issue_tag.size8 && !issue_tag.row_pass;
    for (int j = 0; j < 8; j++) begin
      if (issue_tag.row_pass) begin
        x_1[j] <= input_t'(tr_row[j]);
      end else begin
        x_1[j] <= input_t'(res_col[j]) <<< 2;
      end
    end
    for (int j = 0; j < 4; j++) begin
      if (issue_tag.row_pass) begin
        x4_1[j] <= input_t'(tr_row[j]);
      end else begin
        x4_1[j] <= input_t'(res_col[j]) <<< 2;
      end
    end
    for (int g = 0; g < COPIES; g++) begin
      kernel8_1[g] <= issue_kernel;
    end
  end

  // ==========================================================================
  // 8-point path, stage 1: mirror sums
  // ==========================================================================

  // Slot layout after this stage, with mirror sums s and differences d
  //   ADST:     x0, -x7, x4 - x3, s3, -x1, x6, d2, s2
  //   DCT:      d0, d3, d1, d2, s0, s1, s3, s2, and the pair s0 + s3, s1 + s2
  //   identity: 2 x
  sum_t mirror_sum [4];
  sum_t mirror_diff [4];
  sum_t adst8_first [8];
  sum_t dct8_first [8];
  sum_t stage1 [8];
  sum_t pair1 [2];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      mirror_sum[j] = sum_t'(x_1[j]) + sum_t'(x_1[7 - j]);
      mirror_diff[j] = sum_t'(x_1[j]) - sum_t'(x_1[7 - j]);
    end

    adst8_first[0] = sum_t'(x_1[0]);
    adst8_first[1] = -sum_t'(x_1[7]);
    adst8_first[2] = sum_t'(x_1[4]) - sum_t'(x_1[3]);
    adst8_first[3] = mirror_sum[3];
    adst8_first[4] = -sum_t'(x_1[1]);
    adst8_first[5] = sum_t'(x_1[6]);
    adst8_first[6] = mirror_diff[2];
    adst8_first[7] = mirror_sum[2];

    dct8_first[0] = mirror_diff[0];
    dct8_first[1] = mirror_diff[3];
    dct8_first[2] = mirror_diff[1];
    dct8_first[3] = mirror_diff[2];
    dct8_first[4] = mirror_sum[0];
    dct8_first[5] = mirror_sum[1];
    dct8_first[6] = mirror_sum[3];
    dct8_first[7] = mirror_sum[2];

    for (int j = 0; j < 8; j++) begin
      case (kernel8_1[j / 2])
        KERNEL_ADST: stage1[j] = adst8_first[j];
        KERNEL_ID:   stage1[j] = sum_t'(x_1[j]) <<< 1;
        default:     stage1[j] = dct8_first[j];
      endcase
    end

    pair1[0] = add4(sum_t'(x_1[0]), sum_t'(x_1[7]), sum_t'(x_1[3]), sum_t'(x_1[4]));
    pair1[1] = add4(sum_t'(x_1[1]), sum_t'(x_1[6]), sum_t'(x_1[2]), sum_t'(x_1[5]));
  end

  // 8-point control travels in one register per stage
  typedef struct packed {
    logic       halve;
    tag_t       tag;
  } control_t;

  logic       valid8_2;
  control_t   control_2;
  logic [1:0] kernel8_2 [COPIES];
  sum_t       first_2 [8];
  sum_t       pair_2 [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid8_2 <= 1'b0;
    end else begin
      valid8_2 <= valid8_1;
    end
  end

  always_ff @(posedge clk) begin
    control_2.halve <= halve_1;
    control_2.tag <= tag_1;
    for (int g = 0; g < COPIES; g++) begin
      kernel8_2[g] <= kernel8_1[g];
    end
    for (int j = 0; j < 8; j++) begin
      first_2[j] <= stage1[j];
    end
    for (int j = 0; j < 2; j++) begin
      pair_2[j] <= pair1[j];
    end
  end

  // ==========================================================================
  // 8-point path, stage 2: input sums
  // ==========================================================================

  // Slot layout after this stage
  //   ADST:     x0, -x7, x4 - x3, -x3 - x4, -x1, x6, x2 - x5, x2 + x5
  //   DCT:      d0, d3, d1 + d2, d1 - d2, s0 - s3, s1 - s2, s0 + s1 + s2 + s3,
  //             s0 - s1 - s2 + s3
  //   identity: 2 x
  sum_t stage2 [8];

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      stage2[j] = first_2[j];
    end

    if (kernel8_2[1] == KERNEL_ADST) begin
      stage2[3] = -first_2[3];
    end

    if (kernel8_2[1] == KERNEL_DCT) begin
      stage2[2] = first_2[2] + first_2[3];
      stage2[3] = first_2[2] - first_2[3];
    end
    if (kernel8_2[2] == KERNEL_DCT) begin
      stage2[4] = first_2[4] - first_2[6];
      stage2[5] = first_2[5] - first_2[7];
    end
    if (kernel8_2[3] == KERNEL_DCT) begin
      stage2[6] = pair_2[0] + pair_2[1];
      stage2[7] = pair_2[0] - pair_2[1];
    end
  end

  logic       valid8_3;
  control_t   control_3;
  logic [1:0] kernel8_3 [COPIES];
  sum_t       slot_3 [8];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid8_3 <= 1'b0;
    end else begin
      valid8_3 <= valid8_2;
    end
  end

  always_ff @(posedge clk) begin
    control_3 <= control_2;
    for (int g = 0; g < COPIES; g++) begin
      kernel8_3[g] <= kernel8_2[g];
    end
    for (int j = 0; j < 8; j++) begin
      slot_3[j] <= stage2[j];
    end
  end

  // ==========================================================================
  // 4-point path: pre-adds
  // ==========================================================================

  typedef struct packed {
    sum_t       sum03;
    sum_t       sum12;
    sum_t       diff03;
    sum_t       diff12;
    sum_t       sum13;
    sum_t       diff01;
    sum_t       mix;
    sum_t       x0;
    sum_t       x1;
    sum_t       x2;
    sum_t       x3;
  } operands4_t;

  operands4_t pre4;

  always_comb begin
    pre4.sum03 = sum_t'(x4_1[0]) + sum_t'(x4_1[3]);
    pre4.sum12 = sum_t'(x4_1[1]) + sum_t'(x4_1[2]);
    pre4.diff03 = sum_t'(x4_1[0]) - sum_t'(x4_1[3]);
    pre4.diff12 = sum_t'(x4_1[1]) - sum_t'(x4_1[2]);
    pre4.sum13 = sum_t'(x4_1[1]) + sum_t'(x4_1[3]);
    pre4.diff01 = sum_t'(x4_1[0]) - sum_t'(x4_1[1]);
    pre4.mix = sum_t'(x4_1[0]) + sum_t'(x4_1[1]) - sum_t'(x4_1[3]);
    pre4.x0 = sum_t'(x4_1[0]);
    pre4.x1 = sum_t'(x4_1[1]);
    pre4.x2 = sum_t'(x4_1[2]);
    pre4.x3 = sum_t'(x4_1[3]);
  end

  // One copy of the operands per lane, which keeps only the fields it reads
  logic       valid4_2;
  tag_t       tag4_2;
  operands4_t operands4_2 [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid4_2 <= 1'b0;
    end else begin
      valid4_2 <= valid4_1;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      operands4_2[k] <= pre4;
    end
    tag4_2 <= tag_1;
  end

  // ==========================================================================
  // Lane trees: 4-point kernels, 8-point stages 3 and 4 (rotations by pi/4)
  // ==========================================================================

  // Each lane has one adder tree in two stages, which forms that lane's
  // output of a 4-point kernel. A 4-point vector enters the tree two cycles
  // after its issue and an 8-point vector three cycles after its issue, so
  // the two meet only if a 4-point vector is issued in the idle cycle behind
  // an 8-point one, which the schedule never does. The 8-point vector
  // borrows the trees for its four products by cos128(32).
  localparam int TREE_DCT4  = 0;
  localparam int TREE_ADST4 = 1;
  localparam int TREE_ID4   = 2;
  localparam int TREE_COS32 = 3;
  localparam int TREE_PASS  = 4;
  localparam int TREE_MODES = 5;

  // The mode is one-hot, with a copy per group of terms, because its decode
  // and fanout came ahead of the first full-adder level.
  localparam int TREE_COPIES = 8;

  // Full-adder levels in the first tree stage, and the rows it leaves
  localparam int TREE_SPLIT = 4;
  localparam int TREE_ROWS  = 5;

  // Slot of lane k's product: 2, 3, 6, 7
  function automatic int tree_slot(input int k);
    return 4 * (k / 2) + 2 + k % 2;
  endfunction

  logic [TREE_MODES-1:0] tree_mode [4][TREE_COPIES];
  logic [TREE_MODES-1:0] next_tree_mode;

  always_comb begin
    next_tree_mode = '0;
    if (valid4_1) begin
      case (kernel8_1[0])
        KERNEL_ADST: next_tree_mode[TREE_ADST4] = 1'b1;
        KERNEL_ID:   next_tree_mode[TREE_ID4] = 1'b1;
        default:     next_tree_mode[TREE_DCT4] = 1'b1;
      endcase
    end else if (kernel8_2[0] == KERNEL_ID) begin
      next_tree_mode[TREE_PASS] = 1'b1;
    end else begin
      next_tree_mode[TREE_COS32] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      for (int c = 0; c < TREE_COPIES; c++) begin
        tree_mode[k][c] <= next_tree_mode;
      end
    end
  end

  term_list_t dct4 [4];
  term_list_t adst4 [4];
  term_list_t identity4 [4];
  term_list_t cos32 [4];
  term_list_t pass [4];
  term_list_t terms4 [4];
  term_list_t rows4 [4];

  always_comb begin
    dct4[0] = rotation_terms(operands4_2[0].sum03, COS32, operands4_2[0].sum12, COS32, '0, 0, PAIR_BITS);
    dct4[1] = rotation_terms(operands4_2[1].diff03, COS16, operands4_2[1].diff12, COS48, '0, 0, PAIR_BITS);
    dct4[2] = rotation_terms(operands4_2[2].sum03, COS32, operands4_2[2].sum12, -COS32, '0, 0, PAIR_BITS);
    dct4[3] = rotation_terms(operands4_2[3].diff03, COS48, operands4_2[3].diff12, -COS16, '0, 0, PAIR_BITS);

    // 3803 = 1321 + 2482 folds the fourth sinpi constant into the sums
    adst4[0] = rotation_terms(operands4_2[0].sum03, SINPI1, operands4_2[0].sum13, SINPI2,
                              operands4_2[0].x2, SINPI3, PAIR_BITS);
    adst4[1] = rotation_terms(operands4_2[1].mix, SINPI3, '0, 0, '0, 0, MIX_BITS);
    adst4[2] = rotation_terms(operands4_2[2].diff01, SINPI1, operands4_2[2].sum03, SINPI2,
                              operands4_2[2].x2, -SINPI3, PAIR_BITS);
    adst4[3] = rotation_terms(operands4_2[3].diff01, SINPI2, operands4_2[3].sum13, -SINPI1,
                              operands4_2[3].x2, SINPI3, PAIR_BITS);

    identity4[0] = rotation_terms(operands4_2[0].x0, SQRT2, '0, 0, '0, 0, INPUT_BITS);
    identity4[1] = rotation_terms(operands4_2[1].x1, SQRT2, '0, 0, '0, 0, INPUT_BITS);
    identity4[2] = rotation_terms(operands4_2[2].x2, SQRT2, '0, 0, '0, 0, INPUT_BITS);
    identity4[3] = rotation_terms(operands4_2[3].x3, SQRT2, '0, 0, '0, 0, INPUT_BITS);

    // An identity 8-point slot goes through its tree times 4096
    for (int k = 0; k < 4; k++) begin
      cos32[k] = rotation_terms(slot_3[tree_slot(k)], COS32, '0, 0, '0, 0, SUM_BITS);
      pass[k] = rotation_terms(slot_3[tree_slot(k)], 1 << FRACTION, '0, 0, '0, 0, SUM_BITS);
    end

    for (int k = 0; k < 4; k++) begin
      for (int t = 0; t < TERMS; t++) begin
        terms4[k][t] = ({ACC_BITS{tree_mode[k][t % TREE_COPIES][TREE_DCT4]}} & dct4[k][t])
                       | ({ACC_BITS{tree_mode[k][t % TREE_COPIES][TREE_ADST4]}} & adst4[k][t])
                       | ({ACC_BITS{tree_mode[k][t % TREE_COPIES][TREE_ID4]}} & identity4[k][t])
                       | ({ACC_BITS{tree_mode[k][t % TREE_COPIES][TREE_COS32]}} & cos32[k][t])
                       | ({ACC_BITS{tree_mode[k][t % TREE_COPIES][TREE_PASS]}} & pass[k][t]);
      end
      rows4[k] = reduce(terms4[k], 0, TREE_SPLIT);
    end
  end

  // First tree stage
  logic  valid4_3;
  tag_t  tag4_3;
  acc_t  tree_rows [4][TREE_ROWS];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid4_3 <= 1'b0;
    end else begin
      valid4_3 <= valid4_2;
    end
  end

  always_ff @(posedge clk) begin
    tag4_3 <= tag4_2;
    for (int k = 0; k < 4; k++) begin
      for (int r = 0; r < TREE_ROWS; r++) begin
        tree_rows[k][r] <= rows4[k][r];
      end
    end
  end

  // Second tree stage
  term_list_t rest4 [4];
  split_t     lane4 [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      rest4[k] = '0;
      for (int r = 0; r < TREE_ROWS; r++) begin
        rest4[k][r] = tree_rows[k][r];
      end
      lane4[k] = round_split(rest4[k], TREE_SPLIT);
    end
  end

  logic   valid4_4;
  tag_t   tag4_4;
  split_t tree_lane [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid4_4 <= 1'b0;
    end else begin
      valid4_4 <= valid4_3;
    end
  end

  always_ff @(posedge clk) begin
    tag4_4 <= tag4_3;
    for (int k = 0; k < 4; k++) begin
      tree_lane[k] <= lane4[k];
    end
  end

  // 8-point values beside the trees
  logic       valid8_4;
  control_t   control_4;
  logic [1:0] kernel8_4 [COPIES];
  value_t     pass_4 [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid8_4 <= 1'b0;
    end else begin
      valid8_4 <= valid8_3;
    end
  end

  always_ff @(posedge clk) begin
    control_4 <= control_3;
    for (int g = 0; g < COPIES; g++) begin
      kernel8_4[g] <= kernel8_3[g];
    end
    pass_4[0] <= value_t'(slot_3[0]);
    pass_4[1] <= value_t'(slot_3[1]);
    pass_4[2] <= value_t'(slot_3[4]);
    pass_4[3] <= value_t'(slot_3[5]);
  end

  logic       valid8_5;
  control_t   control_5;
  logic [1:0] kernel8_5 [COPIES];
  value_t     pass_5 [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid8_5 <= 1'b0;
    end else begin
      valid8_5 <= valid8_4;
    end
  end

  always_ff @(posedge clk) begin
    control_5 <= control_4;
    for (int g = 0; g < COPIES; g++) begin
      kernel8_5[g] <= kernel8_4[g];
    end
    for (int j = 0; j < 4; j++) begin
      pass_5[j] <= pass_4[j];
    end
  end

  // ==========================================================================
  // 8-point path, stage 5: butterflies
  // ==========================================================================

  // ADST: a0..a7. DCT: f7, f4, f6, f5 of the odd half, s0 - s3, s1 - s2, then the
  // even outputs E0 and E2. Lane k of the trees holds slot tree_slot(k) in
  // carry-save form, and each butterfly adds it in one full-adder row.
  value_t stage5 [8];

  always_comb begin
    stage5[0] = pass_5[0];
    stage5[1] = pass_5[1];
    stage5[4] = pass_5[2];
    stage5[5] = pass_5[3];
    for (int k = 0; k < 4; k++) begin
      stage5[tree_slot(k)] = resolve(tree_lane[k]);
    end

    if (kernel8_5[0] != KERNEL_ID) begin
      stage5[0] = add_split(pass_5[0], tree_lane[0]);
      stage5[2] = subtract_split(pass_5[0], tree_lane[0]);
    end
    if (kernel8_5[1] != KERNEL_ID) begin
      stage5[1] = add_split(pass_5[1], tree_lane[1]);
      stage5[3] = subtract_split(pass_5[1], tree_lane[1]);
    end
    if (kernel8_5[2] == KERNEL_ADST) begin
      stage5[4] = add_split(pass_5[2], tree_lane[2]);
      stage5[6] = subtract_split(pass_5[2], tree_lane[2]);
    end
    if (kernel8_5[3] == KERNEL_ADST) begin
      stage5[5] = add_split(pass_5[3], tree_lane[3]);
      stage5[7] = subtract_split(pass_5[3], tree_lane[3]);
    end
  end

  logic       valid8_6;
  control_t   control_6;
  logic [1:0] kernel8_6 [COPIES];
  value_t     slot_6 [8];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid8_6 <= 1'b0;
    end else begin
      valid8_6 <= valid8_5;
    end
  end

  always_ff @(posedge clk) begin
    control_6 <= control_5;
    for (int g = 0; g < COPIES; g++) begin
      kernel8_6[g] <= kernel8_5[g];
    end
    for (int j = 0; j < 8; j++) begin
      slot_6[j] <= stage5[j];
    end
  end

  // ==========================================================================
  // 8-point path, stage 6: rotations by pi/8, carry-save half
  // ==========================================================================

  // Slots 4 and 5 rotate for both kernels (the DCT pair s0 - s3, s1 - s2 has
  // the same constants as the ADST pair a4, a5); slots 7 and 6 only for ADST.
  split_t stage6 [4];

  always_comb begin
    if (kernel8_6[0] == KERNEL_ID) begin
      stage6[0] = plain(slot_6[4]);
      stage6[1] = plain(slot_6[5]);
    end else begin
      stage6[0] = rotate(sum_t'(slot_6[4]), COS16, sum_t'(slot_6[5]), COS48, VALUE_BITS);
      stage6[1] = rotate(sum_t'(slot_6[4]), COS48, sum_t'(slot_6[5]), -COS16, VALUE_BITS);
    end

    if (kernel8_6[1] == KERNEL_ADST) begin
      stage6[2] = rotate(sum_t'(slot_6[7]), COS16, sum_t'(slot_6[6]), -COS48, VALUE_BITS);
      stage6[3] = rotate(sum_t'(slot_6[7]), COS48, sum_t'(slot_6[6]), COS16, VALUE_BITS);
    end else begin
      stage6[2] = plain(slot_6[6]);
      stage6[3] = plain(slot_6[7]);
    end
  end

  logic       valid8_7;
  control_t   control_7;
  logic [1:0] kernel8_7 [COPIES];
  value_t     slot_7 [4];
  split_t     split_7 [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid8_7 <= 1'b0;
    end else begin
      valid8_7 <= valid8_6;
    end
  end

  always_ff @(posedge clk) begin
    control_7 <= control_6;
    for (int g = 0; g < COPIES; g++) begin
      kernel8_7[g] <= kernel8_6[g];
    end
    for (int j = 0; j < 4; j++) begin
      slot_7[j] <= slot_6[j];
    end
    for (int j = 0; j < 4; j++) begin
      split_7[j] <= stage6[j];
    end
  end

  // ==========================================================================
  // 8-point path, stage 7: rounding and butterflies
  // ==========================================================================

  // ADST: c0..c7. DCT and identity pass: DCT holds f7, f4, f6, f5, E1, E3, E0, E2.
  value_t stage7 [8];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      if (kernel8_7[j] == KERNEL_ADST) begin
        stage7[j] = add_split(slot_7[j], split_7[j]);
        stage7[j + 4] = subtract_split(slot_7[j], split_7[j]);
      end else begin
        stage7[j] = slot_7[j];
        stage7[j + 4] = resolve(split_7[j]);
      end
    end
  end

  // Stage 8 reads these registers in two consecutive cycles, one per output
  // part, so they are written only when a vector arrives.
  logic       valid8_8;
  logic       stage8_clk;
  control_t   control_8;
  logic [1:0] route_kernel_8 [4];
  value_t     slot_8 [8];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid8_8 <= 1'b0;
    end else begin
      valid8_8 <= valid8_7;
    end
  end

  txs_clock_gate u_stage8_gate (
    .clk         (clk),
    .enable      (valid8_7),
    .test_enable (scan_en),
    .gclk        (stage8_clk)
  );

  always_ff @(posedge stage8_clk) begin
    control_8 <= control_7;
    for (int k = 0; k < 4; k++) begin
      route_kernel_8[k] <= kernel8_7[k];
    end
    for (int j = 0; j < 8; j++) begin
      slot_8[j] <= stage7[j];
    end
  end

  // ==========================================================================
  // 8-point path, stage 8: output rotations, first full-adder levels
  // ==========================================================================

  // Each unit turns one pair into one output a cycle:
  //   first  = Round2(a sin + b cos, 12)
  //   second = Round2(a cos - b sin, 12) = Round2((-b) sin + a cos, 12)
  // so the second form swaps the operands and inverts b, and the +sin that
  // completes the negation joins the rounding constant.
  localparam int UNITS = 6;
  localparam int UNIT_ADST60 = 0;
  localparam int UNIT_ADST44 = 1;
  localparam int UNIT_ADST28 = 2;
  localparam int UNIT_ADST12 = 3;
  localparam int UNIT_DCT56  = 4;
  localparam int UNIT_DCT24  = 5;

  // Part 0 takes the second form from units 0, 1 and 5, part 1 from units 2, 3 and 4
  localparam logic [UNITS-1:0] SECOND_IN_PART0 = 6'b100011;

  // Full-adder levels in stage 8, which leave three rows
  localparam int UNIT_SPLIT = 6;
  localparam int UNIT_ROWS  = 3;

  // Part selects, one copy per operand quarter of each unit and one per lane
  localparam int PART_COPIES = 8;

  logic       part_8 [UNITS][PART_COPIES];
  logic [7:0] second_8 [UNITS];
  logic       plain_part_8 [4];
  acc_t       unit_rows_8 [UNITS][UNIT_ROWS];

  // Each quarter of each operand mux has its own copy of the part select
  function automatic term_list_t half_rotation(input value_t a, input value_t b, input logic [7:0] second,
                                               input int sin_constant, input int cos_constant);
    term_list_t terms;
    sum_t       sin_operand;
    sum_t       cos_operand;
    sum_t       a_wide;
    sum_t       b_wide;
    sum_t       b_inverted;
    int         offset;
    a_wide = sum_t'(a);
    b_wide = sum_t'(b);
    b_inverted = ~b_wide;
    for (int q = 0; q < 4; q++) begin
      sin_operand[4 * q +: 4] = second[q] ? b_inverted[4 * q +: 4] : a_wide[4 * q +: 4];
      cos_operand[4 * q +: 4] = second[4 + q] ? a_wide[4 * q +: 4] : b_wide[4 * q +: 4];
    end
    offset = ROUNDING + product_offset(VALUE_BITS, sin_constant) + product_offset(VALUE_BITS, cos_constant);
    terms = '0;
    terms = product(terms, 0, sin_operand, VALUE_BITS, sin_constant);
    terms = product(terms, DIGITS, cos_operand, VALUE_BITS, cos_constant);
    terms[TERMS-1] = second[0] ? ACC_BITS'(offset + sin_constant) : ACC_BITS'(offset);
    return reduce(terms, 0, UNIT_SPLIT);
  endfunction

  // Unit u rotates slots 2 (u mod 4) and 2 (u mod 4) + 1
  for (genvar u = 0; u < UNITS; u++) begin : g_unit
    localparam int SIN = u == UNIT_ADST60 ? SIN60 : u == UNIT_ADST44 ? SIN44 : u == UNIT_ADST28 ? SIN28
                       : u == UNIT_ADST12 ? SIN12 : u == UNIT_DCT56 ? SIN56 : SIN24;
    localparam int COS = u == UNIT_ADST60 ? COS60 : u == UNIT_ADST44 ? COS44 : u == UNIT_ADST28 ? COS28
                       : u == UNIT_ADST12 ? COS12 : u == UNIT_DCT56 ? COS56 : COS24;

    term_list_t unit_rows;

    for (genvar c = 0; c < PART_COPIES; c++) begin : g_copy
      assign second_8[u][c] = part_8[u][c] ^ SECOND_IN_PART0[u];
    end

    assign unit_rows = half_rotation(slot_8[2 * (u % 4)], slot_8[2 * (u % 4) + 1], second_8[u], SIN, COS);
    for (genvar r = 0; r < UNIT_ROWS; r++) begin : g_row
      assign unit_rows_8[u][r] = unit_rows[r];
    end
  end

  // Values that leave without a rotation
  //   DCT lane 0: E0, E2; lane 2: E1, E3
  //   identity lane k: slots k, k + 4
  value_t plain_8 [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (route_kernel_8[k] == KERNEL_ID) begin
        plain_8[k] = plain_part_8[k] ? slot_8[k + 4] : slot_8[k];
      end else if (k == 0) begin
        plain_8[k] = plain_part_8[k] ? slot_8[7] : slot_8[6];
      end else begin
        plain_8[k] = plain_part_8[k] ? slot_8[5] : slot_8[4];
      end
    end
  end

  // Part of the vector in stage 8
  logic second_part_8;

  always_ff @(posedge clk) begin
    if (rst) begin
      second_part_8 <= 1'b0;
    end else begin
      second_part_8 <= valid8_8;
    end
  end

  always_ff @(posedge clk) begin
    for (int u = 0; u < UNITS; u++) begin
      for (int c = 0; c < PART_COPIES; c++) begin
        part_8[u][c] <= valid8_8;
      end
    end
    for (int k = 0; k < 4; k++) begin
      plain_part_8[k] <= valid8_8;
    end
  end

  logic       valid8_9;
  control_t   control_9;
  logic       part_9;
  logic       lane_part_9 [4][4];
  logic [1:0] route_kernel_9 [4][4];
  acc_t       unit_rows_9 [UNITS][UNIT_ROWS];
  value_t     plain_9 [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid8_9 <= 1'b0;
    end else begin
      valid8_9 <= valid8_8 || second_part_8;
    end
  end

  always_ff @(posedge clk) begin
    control_9 <= control_8;
    part_9 <= second_part_8;
    for (int k = 0; k < 4; k++) begin
      for (int c = 0; c < 4; c++) begin
        lane_part_9[k][c] <= second_part_8;
        route_kernel_9[k][c] <= route_kernel_8[k];
      end
    end
    for (int u = 0; u < UNITS; u++) begin
      for (int r = 0; r < UNIT_ROWS; r++) begin
        unit_rows_9[u][r] <= unit_rows_8[u][r];
      end
    end
    for (int k = 0; k < 4; k++) begin
      plain_9[k] <= plain_8[k];
    end
  end

  // ==========================================================================
  // 8-point path, stage 9: output rotations, last level, rounding and routing
  // ==========================================================================

  term_list_t rest_9 [UNITS];
  split_t     unit_9 [UNITS];

  always_comb begin
    for (int u = 0; u < UNITS; u++) begin
      rest_9[u] = '0;
      for (int r = 0; r < UNIT_ROWS; r++) begin
        rest_9[u][r] = unit_rows_9[u][r];
      end
      unit_9[u] = round_split(rest_9[u], UNIT_SPLIT);
    end
  end

  // Lane routing by kernel and part
  //   ADST part 0: t1 t6 t3 t4 from units 0.second 3.first 1.second 2.first
  //   ADST part 1: t5 t2 t7 t0 from units 2.second 1.first 3.second 0.first
  //   DCT  part 0: E0 out1 E1 out3, part 1: E2 out5 E3 out7
  //   identity part p: slots 4p .. 4p + 3
  function automatic split_t route(input logic [1:0] kernel, input logic part, input int k,
                                   input split_t [UNITS-1:0] unit, input value_t plain_value);
    case (kernel)
      KERNEL_ADST: begin
        case (k)
          0:       return part ? unit[UNIT_ADST28] : unit[UNIT_ADST60];
          1:       return part ? unit[UNIT_ADST44] : unit[UNIT_ADST12];
          2:       return part ? unit[UNIT_ADST12] : unit[UNIT_ADST44];
          default: return part ? unit[UNIT_ADST60] : unit[UNIT_ADST28];
        endcase
      end
      KERNEL_DCT: begin
        case (k)
          1:       return part ? unit[UNIT_DCT24] : unit[UNIT_DCT56];
          3:       return part ? unit[UNIT_DCT56] : unit[UNIT_DCT24];
          default: return plain(plain_value);
        endcase
      end
      default: begin
        return plain(plain_value);
      end
    endcase
  endfunction

  // Each half of the sum and of the carry is routed by its own select copy
  localparam int HALF = VALUE_BITS / 2;

  split_t lane8 [4];
  split_t                routed;
  split_t                joined;
  logic [VALUE_BITS-1:0] routed_sum [4];
  logic [VALUE_BITS-1:0] routed_carry [4];
  logic                  routed_low [4];
  split_t [UNITS-1:0] unit_view;

  always_comb begin
    for (int u = 0; u < UNITS; u++) begin
      unit_view[u] = unit_9[u];
    end
    for (int k = 0; k < 4; k++) begin
      for (int c = 0; c < 4; c++) begin
        routed = route(route_kernel_9[k][c], lane_part_9[k][c], k, unit_view, plain_9[k]);
        routed_sum[c] = routed.sum;
        routed_carry[c] = routed.carry;
        routed_low[c] = routed.low;
      end
      joined.sum = {routed_sum[1][VALUE_BITS-1:HALF], routed_sum[0][HALF-1:0]};
      joined.carry = {routed_carry[3][VALUE_BITS-1:HALF], routed_carry[2][HALF-1:0]};
      joined.low = routed_low[2];
      lane8[k] = increment_split(joined, control_9.halve);
    end
  end

  logic     valid8_10;
  tag_t     tag_10;
  logic     part_10;
  split_t   lane8_10 [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid8_10 <= 1'b0;
    end else begin
      valid8_10 <= valid8_9;
    end
  end

  always_ff @(posedge clk) begin
    tag_10 <= control_9.tag;
    part_10 <= part_9;
    for (int k = 0; k < 4; k++) begin
      lane8_10[k] <= lane8[k];
    end
  end

  // ==========================================================================
  // Output: rounding, Round2(., 1) of 8x8 column outputs
  // ==========================================================================

  // Lane selects, one copy per lane. The +1 of Round2(., 1) joined the
  // 8-point lane in stage 9, and only the shift is left here.
  logic   use4 [4];
  logic   halve [4];
  value_t four_value;
  value_t eight_total;
  value_t eight_value;
  value_t lane_value [4];
  tag_t   next_tag;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      use4[k] <= valid4_3;
      halve[k] <= control_9.halve;
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      four_value = resolve(tree_lane[k]);
      eight_total = resolve(lane8_10[k]);
      eight_value = halve[k] ? eight_total >>> 1 : eight_total;
      lane_value[k] = use4[k] ? four_value : eight_value;
    end

    if (valid4_4) begin
      next_tag = tag4_4;
      next_tag.part = 2'd0;
      next_tag.last = tag4_4.index == 3'd3;
    end else begin
      next_tag = tag_10;
      next_tag.part = {1'b0, part_10};
      next_tag.last = tag_10.index == 3'd7 && part_10;
    end
  end

  value_t out_value [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid4_4 || valid8_10;
    end
  end

  always_ff @(posedge clk) begin
    out_tag <= next_tag;
    for (int k = 0; k < 4; k++) begin
      out_value[k] <= lane_value[k];
    end
  end

  for (genvar k = 0; k < LANES; k++) begin : g_out
    assign out_data[k] = 18'(out_value[k]);
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // The lanes above are wired for four outputs a cycle
  if (LANES != 4) begin : g_lanes_check
    $error("txs_fwd_txfm supports LANES = 4 only");
  end

  if (FWD_DEPTH4 != 5) begin : g_depth4_check
    $error("txs_fwd_txfm has a 4-point path of depth 5");
  end

  if (FWD_DEPTH8 != 11) begin : g_depth8_check
    $error("txs_fwd_txfm has an 8-point path of depth 11");
  end

  // Issue rules kept by the schedule
  always_ff @(posedge clk) begin
    // This flag drives nothing and exists in simulation only. It keeps the
    // checks off until the first reset, because the state before it is random.
    static bit reset_seen = 1'b0;

    if (reset_seen && !rst) begin
      assert (!(valid8_1 && issue_valid))
        else $error("8-point vector not followed by an idle issue cycle");
      assert (!(valid4_4 && valid8_10))
        else $error("4-point and 8-point results meet at the output");
    end
    reset_seen <= reset_seen | rst;
  end

endmodule
