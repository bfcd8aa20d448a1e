// ============================================================================
// txs_inv_txfm.sv : dequantizer and shared 1-D inverse engine
// ============================================================================

module txs_inv_txfm
  import txs_pkg::*;
(
  input  logic               clk,
  input  logic               rst,

  // Level stream
  input  logic               q_valid,
  input  tag_t               q_tag,
  input  logic signed [15:0] q_level [LANES],

  // Working configuration
  input  logic [15:0]        dq_dc,
  input  logic [15:0]        dq_ac,

  // Column pass issue
  input  logic               col_valid,
  input  tag_t               col_tag,

  // Transpose read
  output logic [2:0]         itr_rd_bank,
  output logic               itr_rd_size8,
  output logic [2:0]         itr_rd_index,
  input  logic signed [15:0] itr_rd_col [8],

  // Row and column pass outputs
  output logic               out_valid,
  output tag_t               out_tag,
  output logic signed [16:0] out_data [LANES]
);

  // The engine below has fixed stages: the 4-point kernels leave after stage
  // 4 and the 8-point kernels after stage 8.
  if (DEQ_DEPTH != 2 || INV_DEPTH4 != 6 || INV_DEPTH8 != 9) begin : g_depth_check
    $error("txs_inv_txfm is built for DEQ_DEPTH = 2, INV_DEPTH4 = 6 and INV_DEPTH8 = 9");
  end

  // Engine kernel, one-hot so that every select is one flop
  typedef struct packed {
    logic dct4;
    logic dct8;
    logic adst4;
    logic adst8;
    logic id4;
    logic id8;
  } kind_t;

  // Rotation constants, AV1 cos128 and sinpi tables
  localparam int C12 = 3920;
  localparam int S12 = 1189;
  localparam int C16 = 3784;
  localparam int S16 = 1567;
  localparam int C24 = 3406;
  localparam int S24 = 2276;
  localparam int C28 = 3166;
  localparam int S28 = 2598;
  localparam int C32 = 2896;
  localparam int C44 = 1931;
  localparam int S44 = 3612;
  localparam int C56 = 799;
  localparam int S56 = 4017;
  localparam int C60 = 401;
  localparam int S60 = 4076;
  localparam int SINPI1 = 1321;
  localparam int SINPI2 = 2482;
  localparam int SINPI3 = 3344;
  localparam int SINPI4 = 3803;
  localparam int SQRT2  = 5793;
  localparam int UNITY  = 4096;

  localparam int STAGES = 8;
  localparam int GROUPS = 4;

  // Products are kept as two carry-save rows between stages, so a stage
  // holds either the partial products and their 3:2 tree or one carry
  // propagate adder, never both.
  localparam int WIDTH = 30;
  localparam int ROWS  = 17;

  typedef logic signed [15:0] vector_t [8];
  typedef logic [WIDTH-1:0]   row_t;
  typedef row_t               rows_t [ROWS];

  typedef struct packed {
    row_t sum;
    row_t carry;
  } pair_t;

  // Radix-4 Booth digit of a 14-bit constant
  localparam int DIGITS = 7;

  typedef struct packed {
    logic negate;
    logic one;
    logic two;
  } digit_t;

  typedef digit_t digits_t [DIGITS];

  // ==========================================================================
  // Dequantizer stage 1: level times step, modulo 2^24, in carry-save form
  // ==========================================================================

  // The steps are static within a block; one copy per lane keeps each flop's
  // fanout to one multiplier.
  logic [15:0] lane_dq_dc;
  logic [15:0] lane_dq_ac [LANES];

  always_ff @(posedge clk) begin
    lane_dq_dc <= dq_dc;
    for (int j = 0; j < LANES; j++) begin
      lane_dq_ac[j] <= dq_ac;
    end
  end

  // The low 24 bits of the signed product level x step are enough: for a
  // negative level they are 2^24 minus the masked magnitude product. Levels
  // come from the quantizer, so they fit in 13 bits.
  logic        deq1_valid;
  tag_t        deq1_tag;
  logic [23:0] deq1_sum      [LANES];
  logic [23:0] deq1_carry    [LANES];
  logic        deq1_negative [LANES];

  logic        q_dc_beat;

  assign q_dc_beat = q_tag.index == 3'd0 && q_tag.part == 2'd0;

  always_ff @(posedge clk) begin
    deq1_tag <= q_tag;
    for (int j = 0; j < LANES; j++) begin
      logic [15:0] step;
      pair_t       product;

      step    = (j == 0 && q_dc_beat) ? lane_dq_dc : lane_dq_ac[j];
      product = reduce(product_rows(18'(step), 14'($signed(q_level[j][12:0]))), 8);
      deq1_sum[j]      <= product.sum[23:0];
      deq1_carry[j]    <= product.carry[23:0];
      deq1_negative[j] <= q_level[j][12];
    end
  end

  // ==========================================================================
  // Dequantizer stage 2: mask and clip to 16 bits
  // ==========================================================================

  logic               deq_valid;
  tag_t               deq_tag;
  logic signed [15:0] deq_value [LANES];

  always_ff @(posedge clk) begin
    deq_tag <= deq1_tag;
    for (int j = 0; j < LANES; j++) begin
      logic [23:0] masked;

      masked = deq1_sum[j] + deq1_carry[j];
      if (!deq1_negative[j]) begin
        deq_value[j] <= masked[23:15] == 9'd0 ? masked[15:0] : 16'sh7FFF;
      end else if (masked == 24'd0 || masked[23:15] == 9'h1FF) begin
        deq_value[j] <= masked[15:0];
      end else begin
        deq_value[j] <= 16'sh8000;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      deq1_valid <= 1'b0;
      deq_valid  <= 1'b0;
    end else begin
      deq1_valid <= q_valid;
      deq_valid  <= deq1_valid;
    end
  end

  // ==========================================================================
  // Row assembly and issue
  // ==========================================================================

  // A row is issued in the cycle its last part leaves the dequantizer; the
  // earlier parts wait in the assembly register. The issue select and the
  // row kernel are registered a cycle early, one select copy per group.
  logic               row_issue;
  logic               row_select [GROUPS];
  kind_t              row_kind;
  logic               row_last_part;
  logic signed [15:0] assembly [8 - LANES];
  vector_t            row_vector;
  vector_t            column_vector;
  vector_t            row_order;
  vector_t            column_order;
  kind_t              column_kind;
  logic               issue_valid;
  tag_t               issue_tag;
  kind_t              issue_kind;

  assign row_last_part = deq1_tag.part == (deq1_tag.size8 ? 2'(PARTS8 - 1) : 2'(PARTS4 - 1));

  always_ff @(posedge clk) begin
    if (rst) begin
      row_issue <= 1'b0;
      for (int g = 0; g < GROUPS; g++) begin
        row_select[g] <= 1'b0;
      end
    end else begin
      row_issue <= deq1_valid && row_last_part;
      for (int g = 0; g < GROUPS; g++) begin
        row_select[g] <= deq1_valid && row_last_part;
      end
    end
  end

  always_ff @(posedge clk) begin
    row_kind <= engine_kind(row_kernel(deq1_tag.ttype), deq1_tag.size8);
    for (int i = 0; i < 8 - LANES; i++) begin
      if (deq_valid && !row_issue && deq_tag.part == 2'(i / LANES)) begin
        assembly[i] <= deq_value[i % LANES];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      if (i >= 4 && !deq_tag.size8) begin
        row_vector[i] = '0;
      end else if (deq_tag.part == 2'(i / LANES)) begin
        row_vector[i] = deq_value[i % LANES];
      end else begin
        row_vector[i] = assembly[i % (8 - LANES)];
      end
    end
  end

  // Transpose read for the column pass
  assign itr_rd_bank  = col_tag.bank;
  assign itr_rd_size8 = col_tag.size8;
  assign itr_rd_index = col_tag.index;

  assign column_kind = engine_kind(column_kernel(col_tag.ttype), col_tag.size8);

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      column_vector[i] = (i >= 4 && !col_tag.size8) ? 16'sd0 : itr_rd_col[i];
    end
  end

  assign row_order    = input_order(row_kind, row_vector);
  assign column_order = input_order(column_kind, column_vector);
  assign issue_valid  = row_issue || col_valid;
  assign issue_tag    = row_issue ? deq_tag : col_tag;
  assign issue_kind   = row_issue ? row_kind : column_kind;

  // Row issues are fixed by the forward schedule and column issues come from
  // the sequencer, which must keep them apart.
  always_ff @(posedge clk) begin
    // This flag drives nothing and exists in simulation only. It keeps the
    // checks off until the first reset, because the state before it is random.
    static bit reset_seen = 1'b0;

    if (reset_seen && !rst) begin
      assert (!(row_issue && col_valid))
        else $error("inverse row and column issue in one cycle");
      for (int j = 0; j < LANES; j++) begin
        assert (!q_valid || (q_level[j] >= -16'sd4095 && q_level[j] <= 16'sd4095))
          else $error("level outside the quantizer range");
      end
    end
    reset_seen <= reset_seen | rst;
  end

  // ==========================================================================
  // Engine control pipeline
  // ==========================================================================

  // The kernel and pass are kept once per group of two lanes, so that no
  // flop drives the selects of more than two lanes.
  logic  stage_valid [STAGES];
  tag_t  stage_tag   [STAGES];
  kind_t stage_kind  [STAGES][GROUPS];
  logic  stage_row   [STAGES][GROUPS];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < STAGES; s++) begin
        stage_valid[s] <= 1'b0;
      end
    end else begin
      stage_valid[0] <= issue_valid;
      for (int s = 1; s < 5; s++) begin
        stage_valid[s] <= stage_valid[s - 1];
      end
      stage_valid[5] <= stage_valid[4] && (stage_kind[4][0].dct8 || stage_kind[4][0].adst8 || stage_kind[4][0].id8);
      for (int s = 6; s < STAGES; s++) begin
        stage_valid[s] <= stage_valid[s - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_tag[0] <= issue_tag;
    for (int g = 0; g < GROUPS; g++) begin
      stage_kind[0][g] <= issue_kind;
      stage_row[0][g]  <= row_issue;
    end
    for (int s = 1; s < STAGES; s++) begin
      stage_tag[s] <= stage_tag[s - 1];
      for (int g = 0; g < GROUPS; g++) begin
        stage_kind[s][g] <= stage_kind[s - 1][g];
        stage_row[s][g]  <= stage_row[s - 1][g];
      end
    end
  end

  // ==========================================================================
  // Stage 0: input order
  // ==========================================================================

  // Rotator g works on lanes 2g and 2g+1, so each kernel's butterfly pairs
  // are placed side by side here. The rotation constants are looked up and
  // Booth coded now, so stage 1 starts from registered digits.
  vector_t lane0;
  digits_t digits0 [GROUPS][4];

  always_ff @(posedge clk) begin
    for (int j = 0; j < 8; j++) begin
      lane0[j] <= row_select[j / 2] ? row_order[j] : column_order[j];
    end
    for (int g = 0; g < GROUPS; g++) begin
      for (int k = 0; k < 4; k++) begin
        digits0[g][k] <= kind_digits(issue_kind, 2'(g), 2'(k));
      end
    end
  end

  // ==========================================================================
  // Stage 1: first rotations, partial products and 3:2 trees
  // ==========================================================================

  // Rotator g gives u = a K0 + b K1 and w = a K2 + b K3 on lanes a = 2g and
  // b = 2g+1, each with the Round2 offset 2048. The 4-point ADST adds
  // rotators 2 and 3 to rotators 0 and 1, so only the first pair carries it.
  pair_t rotation1    [GROUPS][2];
  logic  merge_select [2][2];

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      for (int k = 0; k < 2; k++) begin
        row_t offset;

        offset = (g >= 2 && stage_kind[0][g].adst4) ? '0 : WIDTH'(2048);
        rotation1[g][k] <= digit_sum(lane0[2 * g], digits0[g][2 * k], lane0[2 * g + 1], digits0[g][2 * k + 1],
                                     offset);
      end
    end
    for (int g = 0; g < 2; g++) begin
      for (int k = 0; k < 2; k++) begin
        merge_select[g][k] <= stage_kind[0][g].adst4;
      end
    end
  end

  // ==========================================================================
  // Stage 2, 4-point: ADST4 merge and carry out of the rounded bits
  // ==========================================================================

  // The 4-point ADST adds the sums of rotators g and g+2. Only the carry out
  // of the 12 bits that Round2 drops is kept, beside the upper halves. The
  // 4-point kernels use lanes 0 to 3 from here on.
  logic [17:0] upper_sum2   [4];
  logic [17:0] upper_carry2 [4];
  logic        lower_carry2 [4];

  always_ff @(posedge clk) begin
    for (int g = 0; g < 2; g++) begin
      for (int k = 0; k < 2; k++) begin
        rows_t       rows;
        pair_t       total;
        logic [12:0] lower;

        rows    = '{default: '0};
        rows[0] = rotation1[g][k].sum;
        rows[1] = rotation1[g][k].carry;
        if (merge_select[g][k]) begin
          rows[2] = rotation1[g + 2][k].sum;
          rows[3] = rotation1[g + 2][k].carry;
        end
        total = reduce(rows, 4);
        lower = 13'(total.sum[11:0]) + 13'(total.carry[11:0]);
        upper_sum2[2 * g + k]   <= total.sum[29:12];
        upper_carry2[2 * g + k] <= total.carry[29:12];
        lower_carry2[2 * g + k] <= lower[12];
      end
    end
  end

  // ==========================================================================
  // Stage 3, 4-point: carry propagation of the upper halves
  // ==========================================================================

  logic signed [17:0] lane3    [4];
  logic               use_dct3 [4];

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      lane3[j]    <= upper_sum2[j] + upper_carry2[j] + 18'(lower_carry2[j]);
      use_dct3[j] <= stage_kind[2][j / 2].dct4;
    end
  end

  // ==========================================================================
  // Stage 4, 4-point: Hadamard sums
  // ==========================================================================

  // The DCT4 adds or subtracts the partner lane; the ADST4 and identity
  // kernels pass their own value. The column Round2 by 4 is formed beside
  // the sum.
  localparam int DCT_FIRST  [4] = '{0, 1, 1, 0};
  localparam int DCT_SECOND [4] = '{3, 2, 2, 3};

  logic signed [18:0] sum4        [4];
  logic signed [16:0] rounded4    [4];
  logic               column_dct4 [2];

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      logic signed [18:0] first;
      logic signed [18:0] second;
      logic               subtract;
      logic signed [18:0] operand;
      logic signed [18:0] increment;

      if (use_dct3[j]) begin
        first    = 19'(lane3[DCT_FIRST[j]]);
        second   = 19'(lane3[DCT_SECOND[j]]);
        subtract = j >= 2;
      end else begin
        first    = 19'(lane3[j]);
        second   = '0;
        subtract = 1'b0;
      end
      operand   = second ^ {19{subtract}};
      increment = subtract ? 19'sd1 : 19'sd0;
      sum4[j]     <= first + operand + increment;
      rounded4[j] <= 17'((first + operand + increment + 19'sd8) >>> 4);
    end
    for (int g = 0; g < 2; g++) begin
      column_dct4[g] <= stage_kind[3][g].dct4 && !stage_row[3][g];
    end
  end

  // 4-point row outputs are clamped for the column pass (rowShift is 0); a
  // column output is Round2 by 4 of the kernel output, which is the clamped
  // Hadamard sum only for the DCT.
  logic signed [16:0] final4 [4];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      if (stage_row[4][j / 2]) begin
        final4[j] = 17'(clamp16(sum4[j]));
      end else if (column_dct4[j / 2] && sum4[j] > 19'sd32767) begin
        final4[j] = 17'sd2048;
      end else if (column_dct4[j / 2] && sum4[j] < -19'sd32768) begin
        final4[j] = -17'sd2048;
      end else begin
        final4[j] = rounded4[j];
      end
    end
  end

  // ==========================================================================
  // Stage 2, 8-point: carry propagation and Round2 by 12
  // ==========================================================================

  // The 8-point kernels need no ADST4 merge, so they round the first
  // rotations here with one adder per lane and skip the 4-point stages.
  logic signed [17:0] rounded2 [8];

  always_ff @(posedge clk) begin
    for (int j = 0; j < 8; j++) begin
      logic signed [29:0] value;

      value = rotation1[j / 2][j % 2].sum + rotation1[j / 2][j % 2].carry;
      rounded2[j] <= 18'(value >>> 12);
    end
  end

  // ==========================================================================
  // Stage 3, 8-point: first Hadamard sums and clamps
  // ==========================================================================

  // Every Hadamard sum of the AV1 process is clamped to 16 bits (r = 16 in
  // both passes at 8-bit depth). The identity kernel passes its lanes.
  logic signed [15:0] hadamard3 [8];

  always_ff @(posedge clk) begin
    for (int j = 0; j < 8; j++) begin
      logic signed [18:0] adst;
      logic signed [18:0] dct;

      case (j)
        0:       adst = 19'(rounded2[0]) + 19'(rounded2[4]);
        1:       adst = 19'(rounded2[1]) + 19'(rounded2[5]);
        2:       adst = 19'(rounded2[2]) + 19'(rounded2[6]);
        3:       adst = 19'(rounded2[3]) + 19'(rounded2[7]);
        4:       adst = 19'(rounded2[0]) - 19'(rounded2[4]);
        5:       adst = 19'(rounded2[1]) - 19'(rounded2[5]);
        6:       adst = 19'(rounded2[3]) - 19'(rounded2[7]);
        default: adst = 19'(rounded2[2]) - 19'(rounded2[6]);
      endcase
      case (j)
        0:       dct = 19'(rounded2[0]) + 19'(rounded2[3]);
        1:       dct = 19'(rounded2[1]) + 19'(rounded2[2]);
        2:       dct = 19'(rounded2[1]) - 19'(rounded2[2]);
        3:       dct = 19'(rounded2[0]) - 19'(rounded2[3]);
        4:       dct = 19'(rounded2[4]) + 19'(rounded2[6]);
        5:       dct = 19'(rounded2[5]) + 19'(rounded2[7]);
        6:       dct = 19'(rounded2[5]) - 19'(rounded2[7]);
        default: dct = 19'(rounded2[4]) - 19'(rounded2[6]);
      endcase
      if (stage_kind[2][j / 2].adst8) begin
        hadamard3[j] <= clamp16(adst);
      end else if (stage_kind[2][j / 2].dct8) begin
        hadamard3[j] <= clamp16(dct);
      end else begin
        hadamard3[j] <= clamp16(19'(rounded2[j]));
      end
    end
  end

  // ==========================================================================
  // Stage 4, 8-point: second rotations, partial products and 3:2 trees
  // ==========================================================================

  // ADST8: B(4, 5, 48, 1) on T4, T5 in lanes 4, 5 and B(7, 6, 16, 1) on T7,
  // T6 in lanes 6, 7. DCT8: B(6, 5, 32, 1) on T6, T5 in lanes 6, 7.
  logic signed [15:0] lane4     [8];
  pair_t              rotation4 [4];

  always_ff @(posedge clk) begin
    logic dct;

    dct = stage_kind[3][3].dct8;
    lane4 <= hadamard3;
    rotation4[0] <= product_sum(hadamard3[4], 14'(C16), hadamard3[5], 14'(S16), WIDTH'(2048));
    rotation4[1] <= product_sum(hadamard3[4], 14'(S16), hadamard3[5], -14'(C16), WIDTH'(2048));
    rotation4[2] <= product_sum(hadamard3[6], dct ? 14'(C32) : 14'(S16), hadamard3[7], dct ? 14'(C32) : 14'(C16),
                                WIDTH'(2048));
    rotation4[3] <= product_sum(hadamard3[6], dct ? 14'(C32) : 14'(C16), hadamard3[7], dct ? -14'(C32) : -14'(S16),
                                WIDTH'(2048));
  end

  // ==========================================================================
  // Stage 5, 8-point: carry propagation and Round2 by 12
  // ==========================================================================

  logic signed [16:0] lane5 [8];

  always_ff @(posedge clk) begin
    for (int j = 0; j < 8; j++) begin
      logic signed [29:0] value;

      value = rotation4[j % 4].sum + rotation4[j % 4].carry;
      if (j >= 6 && (stage_kind[4][j / 2].adst8 || stage_kind[4][j / 2].dct8)) begin
        lane5[j] <= 17'(value >>> 12);
      end else if (j >= 4 && stage_kind[4][j / 2].adst8) begin
        lane5[j] <= 17'(value >>> 12);
      end else begin
        lane5[j] <= 17'(lane4[j]);
      end
    end
  end

  // ==========================================================================
  // Stage 6, 8-point: second ADST Hadamard sums, last DCT Hadamard sums
  // ==========================================================================

  // ADST8 lanes hold T0, T1, T2, T3, T4, T5, T7, T6 and leave in order T0 to
  // T7. DCT8 lanes hold T0, T1, T2, T3, T4, T7, T6, T5 and leave as the
  // outputs 0 to 7.
  logic signed [15:0] lane6 [8];

  always_ff @(posedge clk) begin
    for (int j = 0; j < 8; j++) begin
      logic signed [18:0] adst;
      logic signed [18:0] dct;

      case (j)
        0:       adst = 19'(lane5[0]) + 19'(lane5[2]);
        1:       adst = 19'(lane5[1]) + 19'(lane5[3]);
        2:       adst = 19'(lane5[0]) - 19'(lane5[2]);
        3:       adst = 19'(lane5[1]) - 19'(lane5[3]);
        4:       adst = 19'(lane5[4]) + 19'(lane5[7]);
        5:       adst = 19'(lane5[5]) + 19'(lane5[6]);
        6:       adst = 19'(lane5[4]) - 19'(lane5[7]);
        default: adst = 19'(lane5[5]) - 19'(lane5[6]);
      endcase
      case (j)
        0:       dct = 19'(lane5[0]) + 19'(lane5[5]);
        1:       dct = 19'(lane5[1]) + 19'(lane5[6]);
        2:       dct = 19'(lane5[2]) + 19'(lane5[7]);
        3:       dct = 19'(lane5[3]) + 19'(lane5[4]);
        4:       dct = 19'(lane5[3]) - 19'(lane5[4]);
        5:       dct = 19'(lane5[2]) - 19'(lane5[7]);
        6:       dct = 19'(lane5[1]) - 19'(lane5[6]);
        default: dct = 19'(lane5[0]) - 19'(lane5[5]);
      endcase
      if (stage_kind[5][j / 2].adst8) begin
        lane6[j] <= clamp16(adst);
      end else if (stage_kind[5][j / 2].dct8) begin
        lane6[j] <= clamp16(dct);
      end else begin
        lane6[j] <= lane5[j][15:0];
      end
    end
  end

  // ==========================================================================
  // Stage 7, 8-point: rotations by pi/4, ADST output order and negation
  // ==========================================================================

  // ADST8 outputs 2 to 5 come from B(2, 3, 32, 1) and B(6, 7, 32, 1). Their
  // rows carry the Round2 offset of the rotation and of the final shift,
  // since Round2(Round2(x, 12), s) is Round2(x, 12 + s); a negated output
  // -Round2(x, 12) uses the offset 2047 on -x.
  logic signed [17:0] lane7     [8];
  pair_t              rotation7 [4];

  always_ff @(posedge clk) begin
    row_t positive;
    row_t negative;

    positive = stage_row[6][1] ? WIDTH'(2048 + 4096) : WIDTH'(2048 + 32768);
    negative = stage_row[6][1] ? WIDTH'(2047 + 4096) : WIDTH'(2047 + 32768);
    rotation7[0] <= product_sum(lane6[6], 14'(C32), lane6[7], 14'(C32), positive);
    rotation7[1] <= product_sum(lane6[2], -14'(C32), lane6[3], -14'(C32), negative);
    rotation7[2] <= product_sum(lane6[2], 14'(C32), lane6[3], -14'(C32), positive);
    rotation7[3] <= product_sum(lane6[6], -14'(C32), lane6[7], 14'(C32), negative);

    for (int j = 0; j < 8; j++) begin
      if (stage_kind[6][j / 2].adst8) begin
        case (j)
          0:       lane7[j] <= 18'(lane6[0]);
          1:       lane7[j] <= -18'(lane6[4]);
          6:       lane7[j] <= 18'(lane6[5]);
          default: lane7[j] <= -18'(lane6[1]);
        endcase
      end else if (stage_kind[6][j / 2].id8) begin
        lane7[j] <= 18'(lane6[j]) <<< 1;
      end else begin
        lane7[j] <= 18'(lane6[j]);
      end
    end
  end

  // ==========================================================================
  // Stage 8, 8-point: row shift or column Round2
  // ==========================================================================

  // Row outputs of every 8-point kernel already fit in 16 bits after Round2
  // by 1, so the clamp between the passes never acts here.
  logic signed [16:0] final8 [8];

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      logic signed [29:0] rotated;
      logic signed [16:0] row_value;
      logic signed [16:0] column_value;

      rotated      = rotation7[(j + 2) % 4].sum + rotation7[(j + 2) % 4].carry;
      row_value    = 17'((lane7[j] + 18'sd1) >>> 1);
      column_value = 17'((lane7[j] + 18'sd8) >>> 4);
      if (j >= 2 && j < 6 && stage_kind[7][j / 2].adst8) begin
        final8[j] = stage_row[7][j / 2] ? 17'(rotated >>> 13) : 17'(rotated >>> 16);
      end else begin
        final8[j] = stage_row[7][j / 2] ? row_value : column_value;
      end
    end
  end

  // ==========================================================================
  // Output beats
  // ==========================================================================

  // A finished vector leaves as consecutive parts; the later parts wait in
  // the pending register.
  logic               done4;
  logic               done8;
  logic signed [16:0] pending [8 - LANES];
  logic [1:0]         pending_parts;

  assign done4 = stage_valid[4] && (stage_kind[4][0].dct4 || stage_kind[4][0].adst4 || stage_kind[4][0].id4);
  assign done8 = stage_valid[7];

  always_ff @(posedge clk) begin
    if (done8) begin
      out_tag <= beat_tag(stage_tag[7], 2'd0);
      for (int j = 0; j < 8; j++) begin
        if (j < LANES) begin
          out_data[j % LANES] <= final8[j];
        end else begin
          pending[j - LANES] <= final8[j];
        end
      end
    end else if (done4) begin
      out_tag <= beat_tag(stage_tag[4], 2'd0);
      for (int j = 0; j < 4; j++) begin
        if (j < LANES) begin
          out_data[j % LANES] <= final4[j];
        end else begin
          pending[j - LANES] <= final4[j];
        end
      end
    end else if (pending_parts != 2'd0) begin
      out_tag <= beat_tag(out_tag, out_tag.part + 2'd1);
      for (int j = 0; j < 8 - LANES; j++) begin
        if (j < LANES) begin
          out_data[j % LANES] <= pending[j];
        end else begin
          pending[j - LANES] <= pending[j];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid     <= 1'b0;
      pending_parts <= '0;
    end else begin
      out_valid <= done8 || done4 || pending_parts != 2'd0;
      if (done8) begin
        pending_parts <= 2'(PARTS8 - 1);
      end else if (done4) begin
        pending_parts <= 2'(PARTS4 - 1);
      end else if (pending_parts != 2'd0) begin
        pending_parts <= pending_parts - 2'd1;
      end
    end
  end

  // The schedule reserves the engine output slots
  always_ff @(posedge clk) begin
    // Checks from the first reset
    static bit reset_seen = 1'b0;

    if (reset_seen && !rst) begin
      assert (!(done8 && done4) && !((done8 || done4) && pending_parts != 2'd0))
        else $error("inverse engine output beats collide");
    end
    reset_seen <= reset_seen | rst;
  end

  // ==========================================================================
  // Functions
  // ==========================================================================

  function automatic kind_t engine_kind(input logic [1:0] kernel, input logic size8);
    engine_kind       = '0;
    engine_kind.dct4  = kernel != KERNEL_ADST && kernel != KERNEL_ID && !size8;
    engine_kind.dct8  = kernel != KERNEL_ADST && kernel != KERNEL_ID && size8;
    engine_kind.adst4 = kernel == KERNEL_ADST && !size8;
    engine_kind.adst8 = kernel == KERNEL_ADST && size8;
    engine_kind.id4   = kernel == KERNEL_ID && !size8;
    engine_kind.id8   = kernel == KERNEL_ID && size8;
  endfunction

  // Lane order at the rotator inputs: DCT bit reversal with T4, T7, T5, T6 in
  // lanes 4 to 7, the ADST8 input permutation, and the 4-point ADST inputs
  // paired as (x0, x2), (x0, x2), (x1, x3), (x3, x1).
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic vector_t input_order(input kind_t kind, input vector_t x);
    int order [8];

    if (kind.dct8) begin
      order = '{0, 4, 2, 6, 1, 7, 5, 3};
    end else if (kind.dct4) begin
      order = '{0, 2, 1, 3, 4, 5, 6, 7};
    end else if (kind.adst8) begin
      order = '{7, 0, 5, 2, 3, 4, 1, 6};
    end else if (kind.adst4) begin
      order = '{0, 2, 0, 2, 1, 3, 3, 1};
    end else begin
      order = '{0, 1, 2, 3, 4, 5, 6, 7};
    end
    for (int j = 0; j < 8; j++) begin
      input_order[j] = x[order[j]];
    end
  endfunction

  // Constant k of rotator g: u = a K0 + b K1, w = a K2 + b K3. Flipped
  // rotations are written with u and w already exchanged.
  function automatic logic signed [13:0] rotator_constant(input kind_t kind, input logic [1:0] g,
                                                          input logic [1:0] k);
  /* verilator lint_on UNUSEDSIGNAL */
    int table4 [4];

    if (kind.dct4 || kind.dct8) begin
      case (g)
        2'd0:    table4 = '{C32, C32, C32, -C32};
        2'd1:    table4 = '{S16, -C16, C16, S16};
        2'd2:    table4 = '{C56, -S56, S56, C56};
        default: table4 = '{C24, -S24, S24, C24};
      endcase
    end else if (kind.adst8) begin
      case (g)
        2'd0:    table4 = '{S60, C60, C60, -S60};
        2'd1:    table4 = '{S44, C44, C44, -S44};
        2'd2:    table4 = '{S28, C28, C28, -S28};
        default: table4 = '{S12, C12, C12, -S12};
      endcase
    end else if (kind.adst4) begin
      case (g)
        2'd0:    table4 = '{SINPI1, SINPI4, SINPI2, -SINPI1};
        2'd1:    table4 = '{SINPI3, -SINPI3, SINPI4, SINPI2};
        2'd2:    table4 = '{SINPI3, SINPI2, SINPI3, -SINPI4};
        default: table4 = '{SINPI3, 0, -SINPI1, -SINPI3};
      endcase
    end else if (kind.id4) begin
      if (!g[1]) begin
        table4 = '{SQRT2, 0, 0, SQRT2};
      end else begin
        table4 = '{0, 0, 0, 0};
      end
    end else begin
      table4 = '{UNITY, 0, 0, UNITY};
    end
    rotator_constant = 14'(table4[k]);
  endfunction

  // Radix-4 Booth digits of a 14-bit y: digit i selects x or 2x, and a
  // negative digit inverts its row.
  function automatic digits_t booth_digits(input logic signed [13:0] y);
    for (int i = 0; i < DIGITS; i++) begin
      logic high;
      logic middle;
      logic low;

      high   = y[2 * i + 1];
      middle = y[2 * i];
      low    = i == 0 ? 1'b0 : y[2 * i - 1];
      booth_digits[i].negate = high;
      booth_digits[i].one    = middle != low;
      booth_digits[i].two    = middle == low && high != middle;
    end
  endfunction

  // Digits of rotator g, constant k as an AND-OR over the one-hot kernel.
  // A priority select over the kernels would lengthen the path from the
  // column issue, which reaches every digit flop.
  function automatic digits_t kind_digits(input kind_t kind, input logic [1:0] g, input logic [1:0] k);
    for (int i = 0; i < DIGITS; i++) begin
      kind_digits[i] = '0;
    end
    for (int b = 0; b < $bits(kind_t); b++) begin
      digits_t digits;

      digits = booth_digits(rotator_constant(kind_t'($bits(kind_t)'(1) << b), g, k));
      for (int i = 0; i < DIGITS; i++) begin
        kind_digits[i] = kind_digits[i] | (digits[i] & {3{kind[b]}});
      end
    end
  endfunction

  // Partial products of x times its Booth digits. The +1 that completes each
  // negation is collected in the last row.
  function automatic rows_t digit_rows(input logic signed [17:0] x, input digits_t digits);
    row_t correction;

    digit_rows = '{default: '0};
    correction = '0;
    for (int i = 0; i < DIGITS; i++) begin
      row_t magnitude;

      if (digits[i].one) begin
        magnitude = WIDTH'(x);
      end else if (digits[i].two) begin
        magnitude = WIDTH'(x) <<< 1;
      end else begin
        magnitude = '0;
      end
      digit_rows[i]     = (magnitude ^ {WIDTH{digits[i].negate}}) << (2 * i);
      correction[2 * i] = digits[i].negate;
    end
    digit_rows[DIGITS] = correction;
  endfunction

  function automatic rows_t product_rows(input logic signed [17:0] x, input logic signed [13:0] y);
    product_rows = digit_rows(x, booth_digits(y));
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

  // a da + b db + offset as a carry-save pair, from the Booth digits
  function automatic pair_t digit_sum(input logic signed [15:0] a, input digits_t da,
                                      input logic signed [15:0] b, input digits_t db,
                                      input row_t offset);
    rows_t rows;
    rows_t rows_a;
    rows_t rows_b;

    rows_a = digit_rows(18'(a), da);
    rows_b = digit_rows(18'(b), db);
    rows   = '{default: '0};
    for (int i = 0; i < 8; i++) begin
      rows[i]     = rows_a[i];
      rows[i + 8] = rows_b[i];
    end
    rows[16]  = offset;
    digit_sum = reduce(rows, 17);
  endfunction

  function automatic pair_t product_sum(input logic signed [15:0] a, input logic signed [13:0] ka,
                                        input logic signed [15:0] b, input logic signed [13:0] kb,
                                        input row_t offset);
    product_sum = digit_sum(a, booth_digits(ka), b, booth_digits(kb), offset);
  endfunction

  function automatic logic signed [15:0] clamp16(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      clamp16 = 16'sh7FFF;
    end else if (value < -19'sd32768) begin
      clamp16 = 16'sh8000;
    end else begin
      clamp16 = 16'(value);
    end
  endfunction

  function automatic tag_t beat_tag(input tag_t vector_tag, input logic [1:0] part);
    logic [1:0] last_part;

    last_part          = vector_tag.size8 ? 2'(PARTS8 - 1) : 2'(PARTS4 - 1);
    beat_tag           = vector_tag;
    beat_tag.part      = part;
    beat_tag.last      = vector_tag.index == (vector_tag.size8 ? 3'd7 : 3'd3) && part == last_part;
  endfunction

endmodule
