// ============================================================================
// txs_decide.sv : reconstruction, cost, best candidates, depth decision
// ============================================================================

module txs_decide
  import txs_pkg::*;
  import txs_schedule_pkg::*;
(
  input  logic               clk,
  input  logic               rst,

  // Block control and header
  input  logic               block_start,
  input  logic [1:0]         header_mode,
  input  logic [8:0]         header_column,
  input  logic               header_top,
  input  logic               header_left,
  input  logic [1:0]         header_segment,
  input  logic [7:0]         header_tag,
  input  logic [15:0]        lambda,

  // Inverse engine output
  input  logic               res_valid,
  input  tag_t               res_tag,
  input  logic signed [16:0] res_data [LANES],

  // Prediction and source buffers
  input  logic [511:0]       pred8,
  input  logic [127:0]       pred_leaf,
  input  logic [511:0]       src_block,

  // Rate estimate
  input  logic               rate_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  tag_t               rate_tag,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0]        rate,
  input  logic [6:0]         rate_nonzero,

  // Leaf winners for prediction
  output logic [511:0]       recon_block,

  // Decision
  output logic               decision_valid,
  output logic               decision_split,
  output logic [2:0]         decision_type8,
  output logic [11:0]        decision_type4,
  output logic [127:0]       decision_word,
  output logic [3:0]         decision_slot,
  output logic [511:0]       final_recon,

  // Cost-table write
  output logic               ct_wr_valid,
  output logic [7:0]         ct_wr_addr,
  output logic [63:0]        ct_wr_data
);

  localparam int LEAF_BUFFERS = 3;
  localparam int BLOCK_BUFFERS = 2;
  localparam int RATE_ENTRIES = 4;
  localparam int SLOTS = 14;
  localparam logic [2:0] LAST_TYPE = 3'd6;

  // Stage counts below, from the last residual beat
  localparam int VERDICT_STAGES = 12;
  localparam int DECISION_STAGES = 3;

  if (COST_DEPTH != VERDICT_STAGES) begin : g_cost_depth
    $fatal(1, "COST_DEPTH differs from the verdict pipeline");
  end

  if (DECIDE_DEPTH != DECISION_STAGES) begin : g_decide_depth
    $fatal(1, "DECIDE_DEPTH differs from the decision pipeline");
  end

  // An entry is held from four cycles after its rate to four cycles after
  // the candidate's last beat, one more candidate than the schedule counts.
  if (RATE_QUEUE_DEPTH >= RATE_ENTRIES) begin : g_rate_entries
    $fatal(1, "rate entries fewer than the schedule needs");
  end

  // Stream index is tag.size8: 0 leaf, 1 8x8

  // --------------------------------------------------------------------------
  // Lambda times rate
  // --------------------------------------------------------------------------

  // The rate is valid by the candidate's last residual beat and read four
  // cycles after it, so the product takes three stages before its write.
  localparam int RATE_PARTS = 4;

  // Lambda copies, one per partial product, kept apart in synthesis
  (* keep *) logic [15:0] lambda_copy [RATE_PARTS];

  always_ff @(posedge clk) begin
    for (int p = 0; p < RATE_PARTS; p++) begin
      lambda_copy[p] <= lambda;
    end
  end

  // Partial products, four rate bits each
  logic        product_valid;
  logic        product_stream;
  logic [1:0]  product_entry;
  logic [19:0] product_part [RATE_PARTS];
  logic [6:0]  product_nonzero;

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= rate_valid;
    end
  end

  // Shifted rows are summed as additions, because the multiplier that
  // synthesis builds for a product ends in a ripple-carry adder.
  logic [19:0] part_sum [RATE_PARTS];

  always_comb begin
    for (int p = 0; p < RATE_PARTS; p++) begin
      part_sum[p] = '0;
      for (int j = 0; j < 4; j++) begin
        part_sum[p] = part_sum[p] + (20'(lambda_copy[p] & {16{rate[4 * p + j]}}) << j);
      end
    end
  end

  always_ff @(posedge clk) begin
    product_stream <= rate_tag.size8;
    product_entry <= rate_tag.ttype[1:0];
    product_part <= part_sum;
    product_nonzero <= rate_nonzero;
  end

  // Products of the low and high rate bytes
  logic        byte_valid;
  logic        byte_stream;
  logic [1:0]  byte_entry;
  logic [23:0] byte_low;
  logic [23:0] byte_high;
  logic [6:0]  byte_nonzero;

  always_ff @(posedge clk) begin
    if (rst) begin
      byte_valid <= 1'b0;
    end else begin
      byte_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    byte_stream <= product_stream;
    byte_entry <= product_entry;
    byte_low <= 24'(product_part[0]) + {product_part[1], 4'd0};
    byte_high <= 24'(product_part[2]) + {product_part[3], 4'd0};
    byte_nonzero <= product_nonzero;
  end

  // Product halves, the carry into the high half kept apart
  logic [8:0]  middle_sum;
  logic [15:0] sum_low;
  logic        sum_carry;
  logic [15:0] sum_high;
  logic [6:0]  sum_nonzero;

  assign middle_sum = 9'(byte_low[15:8]) + 9'(byte_high[7:0]);

  always_ff @(posedge clk) begin
    sum_low <= {middle_sum[7:0], byte_low[7:0]};
    sum_carry <= middle_sum[8];
    sum_high <= 16'(byte_low[23:16]) + byte_high[23:8];
    sum_nonzero <= byte_nonzero;
  end

  // Entry write enables, one-hot by stream and entry
  logic [RATE_ENTRIES-1:0] rate_write [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      rate_write[0] <= '0;
      rate_write[1] <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        for (int e = 0; e < RATE_ENTRIES; e++) begin
          rate_write[s][e] <= byte_valid && byte_stream == 1'(s) && byte_entry == 2'(e);
        end
      end
    end
  end

  // Entries by stream and type modulo four
  logic [31:0] rate_cost [2][RATE_ENTRIES];
  logic [6:0]  rate_count [2][RATE_ENTRIES];
  logic [RATE_ENTRIES-1:0] rate_full [2];

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      for (int e = 0; e < RATE_ENTRIES; e++) begin
        if (rate_write[s][e]) begin
          rate_cost[s][e] <= {sum_high + 16'(sum_carry), sum_low};
          rate_count[s][e] <= sum_nonzero;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Input registers
  // --------------------------------------------------------------------------

  // The residual and its tag arrive late from the inverse engine, so they are
  // registered before the sample selects.
  logic               in_valid;
  tag_t               in_tag;
  logic signed [16:0] in_data [LANES];

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= res_valid && !res_tag.row_pass;
    end
  end

  // Tag fields of the sample selects, one copy per lane
  (* keep *) logic [2:0] lane_index [LANES];
  (* keep *) logic [1:0] lane_part [LANES];
  (* keep *) logic [1:0] lane_leaf [LANES];
  (* keep *) logic       lane_size8 [LANES];

  always_ff @(posedge clk) begin
    in_tag <= res_tag;
    in_data <= res_data;
    for (int k = 0; k < LANES; k++) begin
      lane_index[k] <= res_tag.index;
      lane_part[k] <= res_tag.part;
      lane_leaf[k] <= res_tag.leaf;
      lane_size8[k] <= res_tag.size8;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 0: buffer allocation, sample selects
  // --------------------------------------------------------------------------

  logic first_beat;
  logic beat_stream;

  assign first_beat = (in_tag.index == 3'd0) && (in_tag.part == 2'd0);
  assign beat_stream = in_tag.size8;

  // Buffer allocation
  logic [LEAF_BUFFERS-1:0]  leaf_busy;
  logic [BLOCK_BUFFERS-1:0] block_busy;
  logic [1:0]               leaf_current;
  logic                     block_current;
  logic [1:0]               leaf_free;
  logic                     block_free;
  logic [1:0]               beat_buffer;

  always_comb begin
    leaf_free = 2'd0;
    for (int i = LEAF_BUFFERS - 1; i >= 0; i--) begin
      if (!leaf_busy[i]) begin
        leaf_free = 2'(i);
      end
    end
    block_free = block_busy[0];
  end

  always_comb begin
    if (beat_stream) begin
      beat_buffer = {1'b0, first_beat ? block_free : block_current};
    end else begin
      beat_buffer = first_beat ? leaf_free : leaf_current;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && first_beat && beat_stream) begin
      block_current <= block_free;
    end
    if (in_valid && first_beat && !beat_stream) begin
      leaf_current <= leaf_free;
    end
  end

  // Prediction and source samples
  logic [2:0] lane_row [LANES];
  logic [2:0] lane_column [LANES];
  logic [2:0] block_row [LANES];
  logic [2:0] block_column [LANES];
  logic [7:0] lane_pred [LANES];
  logic [7:0] lane_source [LANES];

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      lane_column[k] = lane_index[k];
      block_column[k] = lane_size8[k] ? lane_column[k] : {lane_leaf[k][0], lane_column[k][1:0]};
      lane_row[k] = 3'(int'(lane_part[k]) * LANES + k);
      block_row[k] = lane_size8[k] ? lane_row[k] : {lane_leaf[k][1], lane_row[k][1:0]};
      if (lane_size8[k]) begin
        lane_pred[k] = pred8[8 * {lane_row[k], lane_column[k]} +: 8];
      end else begin
        lane_pred[k] = pred_leaf[8 * {lane_row[k][1:0], lane_column[k][1:0]} +: 8];
      end
      lane_source[k] = src_block[8 * {block_row[k], block_column[k]} +: 8];
    end
  end

  logic               s1_valid;
  tag_t               s1_tag;
  logic [1:0]         s1_buffer;
  logic [7:0]         s1_pred [LANES];
  logic [7:0]         s1_source [LANES];
  logic signed [16:0] s1_residual [LANES];

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_tag <= in_tag;
    s1_buffer <= beat_buffer;
    s1_pred <= lane_pred;
    s1_source <= lane_source;
    s1_residual <= in_data;
  end

  // --------------------------------------------------------------------------
  // Stage 1: reconstruction
  // --------------------------------------------------------------------------

  logic signed [17:0] lane_sum [LANES];
  logic [7:0]         lane_recon [LANES];

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      lane_sum[k] = 18'(s1_pred[k]) + 18'(s1_residual[k]);
      if (lane_sum[k] < 0) begin
        lane_recon[k] = 8'd0;
      end else if (lane_sum[k] > 18'sd255) begin
        lane_recon[k] = 8'd255;
      end else begin
        lane_recon[k] = lane_sum[k][7:0];
      end
    end
  end

  logic       s2_valid;
  tag_t       s2_tag;
  logic [1:0] s2_buffer;
  logic [7:0] s2_recon [LANES];
  logic [7:0] s2_source [LANES];

  // Reconstruction copy for the difference, apart from the buffer writes
  (* keep *) logic [7:0] s2_recon_difference [LANES];

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_tag <= s1_tag;
    s2_buffer <= s1_buffer;
    s2_recon <= lane_recon;
    s2_recon_difference <= lane_recon;
    s2_source <= s1_source;
  end

  // Buffer write enables, one-hot by buffer, part and index
  localparam int BLOCK_PARTS = 8 / LANES;
  localparam int LEAF_PARTS = (LANES >= 4) ? 1 : 4 / LANES;

  logic [7:0] block_write [BLOCK_BUFFERS][BLOCK_PARTS];
  logic [3:0] leaf_write [LEAF_BUFFERS][LEAF_PARTS];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int b = 0; b < BLOCK_BUFFERS; b++) begin
        for (int p = 0; p < BLOCK_PARTS; p++) begin
          block_write[b][p] <= '0;
        end
      end
      for (int b = 0; b < LEAF_BUFFERS; b++) begin
        for (int p = 0; p < LEAF_PARTS; p++) begin
          leaf_write[b][p] <= '0;
        end
      end
    end else begin
      for (int b = 0; b < BLOCK_BUFFERS; b++) begin
        for (int p = 0; p < BLOCK_PARTS; p++) begin
          for (int i = 0; i < 8; i++) begin
            block_write[b][p][i] <= s1_valid && s1_tag.size8 && s1_buffer[0] == 1'(b)
                                    && s1_tag.part == 2'(p) && s1_tag.index == 3'(i);
          end
        end
      end
      for (int b = 0; b < LEAF_BUFFERS; b++) begin
        for (int p = 0; p < LEAF_PARTS; p++) begin
          for (int i = 0; i < 4; i++) begin
            leaf_write[b][p][i] <= s1_valid && !s1_tag.size8 && s1_buffer == 2'(b)
                                   && s1_tag.part == 2'(p) && s1_tag.index[1:0] == 2'(i);
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: reconstruction buffers, difference
  // --------------------------------------------------------------------------

  logic [63:0][7:0] block_buffer [BLOCK_BUFFERS];
  logic [15:0][7:0] leaf_buffer [LEAF_BUFFERS];

  always_ff @(posedge clk) begin
    for (int b = 0; b < BLOCK_BUFFERS; b++) begin
      for (int p = 0; p < BLOCK_PARTS; p++) begin
        for (int i = 0; i < 8; i++) begin
          if (block_write[b][p][i]) begin
            for (int k = 0; k < LANES; k++) begin
              block_buffer[b][{3'(p * LANES + k), 3'(i)}] <= s2_recon[k];
            end
          end
        end
      end
    end
    for (int b = 0; b < LEAF_BUFFERS; b++) begin
      for (int p = 0; p < LEAF_PARTS; p++) begin
        for (int i = 0; i < 4; i++) begin
          if (leaf_write[b][p][i]) begin
            for (int k = 0; k < LANES; k++) begin
              leaf_buffer[b][{2'(p * LANES + k), 2'(i)}] <= s2_recon[k];
            end
          end
        end
      end
    end
  end

  logic       s3_valid;
  tag_t       s3_tag;
  logic [1:0] s3_buffer;
  logic [7:0] s3_difference [LANES];

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_tag <= s2_tag;
    s3_buffer <= s2_buffer;
    for (int k = 0; k < LANES; k++) begin
      s3_difference[k] <= (s2_source[k] > s2_recon_difference[k]) ? s2_source[k] - s2_recon_difference[k]
                                                                   : s2_recon_difference[k] - s2_source[k];
    end
  end

  // --------------------------------------------------------------------------
  // Stage 3: square halves, rate entry
  // --------------------------------------------------------------------------

  logic [1:0] s3_entry;
  logic       s3_end;

  assign s3_entry = s3_tag.ttype[1:0];
  assign s3_end = s3_valid && s3_tag.last;

  // Square halves and cross product of each difference
  logic        s4_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  tag_t        s4_tag;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]  s4_buffer;
  logic [15:0] s4_square_halves [LANES];
  logic [7:0]  s4_cross [LANES];
  logic [31:0] s4_rate;
  logic [6:0]  s4_nonzero;

  always_ff @(posedge clk) begin
    if (rst) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    s4_tag <= s3_tag;
    s4_buffer <= s3_buffer;
    for (int k = 0; k < LANES; k++) begin
      s4_square_halves[k] <= {8'(s3_difference[k][7:4]) * 8'(s3_difference[k][7:4]),
                              8'(s3_difference[k][3:0]) * 8'(s3_difference[k][3:0])};
      s4_cross[k] <= s3_difference[k][7:4] * s3_difference[k][3:0];
    end
    s4_rate <= rate_cost[s3_tag.size8][s3_entry];
    s4_nonzero <= rate_count[s3_tag.size8][s3_entry];
  end

  // Rate entries in use
  always_ff @(posedge clk) begin
    if (rst) begin
      rate_full[0] <= '0;
      rate_full[1] <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        for (int e = 0; e < RATE_ENTRIES; e++) begin
          if (rate_write[s][e]) begin
            rate_full[s][e] <= 1'b1;
          end else if (s3_end && s3_tag.size8 == 1'(s) && s3_entry == 2'(e)) begin
            rate_full[s][e] <= 1'b0;
          end
        end
      end
    end
  end

  // A rate overwritten before its cost is formed means the schedule runs the
  // quantizer more than four candidates ahead of the reconstruction.
  always_ff @(posedge clk) begin
    // This flag drives nothing and exists in simulation only. It keeps the
    // checks off until the first reset, because the state before it is random.
    static bit reset_seen = 1'b0;

    if (reset_seen && !rst) begin
      assert ((rate_write[0] & rate_full[0]) == '0 && (rate_write[1] & rate_full[1]) == '0)
        else $error("rate entry overwritten before use");
    end
    if (reset_seen && !rst && s3_end) begin
      assert (rate_full[s3_tag.size8][s3_entry])
        else $error("cost formed without a rate");
    end
    reset_seen <= reset_seen | rst;
  end

  // --------------------------------------------------------------------------
  // Stage 4: squares
  // --------------------------------------------------------------------------

  logic        s5_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  tag_t        s5_tag;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]  s5_buffer;
  logic [15:0] s5_square [LANES];
  logic [31:0] s5_rate;
  logic [6:0]  s5_nonzero;

  always_ff @(posedge clk) begin
    if (rst) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
    end
  end

  always_ff @(posedge clk) begin
    s5_tag <= s4_tag;
    s5_buffer <= s4_buffer;
    for (int k = 0; k < LANES; k++) begin
      s5_square[k] <= s4_square_halves[k] + {3'd0, s4_cross[k], 5'd0};
    end
    s5_rate <= s4_rate;
    s5_nonzero <= s4_nonzero;
  end

  // --------------------------------------------------------------------------
  // Stage 5: beat sum
  // --------------------------------------------------------------------------

  logic [17:0] beat_sse;
  logic        s5_first;

  always_comb begin
    beat_sse = '0;
    for (int k = 0; k < LANES; k++) begin
      beat_sse = beat_sse + 18'(s5_square[k]);
    end
    s5_first = (s5_tag.index == 3'd0) && (s5_tag.part == 2'd0);
  end

  logic        s6_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  tag_t        s6_tag;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]  s6_buffer;
  logic [17:0] s6_beat;
  logic [31:0] s6_rate;
  logic [6:0]  s6_nonzero;
  logic [1:0]  s6_sse_keep;
  logic [1:0]  s6_sse_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      s6_valid <= 1'b0;
      s6_sse_keep <= '0;
      s6_sse_write <= '0;
    end else begin
      s6_valid <= s5_valid;
      for (int s = 0; s < 2; s++) begin
        s6_sse_keep[s] <= s5_valid && !s5_first && s5_tag.size8 == 1'(s);
        s6_sse_write[s] <= s5_valid && s5_tag.size8 == 1'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    s6_tag <= s5_tag;
    s6_buffer <= s5_buffer;
    s6_beat <= beat_sse;
    s6_rate <= s5_rate;
    s6_nonzero <= s5_nonzero;
  end

  // --------------------------------------------------------------------------
  // Stage 6: SSE accumulators, low half
  // --------------------------------------------------------------------------

  // The high half adds the carry of the low half one cycle later.
  logic [15:0] sse_low_base;
  logic [16:0] sse_low_sum;
  logic [15:0] sse_low_acc [2];

  always_comb begin
    sse_low_base = ({16{s6_sse_keep[0]}} & sse_low_acc[0]) | ({16{s6_sse_keep[1]}} & sse_low_acc[1]);
    sse_low_sum = 17'(sse_low_base) + 17'(s6_beat[15:0]);
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (s6_sse_write[s]) begin
        sse_low_acc[s] <= sse_low_sum[15:0];
      end
    end
  end

  logic        s7_valid;
  logic        s7_stream;
  logic [1:0]  s7_leaf;
  logic [2:0]  s7_type;
  logic [1:0]  s7_buffer;
  logic [15:0] s7_sse_low;
  logic        s7_sse_carry;
  logic [1:0]  s7_beat_high;
  logic [1:0]  s7_sse_keep;
  logic [1:0]  s7_sse_write;
  logic [31:0] s7_rate;
  logic [6:0]  s7_nonzero;

  always_ff @(posedge clk) begin
    if (rst) begin
      s7_valid <= 1'b0;
      s7_sse_keep <= '0;
      s7_sse_write <= '0;
    end else begin
      s7_valid <= s6_valid && s6_tag.last;
      s7_sse_keep <= s6_sse_keep;
      s7_sse_write <= s6_sse_write;
    end
  end

  always_ff @(posedge clk) begin
    s7_stream <= s6_tag.size8;
    s7_leaf <= s6_tag.leaf;
    s7_type <= s6_tag.ttype;
    s7_buffer <= s6_buffer;
    s7_sse_low <= sse_low_sum[15:0];
    s7_sse_carry <= sse_low_sum[16];
    s7_beat_high <= s6_beat[17:16];
    s7_rate <= s6_rate;
    s7_nonzero <= s6_nonzero;
  end

  // --------------------------------------------------------------------------
  // Stage 7: SSE high half, cost low half
  // --------------------------------------------------------------------------

  logic [5:0] sse_high_base;
  logic [5:0] sse_high_sum;
  logic [5:0] sse_high_acc [2];

  always_comb begin
    sse_high_base = ({6{s7_sse_keep[0]}} & sse_high_acc[0]) | ({6{s7_sse_keep[1]}} & sse_high_acc[1]);
    sse_high_sum = sse_high_base + 6'(s7_beat_high) + 6'(s7_sse_carry);
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (s7_sse_write[s]) begin
        sse_high_acc[s] <= sse_high_sum;
      end
    end
  end

  logic [16:0] cost_low_sum;

  assign cost_low_sum = 17'(s7_sse_low) + 17'(s7_rate[15:0]);

  logic        s8_valid;
  logic        s8_stream;
  logic [1:0]  s8_leaf;
  logic [2:0]  s8_type;
  logic [1:0]  s8_buffer;
  logic [15:0] s8_cost_low;
  logic        s8_carry;
  logic [5:0]  s8_sse_high;
  logic [15:0] s8_rate_high;
  logic [6:0]  s8_nonzero;

  always_ff @(posedge clk) begin
    if (rst) begin
      s8_valid <= 1'b0;
    end else begin
      s8_valid <= s7_valid;
    end
  end

  always_ff @(posedge clk) begin
    s8_stream <= s7_stream;
    s8_leaf <= s7_leaf;
    s8_type <= s7_type;
    s8_buffer <= s7_buffer;
    s8_cost_low <= cost_low_sum[15:0];
    s8_carry <= cost_low_sum[16];
    s8_sse_high <= sse_high_sum;
    s8_rate_high <= s7_rate[31:16];
    s8_nonzero <= s7_nonzero;
  end

  // --------------------------------------------------------------------------
  // Stage 8: cost, high half and saturation
  // --------------------------------------------------------------------------

  logic [16:0] cost_high_sum;

  assign cost_high_sum = 17'(s8_rate_high) + 17'(s8_sse_high) + 17'(s8_carry);

  logic        s9_valid;
  logic        s9_stream;
  logic [1:0]  s9_leaf;
  logic [2:0]  s9_type;
  logic [1:0]  s9_buffer;
  logic [31:0] s9_cost;
  logic [6:0]  s9_nonzero;

  always_ff @(posedge clk) begin
    if (rst) begin
      s9_valid <= 1'b0;
    end else begin
      s9_valid <= s8_valid;
    end
  end

  always_ff @(posedge clk) begin
    s9_stream <= s8_stream;
    s9_leaf <= s8_leaf;
    s9_type <= s8_type;
    s9_buffer <= s8_buffer;
    s9_cost <= cost_high_sum[16] ? 32'hFFFF_FFFF : {cost_high_sum[15:0], s8_cost_low};
    s9_nonzero <= s8_nonzero;
  end

  // --------------------------------------------------------------------------
  // Stage 9: compare with the best
  // --------------------------------------------------------------------------

  logic        leaf_best_valid;
  logic [31:0] leaf_best_cost;
  logic [2:0]  leaf_best_type;
  logic [1:0]  leaf_best_buffer;
  logic [6:0]  leaf_best_nonzero;

  logic        block_best_valid;
  logic [31:0] block_best_cost;
  logic [2:0]  block_best_type;
  logic        block_best_buffer;
  logic [6:0]  block_best_nonzero;

  // The compare reads the best one cycle before the verdict writes it. The
  // verdicts of one stream are at least four cycles apart, so the best has
  // settled by then.
  logic s9_better;
  logic s9_leaf_end;
  logic s9_block_end;

  always_comb begin
    if (s9_stream) begin
      s9_better = !block_best_valid || ({s9_cost, s9_type} < {block_best_cost, block_best_type});
    end else begin
      s9_better = !leaf_best_valid || ({s9_cost, s9_type} < {leaf_best_cost, leaf_best_type});
    end
    s9_leaf_end = s9_valid && !s9_stream && (s9_type == LAST_TYPE);
    s9_block_end = s9_valid && s9_stream && (s9_type == LAST_TYPE);
  end

  logic        s10_valid;
  logic        s10_better;
  logic        s10_stream;
  logic [1:0]  s10_leaf;
  logic [2:0]  s10_type;
  logic [1:0]  s10_buffer;
  logic [31:0] s10_cost;
  logic [6:0]  s10_nonzero;
  logic        s10_leaf_take;
  logic        s10_block_take;
  logic        s10_leaf_end;
  logic        s10_block_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      s10_valid <= 1'b0;
      s10_leaf_take <= 1'b0;
      s10_block_take <= 1'b0;
      s10_leaf_end <= 1'b0;
      s10_block_end <= 1'b0;
    end else begin
      s10_valid <= s9_valid;
      s10_leaf_take <= s9_valid && !s9_stream && s9_better;
      s10_block_take <= s9_valid && s9_stream && s9_better;
      s10_leaf_end <= s9_leaf_end;
      s10_block_end <= s9_block_end;
    end
  end

  always_ff @(posedge clk) begin
    s10_better <= s9_better;
    s10_stream <= s9_stream;
    s10_leaf <= s9_leaf;
    s10_type <= s9_type;
    s10_buffer <= s9_buffer;
    s10_cost <= s9_cost;
    s10_nonzero <= s9_nonzero;
  end

  // Leaf winner write enables and buffer selects, one copy per row of a leaf
  // to keep each flop at 32 loads
  (* keep *) logic [3:0] recon_write [4];
  (* keep *) logic [1:0] recon_select [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int l = 0; l < 4; l++) begin
        recon_write[l] <= '0;
      end
    end else begin
      for (int l = 0; l < 4; l++) begin
        recon_write[l] <= {4{s9_leaf_end && s9_leaf == 2'(l)}};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 4; r++) begin
      recon_select[r] <= s9_better ? s9_buffer : leaf_best_buffer;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 10: verdict
  // --------------------------------------------------------------------------

  logic [31:0] leaf_winner_cost;
  logic [2:0]  leaf_winner_type;
  logic [6:0]  leaf_winner_nonzero;

  always_comb begin
    leaf_winner_cost = s10_better ? s10_cost : leaf_best_cost;
    leaf_winner_type = s10_better ? s10_type : leaf_best_type;
    leaf_winner_nonzero = s10_better ? s10_nonzero : leaf_best_nonzero;
  end

  // Best of each stream
  always_ff @(posedge clk) begin
    if (s10_block_take) begin
      block_best_cost <= s10_cost;
      block_best_type <= s10_type;
      block_best_buffer <= s10_buffer[0];
      block_best_nonzero <= s10_nonzero;
    end
    if (s10_leaf_take) begin
      leaf_best_cost <= s10_cost;
      leaf_best_type <= s10_type;
      leaf_best_buffer <= s10_buffer;
      leaf_best_nonzero <= s10_nonzero;
    end
  end

  // Validity and buffer use
  logic [LEAF_BUFFERS-1:0]  leaf_busy_set;
  logic [LEAF_BUFFERS-1:0]  leaf_busy_clear;
  logic [BLOCK_BUFFERS-1:0] block_busy_set;
  logic [BLOCK_BUFFERS-1:0] block_busy_clear;

  always_comb begin
    leaf_busy_set = '0;
    leaf_busy_clear = '0;
    block_busy_set = '0;
    block_busy_clear = '0;
    if (in_valid && first_beat && !beat_stream) begin
      leaf_busy_set[leaf_free] = 1'b1;
    end
    if (in_valid && first_beat && beat_stream) begin
      block_busy_set[block_free] = 1'b1;
    end
    if (s10_valid && !s10_stream) begin
      if (!s10_better) begin
        leaf_busy_clear[s10_buffer] = 1'b1;
      end else if (leaf_best_valid) begin
        leaf_busy_clear[leaf_best_buffer] = 1'b1;
      end
    end
    if (s10_leaf_end) begin
      leaf_busy_clear = '1;
    end
    if (s10_valid && s10_stream) begin
      if (!s10_better) begin
        block_busy_clear[s10_buffer[0]] = 1'b1;
      end else if (block_best_valid) begin
        block_busy_clear[block_best_buffer] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || block_start) begin
      leaf_best_valid <= 1'b0;
      block_best_valid <= 1'b0;
      leaf_busy <= '0;
      block_busy <= '0;
    end else begin
      if (s10_leaf_end) begin
        leaf_best_valid <= 1'b0;
      end else if (s10_valid && !s10_stream) begin
        leaf_best_valid <= 1'b1;
      end
      if (s10_valid && s10_stream) begin
        block_best_valid <= 1'b1;
      end
      leaf_busy <= (leaf_busy & ~leaf_busy_clear) | leaf_busy_set;
      block_busy <= (block_busy & ~block_busy_clear) | block_busy_set;
    end
  end

  always_ff @(posedge clk) begin
    // Checks from the first reset
    static bit reset_seen = 1'b0;

    if (reset_seen && !rst && in_valid && first_beat && !beat_stream) begin
      assert (!(&leaf_busy))
        else $error("no free leaf reconstruction buffer");
    end
    if (reset_seen && !rst && in_valid && first_beat && beat_stream) begin
      assert (!(&block_busy))
        else $error("no free 8x8 reconstruction buffer");
    end
    if (reset_seen && !rst && s9_valid && s10_valid) begin
      assert (s9_stream != s10_stream)
        else $error("verdicts of one stream in consecutive cycles");
    end
    reset_seen <= reset_seen | rst;
  end

  // Leaf winner into the block reconstruction buffer. Write offsets are kept
  // constant, because Yosys turns a variable one into a negative shift, which
  // the netlist simulation in Verilator gets wrong.
  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      for (int r = 0; r < 4; r++) begin
        for (int c = 0; c < 4; c++) begin
          if (recon_write[l][r]) begin
            recon_block[8 * (32 * (l / 2) + 8 * r + 4 * (l % 2) + c) +: 8]
              <= leaf_buffer[recon_select[r]][4 * r + c];
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Leaf totals and depth decision
  // --------------------------------------------------------------------------

  logic        leaf_total_valid;
  logic        leaf_total_final;
  logic [31:0] leaf_total_cost;
  logic [6:0]  leaf_total_nonzero;
  logic [6:0]  nonzero4;
  logic [11:0] type4;
  logic        leaves_done;
  logic        block_done8;
  logic [1:0]  block_done8_delay;
  logic        decided;

  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      if (s10_leaf_end && s10_leaf == 2'(l)) begin
        type4[3 * l +: 3] <= leaf_winner_type;
      end
    end
    leaf_total_cost <= leaf_winner_cost;
    leaf_total_nonzero <= leaf_winner_nonzero;
    leaf_total_final <= (s10_leaf == 2'd3);
  end

  // Leaf cost sum, low half then high half. The sum is kept to 34 bits and
  // saturated only where it leaves, which gives the same result as
  // saturating each step.
  logic [16:0] cost4_low_sum;
  logic [15:0] cost4_low;
  logic        cost4_carry;
  logic [15:0] leaf_total_high;
  logic        leaf_high_valid;
  logic        leaf_high_final;
  logic [17:0] cost4_high_sum;
  logic [17:0] cost4_high;
  logic [33:0] cost4_wide;
  logic [31:0] cost4;

  assign cost4_low_sum = 17'(cost4_low) + 17'(leaf_total_cost[15:0]);

  always_ff @(posedge clk) begin
    if (block_start) begin
      cost4_low <= '0;
      nonzero4 <= '0;
    end else if (leaf_total_valid) begin
      cost4_low <= cost4_low_sum[15:0];
      nonzero4 <= nonzero4 + leaf_total_nonzero;
    end
  end

  always_ff @(posedge clk) begin
    cost4_carry <= cost4_low_sum[16];
    leaf_total_high <= leaf_total_cost[31:16];
    leaf_high_final <= leaf_total_final;
  end

  assign cost4_high_sum = cost4_high + 18'(leaf_total_high) + 18'(cost4_carry);

  always_ff @(posedge clk) begin
    if (block_start) begin
      cost4_high <= '0;
    end else if (leaf_high_valid) begin
      cost4_high <= cost4_high_sum;
    end
  end

  assign cost4_wide = {cost4_high, cost4_low};
  assign cost4 = (|cost4_high[17:16]) ? 32'hFFFF_FFFF : cost4_wide[31:0];

  // Both streams end, then the decision follows DECIDE_DEPTH after the
  // later of the two verdicts.
  logic decide_now;

  assign decide_now = leaves_done && block_done8_delay[1] && !decided;

  always_ff @(posedge clk) begin
    if (rst || block_start) begin
      leaf_total_valid <= 1'b0;
      leaf_high_valid <= 1'b0;
      leaves_done <= 1'b0;
      block_done8 <= 1'b0;
      block_done8_delay <= '0;
      decided <= 1'b0;
    end else begin
      leaf_total_valid <= s10_leaf_end;
      leaf_high_valid <= leaf_total_valid;
      if (leaf_high_valid && leaf_high_final) begin
        leaves_done <= 1'b1;
      end
      if (s10_block_end) begin
        block_done8 <= 1'b1;
      end
      block_done8_delay <= {block_done8_delay[0], block_done8};
      if (decide_now) begin
        decided <= 1'b1;
      end
    end
  end

  // Cost-table slot of the block
  logic [3:0] slot;
  logic [7:0] slot_base;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot <= 4'd0;
      decision_valid <= 1'b0;
    end else begin
      decision_valid <= decide_now;
      if (decide_now) begin
        slot <= (slot == 4'(SLOTS - 1)) ? 4'd0 : slot + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (block_start) begin
      slot_base <= {slot, 4'd0} + {3'd0, slot, 1'b0};
    end
  end

  // Decision registers
  logic split;
  logic [6:0] chosen_nonzero;

  assign split = cost4_wide < 34'(block_best_cost);
  assign chosen_nonzero = split ? nonzero4 : block_best_nonzero;

  always_ff @(posedge clk) begin
    if (decide_now) begin
      decision_split <= split;
      decision_type8 <= block_best_type;
      decision_type4 <= type4;
      decision_slot <= slot;
      decision_word <= {cost4,
                        block_best_cost,
                        18'd0,
                        chosen_nonzero,
                        header_left,
                        header_top,
                        header_segment,
                        header_column,
                        header_mode,
                        type4,
                        block_best_type,
                        split,
                        header_tag};
    end
  end

  // Final reconstruction holds until the next block's candidates reach the
  // buffers, well after the next block start.
  assign final_recon = decision_split ? recon_block : block_buffer[block_best_buffer];

  // --------------------------------------------------------------------------
  // Cost-table writes
  // --------------------------------------------------------------------------

  // Costs of one stream are paired: cost k goes to word k / 2, half k mod 2
  logic [4:0]  cost_index;
  logic [4:0]  cost_word;
  logic [31:0] pair_low [2];

  always_comb begin
    if (s9_stream) begin
      cost_index = {2'd0, s9_type};
      cost_word = {2'd0, s9_type} >> 1;
    end else begin
      cost_index = {s9_leaf, 3'd0} - {3'd0, s9_leaf} + {2'd0, s9_type};
      cost_word = 5'd4 + (cost_index >> 1);
    end
  end

  always_ff @(posedge clk) begin
    if (s9_valid && !cost_index[0]) begin
      pair_low[s9_stream] <= s9_cost;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ct_wr_valid <= 1'b0;
    end else begin
      ct_wr_valid <= s9_valid && (cost_index[0] || s9_block_end);
    end
  end

  always_ff @(posedge clk) begin
    ct_wr_addr <= slot_base + 8'(cost_word);
    if (s9_block_end) begin
      ct_wr_data <= {24'd0, header_tag, s9_cost};
    end else begin
      ct_wr_data <= {s9_cost, pair_low[s9_stream]};
    end
  end

endmodule
