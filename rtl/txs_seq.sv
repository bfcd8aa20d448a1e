// ============================================================================
// txs_seq.sv : block start, slot table and working configuration
// ============================================================================

module txs_seq
  import txs_pkg::*;
  import txs_schedule_pkg::*;
(
  input  logic              clk,
  input  logic [1:0]        rst,

  // Staged block
  input  logic              blk_valid,
  input  logic [1:0]        blk_mode,
  input  logic [8:0]        blk_column,
  input  logic              blk_top,
  input  logic              blk_left,
  input  logic [1:0]        blk_segment,
  input  logic [7:0]        blk_tag,
  output logic              blk_take,

  // Coefficient stores
  input  logic [1:0]        store_free,
  output logic              blk_store,
  output logic              final_valid,

  // Predictor
  output logic              top_valid,
  output logic [63:0]       top_edge,
  output logic              block_end,
  output logic              pred_start,
  output logic              pred_start_size8,
  output logic [1:0]        pred_start_leaf,

  // Forward engine issue
  output logic              fwd_valid,
  output tag_t              fwd_tag,
  output logic [1:0]        fwd_read_bank,

  // Inverse column issue
  output logic              inv_valid,
  output tag_t              inv_tag,

  // Decision unit
  output logic              block_start,
  output logic [1:0]        header_mode,
  output logic [8:0]        header_column,
  output logic              header_top,
  output logic              header_left,
  output logic [1:0]        header_segment,
  output logic [7:0]        header_tag,
  input  logic              decision_valid,
  input  logic [3:0]        decision_slot,
  input  logic [63:0]       final_bottom_row,

  // Configuration
  input  seg_config_t [3:0] cfg_sets,
  input  logic              commit_pulse,
  output logic [15:0]       quant_qmul_dc,
  output logic [15:0]       quant_qmul_ac,
  output logic [7:0]        quant_round,
  output logic [15:0]       inv_dq_dc,
  output logic [15:0]       inv_dq_ac,
  output logic [15:0]       decide_lambda,

  // Line buffers, even columns in 0, odd in 1
  output logic [1:0]        lb_ce,
  output logic              lb_we,
  output logic [7:0]        lb_addr,
  output logic [63:0]       lb_wdata,
  input  logic [63:0]       lb0_rdata,
  input  logic [63:0]       lb1_rdata,

  // Status
  output logic [31:0]       stat_blocks,
  output logic [3:0]        stat_last_slot
);

  // Reset groups
  logic reset_control;
  logic reset_count;

  assign reset_control = rst[0];
  assign reset_count = rst[1];

  // --------------------------------------------------------------------------
  // Top-edge pre-read
  // --------------------------------------------------------------------------

  logic block_active;
  logic start_pulse;
  logic read_issued;
  logic read_waiting;
  logic read_arriving;
  logic top_ready;
  logic read_request;
  logic can_start;
  logic store_select;
  logic staged_column_odd;
  logic read_allowed;
  logic block_ending;

  // A staged block in the running block's column reads its top edge only
  // after the running block's bottom row is written (a row one block wide).
  // Any other staged block reads it while the running block is busy, and no
  // read is issued in the cycle of the bottom-row write.
  assign read_allowed = block_active ? (blk_column != header_column) && !decision_valid : 1'b1;

  assign read_request = read_allowed && blk_valid && !start_pulse
                        && !read_issued && !read_waiting && !read_arriving && !top_ready;

  // The next block starts in the cycle in which the decision is applied
  assign block_ending = block_active && decision_valid;

  assign can_start = (!block_active || block_ending) && !start_pulse && blk_valid
                     && store_free[store_select] && (read_arriving || top_ready);

  always_ff @(posedge clk) begin
    if (reset_control) begin
      read_issued <= 1'b0;
      read_waiting <= 1'b0;
      read_arriving <= 1'b0;
      top_ready <= 1'b0;
    end else begin
      read_issued <= read_request;
      read_waiting <= read_issued;
      read_arriving <= read_waiting;
      if (start_pulse) begin
        top_ready <= 1'b0;
      end else if (read_arriving) begin
        top_ready <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_request) begin
      staged_column_odd <= blk_column[0];
    end
    if (read_arriving) begin
      top_edge <= staged_column_odd ? lb1_rdata : lb0_rdata;
    end
  end

  // --------------------------------------------------------------------------
  // Block start and end
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset_control) begin
      block_active <= 1'b0;
      start_pulse <= 1'b0;
      store_select <= 1'b0;
      final_valid <= 1'b0;
    end else begin
      start_pulse <= can_start;
      if (start_pulse) begin
        store_select <= !store_select;
      end
      if (can_start) begin
        block_active <= 1'b1;
      end else if (decision_valid) begin
        block_active <= 1'b0;
      end
      final_valid <= block_ending;
    end
  end

  assign blk_take = start_pulse;
  assign top_valid = start_pulse;
  assign block_start = start_pulse;
  assign block_end = final_valid;

  // The store changes after the start cycle, in which the previous block's
  // final words may still be addressed to its own store.
  always_ff @(posedge clk) begin
    if (start_pulse) begin
      blk_store <= store_select;
    end
  end

  // Header of the running block
  always_ff @(posedge clk) begin
    if (start_pulse) begin
      header_mode <= blk_mode;
      header_column <= blk_column;
      header_top <= blk_top;
      header_left <= blk_left;
      header_segment <= blk_segment;
      header_tag <= blk_tag;
    end
  end

  // --------------------------------------------------------------------------
  // Slot table
  // --------------------------------------------------------------------------

  logic [SLOT_BITS-1:0] table_next;
  slot_t       table_slot;
  logic        slot_pred_start;
  logic        slot_pred_size8;
  logic [1:0]  slot_pred_leaf;
  logic        slot_fwd_valid;
  tag_t        slot_fwd_tag;
  logic [1:0]  slot_fwd_read_bank;
  logic        slot_inv_valid;
  tag_t        slot_inv_tag;

  assign table_slot = slot_at(table_next);

  always_ff @(posedge clk) begin
    if (can_start) begin
      table_next <= '0;
    end else if (table_next != '1) begin
      table_next <= table_next + 1'b1;
    end
  end

  // Only the issue valids are reset; the tags follow them.
  always_ff @(posedge clk) begin
    if (reset_control) begin
      slot_pred_start <= 1'b0;
      slot_fwd_valid <= 1'b0;
      slot_inv_valid <= 1'b0;
    end else begin
      slot_pred_start <= block_active && table_slot.pred_start;
      slot_fwd_valid <= block_active && table_slot.fwd_valid;
      slot_inv_valid <= block_active && table_slot.inv_valid;
    end
  end

  always_ff @(posedge clk) begin
    slot_pred_size8 <= table_slot.pred_size8;
    slot_pred_leaf <= table_slot.pred_leaf;
    slot_fwd_tag <= table_slot.fwd_tag;
    slot_fwd_read_bank <= table_slot.fwd_read_bank;
    slot_inv_tag <= table_slot.inv_tag;
  end

  assign pred_start = slot_pred_start;
  assign pred_start_size8 = slot_pred_size8;
  assign pred_start_leaf = slot_pred_leaf;
  assign fwd_valid = slot_fwd_valid;
  assign fwd_tag = slot_fwd_tag;
  assign fwd_read_bank = slot_fwd_read_bank;
  assign inv_valid = slot_inv_valid;
  assign inv_tag = slot_inv_tag;

  // Slot k is at the outputs k + 1 cycles after the block start, so the
  // decision arrives with table_next at DECISION_SLOT + 1.
  always_ff @(posedge clk) begin
    // This flag drives nothing and exists in simulation only. It keeps the
    // checks off until the first reset, because the state before it is random.
    static bit reset_seen = 1'b0;

    if (reset_seen && !reset_control && decision_valid) begin
      assert (block_active && table_next == SLOT_BITS'(DECISION_SLOT + 1))
        else $error("decision outside its slot");
    end
    reset_seen <= reset_seen | reset_control;
  end

  // --------------------------------------------------------------------------
  // Configuration
  // --------------------------------------------------------------------------

  // A pending copy, once applied, stays the working copy until the next
  // commit, so one register set holds both. Before the first commit the
  // reset values apply.
  seg_config_t [3:0] committed;
  logic              committed_valid;
  seg_config_t       start_config;

  assign start_config = committed_valid ? committed[blk_segment] : SEG_CONFIG_RESET;

  always_ff @(posedge clk) begin
    if (reset_control) begin
      committed_valid <= 1'b0;
    end else if (commit_pulse) begin
      committed_valid <= 1'b1;
    end
  end

  // A commit in the start cycle is written after the block has read its set
  always_ff @(posedge clk) begin
    if (commit_pulse) begin
      committed <= cfg_sets;
    end
  end

  // One copy per consumer, so each drives only its own unit
  always_ff @(posedge clk) begin
    if (start_pulse) begin
      quant_qmul_dc <= start_config.qmul_dc;
      quant_qmul_ac <= start_config.qmul_ac;
      quant_round <= start_config.round;
      inv_dq_dc <= start_config.dq_dc;
      inv_dq_ac <= start_config.dq_ac;
      decide_lambda <= start_config.lambda;
    end
  end

  // --------------------------------------------------------------------------
  // Line-buffer port
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset_control) begin
      lb_ce <= 2'b00;
    end else if (read_request) begin
      lb_ce <= blk_column[0] ? 2'b10 : 2'b01;
    end else if (block_ending) begin
      lb_ce <= header_column[0] ? 2'b10 : 2'b01;
    end else begin
      lb_ce <= 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    if (read_request) begin
      lb_we <= 1'b0;
      lb_addr <= blk_column[8:1];
    end else begin
      lb_we <= 1'b1;
      lb_addr <= header_column[8:1];
    end
    if (block_ending) begin
      lb_wdata <= final_bottom_row;
    end
  end

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------

  // Block count in two halves, the upper one stepping when a flag kept one
  // step ahead says that the lower one is all ones
  logic [15:0] blocks_low;
  logic [15:0] blocks_high;
  logic        blocks_low_full;

  always_ff @(posedge clk) begin
    if (reset_count) begin
      blocks_low      <= 16'd0;
      blocks_high     <= 16'd0;
      blocks_low_full <= 1'b0;
    end else if (final_valid) begin
      blocks_low      <= blocks_low + 16'd1;
      blocks_low_full <= blocks_low == 16'hFFFE;
      if (blocks_low_full) begin
        blocks_high <= blocks_high + 16'd1;
      end
    end
  end

  assign stat_blocks = {blocks_high, blocks_low};

  always_ff @(posedge clk) begin
    if (reset_control) begin
      stat_last_slot <= '0;
    end else if (final_valid) begin
      stat_last_slot <= decision_slot;
    end
  end

endmodule
