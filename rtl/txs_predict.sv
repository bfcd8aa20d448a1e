// ============================================================================
// txs_predict.sv : intra prediction, residual and neighbour buffers
// ============================================================================

module txs_predict
  import txs_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  // Block load
  input  logic               load,
  input  logic [511:0]       src_in,
  input  logic [1:0]         mode,
  input  logic               top_avail,
  input  logic               left_avail,

  // Top edge from the line buffer
  input  logic               top_valid,
  input  logic [63:0]        top_edge,

  // Block end
  input  logic               block_end,
  input  logic [511:0]       final_recon,

  // Leaf winners
  input  logic [511:0]       recon_block,

  // Prediction start
  input  logic               start,
  input  logic               start_size8,
  input  logic [1:0]         start_leaf,

  // Residual column read
  input  logic               res_rd_size8,
  input  logic [2:0]         res_rd_index,
  output logic signed [9:0]  res_col [8],

  // Buffers for reconstruction
  output logic [511:0]       pred8,
  output logic [127:0]       pred_leaf,
  output logic [511:0]       src_block
);

  // Per-sample prediction choice
  localparam logic [1:0] CHOICE_LEFT   = 2'd0;
  localparam logic [1:0] CHOICE_ABOVE  = 2'd1;
  localparam logic [1:0] CHOICE_CORNER = 2'd2;
  localparam logic [1:0] CHOICE_DC     = 2'd3;

  // ==========================================================================
  // Block state
  // ==========================================================================

  logic       load_clk;
  logic       top_clk;
  logic       end_clk;
  logic [1:0] block_mode;
  logic       block_top;
  logic       block_left;
  logic [7:0] top_sample [8];
  logic [7:0] left_sample [8];
  logic [7:0] corner_sample;

  txs_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gclk        (load_clk)
  );

  txs_clock_gate u_top_gate (
    .clk         (clk),
    .enable      (top_valid),
    .test_enable (scan_en),
    .gclk        (top_clk)
  );

  txs_clock_gate u_end_gate (
    .clk         (clk),
    .enable      (block_end),
    .test_enable (scan_en),
    .gclk        (end_clk)
  );

  always_ff @(posedge load_clk) begin
    src_block <= src_in;
    block_mode <= mode;
    block_top <= top_avail;
    block_left <= left_avail;
  end

  always_ff @(posedge top_clk) begin
    for (int j = 0; j < 8; j++) begin
      top_sample[j] <= top_edge[8 * j +: 8];
    end
  end

  // Next block's corner is this block's top edge sample 7
  always_ff @(posedge end_clk) begin
    for (int i = 0; i < 8; i++) begin
      left_sample[i] <= final_recon[8 * (8 * i + 7) +: 8];
    end
    corner_sample <= top_sample[7];
  end

  // ==========================================================================
  // Stage 0: neighbour selection and substitution
  // ==========================================================================

  logic [7:0] raw_above [8];
  logic [7:0] raw_left [8];
  logic [7:0] raw_corner;
  logic       raw_have_above;
  logic       raw_have_left;
  logic [7:0] sub_above [8];
  logic [7:0] sub_left [8];
  logic [7:0] sub_corner;
  logic [9:0] quarter_sum [4];
  logic [11:0] dc_round;
  logic [1:0] dc_shift;

  function automatic logic [7:0] recon_at(input int r, input int c);
    recon_at = recon_block[8 * (8 * r + c) +: 8];
  endfunction

  // Leaf sources
  always_comb begin
    raw_have_above = block_top;
    raw_have_left = block_left;
    raw_corner = corner_sample;
    for (int k = 0; k < 8; k++) begin
      raw_above[k] = top_sample[k];
      raw_left[k] = left_sample[k];
    end

    if (!start_size8) begin
      case (start_leaf)
        2'd1: begin
          raw_have_left = 1'b1;
          raw_corner = top_sample[3];
          for (int k = 0; k < 4; k++) begin
            raw_above[k] = top_sample[4 + k];
            raw_left[k] = recon_at(k, 3);
          end
        end
        2'd2: begin
          raw_have_above = 1'b1;
          raw_corner = left_sample[3];
          for (int k = 0; k < 4; k++) begin
            raw_above[k] = recon_at(3, k);
            raw_left[k] = left_sample[4 + k];
          end
        end
        2'd3: begin
          raw_have_above = 1'b1;
          raw_have_left = 1'b1;
          raw_corner = recon_at(3, 3);
          for (int k = 0; k < 4; k++) begin
            raw_above[k] = recon_at(3, 4 + k);
            raw_left[k] = recon_at(4 + k, 3);
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Missing edges as the AV1 specification, section 7.11.2
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      if (raw_have_above) begin
        sub_above[k] = raw_above[k];
      end else if (raw_have_left) begin
        sub_above[k] = raw_left[0];
      end else begin
        sub_above[k] = 8'd127;
      end

      if (raw_have_left) begin
        sub_left[k] = raw_left[k];
      end else if (raw_have_above) begin
        sub_left[k] = raw_above[0];
      end else begin
        sub_left[k] = 8'd129;
      end
    end

    if (raw_have_above && raw_have_left) begin
      sub_corner = raw_corner;
    end else if (raw_have_above) begin
      sub_corner = raw_above[0];
    end else if (raw_have_left) begin
      sub_corner = raw_left[0];
    end else begin
      sub_corner = 8'd128;
    end
  end

  // Quarter sums for DC_PRED, above 0..3, above 4..7, left 0..3, left 4..7.
  // DC_PRED masks a missing edge, so the sums skip the substitution.
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      quarter_sum[h] = (10'(raw_above[4 * h]) + 10'(raw_above[4 * h + 1]))
                       + (10'(raw_above[4 * h + 2]) + 10'(raw_above[4 * h + 3]));
      quarter_sum[2 + h] = (10'(raw_left[4 * h]) + 10'(raw_left[4 * h + 1]))
                           + (10'(raw_left[4 * h + 2]) + 10'(raw_left[4 * h + 3]));
    end
  end

  // DC_PRED rounding and shift. With neither edge every sum is masked, and
  // 512 >> 2 gives the value 128.
  always_comb begin
    case ({start_size8, raw_have_above, raw_have_left})
      3'b111: begin
        dc_round = 12'd8;
        dc_shift = 2'd2;
      end
      3'b110, 3'b101, 3'b011: begin
        dc_round = 12'd4;
        dc_shift = 2'd1;
      end
      3'b010, 3'b001: begin
        dc_round = 12'd2;
        dc_shift = 2'd0;
      end
      default: begin
        dc_round = 12'd512;
        dc_shift = 2'd0;
      end
    endcase
  end

  // Mode and corner reach every column or row, so they are kept in copies
  logic       s1_valid;
  logic       s1_size8;
  logic [1:0] s1_leaf;
  logic [1:0] s1_mode [2];
  logic       s1_have_above;
  logic       s1_have_left;
  logic [7:0] s1_above [8];
  logic [7:0] s1_left [8];
  logic [7:0] s1_corner [4];
  logic [9:0] s1_quarter_sum [4];
  logic [11:0] s1_dc_round;
  logic [1:0] s1_dc_shift;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= start;
    end
  end

  always_ff @(posedge clk) begin
    s1_size8 <= start_size8;
    s1_leaf <= start_leaf;
    s1_mode[0] <= block_mode;
    s1_mode[1] <= block_mode;
    s1_have_above <= raw_have_above;
    s1_have_left <= raw_have_left;
    for (int c = 0; c < 4; c++) begin
      s1_corner[c] <= sub_corner;
    end
    s1_dc_round <= dc_round;
    s1_dc_shift <= dc_shift;
    for (int k = 0; k < 8; k++) begin
      s1_above[k] <= sub_above[k];
      s1_left[k] <= sub_left[k];
    end
    for (int h = 0; h < 4; h++) begin
      s1_quarter_sum[h] <= quarter_sum[h];
    end
  end

  // ==========================================================================
  // Stage 1: DC sum and Paeth distances
  // ==========================================================================

  logic [9:0]         above_low_sum;
  logic [9:0]         above_high_sum;
  logic [9:0]         left_low_sum;
  logic [9:0]         left_high_sum;
  logic [11:0]        first_sum;
  logic [11:0]        first_carry;
  logic [11:0]        second_sum;
  logic [11:0]        second_carry;
  logic [11:0]        third_sum;
  logic [11:0]        third_carry;
  logic [11:0]        edge_sum;
  logic [8:0]         above_forward [8];
  logic [8:0]         above_backward [8];
  logic [8:0]         left_forward [8];
  logic [8:0]         left_backward [8];
  logic               above_negative [8];
  logic               left_negative [8];
  logic [7:0]         above_distance [8];
  logic [7:0]         left_distance [8];

  // DC_PRED sums, masked by size and availability
  always_comb begin
    above_low_sum = s1_quarter_sum[0];
    above_high_sum = s1_quarter_sum[1];
    left_low_sum = s1_quarter_sum[2];
    left_high_sum = s1_quarter_sum[3];

    if (!s1_size8) begin
      above_high_sum = '0;
      left_high_sum = '0;
    end
    if (!s1_have_above) begin
      above_low_sum = '0;
      above_high_sum = '0;
    end
    if (!s1_have_left) begin
      left_low_sum = '0;
      left_high_sum = '0;
    end
  end

  // Sum and rounding through 3:2 steps and one adder
  always_comb begin
    first_sum = 12'(above_low_sum) ^ 12'(above_high_sum) ^ 12'(left_low_sum);
    first_carry = 12'(majority(12'(above_low_sum), 12'(above_high_sum), 12'(left_low_sum)) << 1);
    second_sum = first_sum ^ first_carry ^ 12'(left_high_sum);
    second_carry = 12'(majority(first_sum, first_carry, 12'(left_high_sum)) << 1);
    third_sum = second_sum ^ second_carry ^ s1_dc_round;
    third_carry = 12'(majority(second_sum, second_carry, s1_dc_round) << 1);
    edge_sum = third_sum + third_carry;
  end

  // PAETH_PRED without the base. With p = above - corner and q = left - corner
  // the distances to left, above and corner are |p|, |q| and |p + q|. For p
  // and q of one sign |p + q| is the largest, so the nearer of left and above
  // wins. Otherwise |p + q| = ||p| - |q||, and the corner wins unless the
  // smaller of |p| and |q| is at most half the other. This gives the AV1 choice,
  // ties included, for every 8-bit input, with comparators instead of adders.
  // Each distance takes both differences at once and keeps the positive one.
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      above_forward[k] = {1'b0, s1_above[k]} - {1'b0, s1_corner[k / 4]};
      above_backward[k] = {1'b0, s1_corner[k / 4]} - {1'b0, s1_above[k]};
      left_forward[k] = {1'b0, s1_left[k]} - {1'b0, s1_corner[2 + k / 4]};
      left_backward[k] = {1'b0, s1_corner[2 + k / 4]} - {1'b0, s1_left[k]};
      above_negative[k] = above_forward[k][8];
      left_negative[k] = left_forward[k][8];
      above_distance[k] = above_negative[k] ? above_backward[k][7:0] : above_forward[k][7:0];
      left_distance[k] = left_negative[k] ? left_backward[k][7:0] : left_forward[k][7:0];
    end
  end

  // The DC sum, corner, mode, distances and quadrant select each reach many
  // sample muxes, so they are registered in copies to keep every register
  // under 32 loads.
  logic       s2_write8;
  logic       s2_write_leaf;
  logic [1:0] s2_mode [8];
  logic [7:0] s2_above [8];
  logic [7:0] s2_left [8];
  logic [7:0] s2_corner [8];
  logic [11:0] s2_edge_sum [2];
  logic [1:0] s2_dc_shift [2];
  logic [7:0] s2_above_distance [2][8];
  logic [7:0] s2_left_distance [2][8];
  logic       s2_above_negative [2][8];
  logic       s2_left_negative [2][8];
  logic [1:0] s2_quadrant [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_write8 <= 1'b0;
      s2_write_leaf <= 1'b0;
    end else begin
      s2_write8 <= s1_valid && s1_size8;
      s2_write_leaf <= s1_valid && !s1_size8;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      s2_mode[i] <= s1_mode[i / 4];
      s2_above[i] <= s1_above[i];
      s2_left[i] <= s1_left[i];
      s2_corner[i] <= s1_corner[i / 2];
      for (int h = 0; h < 2; h++) begin
        s2_above_distance[h][i] <= above_distance[i];
        s2_above_negative[h][i] <= above_negative[i];
        s2_left_distance[h][i] <= left_distance[i];
        s2_left_negative[h][i] <= left_negative[i];
      end
    end
    for (int h = 0; h < 2; h++) begin
      s2_edge_sum[h] <= edge_sum;
      s2_dc_shift[h] <= s1_dc_shift;
    end
    for (int i = 0; i < 4; i++) begin
      s2_quadrant[i] <= s1_size8 ? 2'd0 : s1_leaf;
    end
  end

  // ==========================================================================
  // Stage 2: DC value, per-sample choice and prediction
  // ==========================================================================

  logic [7:0] dc_value [8];
  logic [1:0] choice [8][8];
  logic [7:0] prediction [8][8];
  logic [7:0] leaf_source [4][4];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      case (s2_dc_shift[i / 4])
        2'd2:    dc_value[i] = s2_edge_sum[i / 4][11:4];
        2'd1:    dc_value[i] = s2_edge_sum[i / 4][10:3];
        default: dc_value[i] = s2_edge_sum[i / 4][9:2];
      endcase
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 8; j++) begin
        logic [7:0] above_distance_j;
        logic       above_negative_j;
        logic [7:0] left_distance_i;
        logic       left_negative_i;

        above_distance_j = s2_above_distance[i / 4][j];
        above_negative_j = s2_above_negative[i / 4][j];
        left_distance_i = s2_left_distance[j / 4][i];
        left_negative_i = s2_left_negative[j / 4][i];
        case (s2_mode[i])
          MODE_DC: begin
            choice[i][j] = CHOICE_DC;
          end
          MODE_V: begin
            choice[i][j] = CHOICE_ABOVE;
          end
          MODE_H: begin
            choice[i][j] = CHOICE_LEFT;
          end
          default: begin
            if (above_negative_j == left_negative_i) begin
              choice[i][j] = above_distance_j <= left_distance_i ? CHOICE_LEFT : CHOICE_ABOVE;
            end else if (above_distance_j <= left_distance_i) begin
              choice[i][j] = {above_distance_j, 1'b0} <= {1'b0, left_distance_i} ? CHOICE_LEFT : CHOICE_CORNER;
            end else begin
              choice[i][j] = {left_distance_i, 1'b0} <= {1'b0, above_distance_j} ? CHOICE_ABOVE : CHOICE_CORNER;
            end
          end
        endcase
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 8; j++) begin
        case (choice[i][j])
          CHOICE_LEFT:   prediction[i][j] = s2_left[i];
          CHOICE_ABOVE:  prediction[i][j] = s2_above[j];
          CHOICE_CORNER: prediction[i][j] = s2_corner[i];
          default:       prediction[i][j] = dc_value[i];
        endcase
      end
    end

    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        case (s2_quadrant[i])
          2'd1:    leaf_source[i][j] = src_block[8 * (8 * i + j + 4) +: 8];
          2'd2:    leaf_source[i][j] = src_block[8 * (8 * (i + 4) + j) +: 8];
          2'd3:    leaf_source[i][j] = src_block[8 * (8 * (i + 4) + j + 4) +: 8];
          default: leaf_source[i][j] = src_block[8 * (8 * i + j) +: 8];
        endcase
      end
    end
  end

  // ==========================================================================
  // Prediction buffers
  // ==========================================================================

  logic       buffer8_clk;
  logic       buffer_leaf_clk;
  logic [7:0] source_leaf [4][4];

  txs_clock_gate u_buffer8_gate (
    .clk         (clk),
    .enable      (s2_write8),
    .test_enable (scan_en),
    .gclk        (buffer8_clk)
  );

  txs_clock_gate u_buffer_leaf_gate (
    .clk         (clk),
    .enable      (s2_write_leaf),
    .test_enable (scan_en),
    .gclk        (buffer_leaf_clk)
  );

  always_ff @(posedge buffer8_clk) begin
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 8; j++) begin
        pred8[8 * (8 * i + j) +: 8] <= prediction[i][j];
      end
    end
  end

  always_ff @(posedge buffer_leaf_clk) begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        source_leaf[i][j] <= leaf_source[i][j];
        pred_leaf[8 * (4 * i + j) +: 8] <= prediction[i][j];
      end
    end
  end

  // ==========================================================================
  // Residual column read
  // ==========================================================================

  // The residual is formed as a column is read, which saves a register and a
  // subtractor per sample. It relies on the source block holding still from
  // the load until the block ends, as the reconstruction needs it anyway.
  logic [7:0] read_source [8];
  logic [7:0] read_prediction [8];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      if (res_rd_size8) begin
        read_source[i] = src_block[8 * (8 * i + 32'(res_rd_index)) +: 8];
        read_prediction[i] = pred8[8 * (8 * i + 32'(res_rd_index)) +: 8];
      end else if (i < 4) begin
        read_source[i] = source_leaf[i][res_rd_index[1:0]];
        read_prediction[i] = pred_leaf[8 * (4 * i + 32'(res_rd_index[1:0])) +: 8];
      end else begin
        read_source[i] = '0;
        read_prediction[i] = '0;
      end
      res_col[i] = $signed({2'b00, read_source[i]}) - $signed({2'b00, read_prediction[i]});
    end
  end

  // ==========================================================================
  // Functions
  // ==========================================================================

  function automatic logic [11:0] majority(input logic [11:0] a, input logic [11:0] b, input logic [11:0] c);
    majority = (a & b) | (a & c) | (b & c);
  endfunction

endmodule
