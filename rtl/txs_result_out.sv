// ============================================================================
// txs_result_out.sv : level writer, store ping-pong, result packets
// ============================================================================

module txs_result_out
  import txs_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  // Level stream from the quantizer
  input  logic                lvl_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  tag_t                lvl_tag,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic signed [15:0]  lvl_level [LANES],
  input  logic                blk_store,

  // Block result
  input  logic                final_valid,
  input  logic [511:0]        final_recon,
  input  logic [127:0]        decision_word,
  input  logic                final_split,
  input  logic [2:0]          final_type8,
  input  logic [11:0]         final_type4,
  output logic [1:0]          store_free,

  // Coefficient store 0
  output logic                cs0_ce,
  output logic                cs0_we,
  output logic [7:0]          cs0_addr,
  output logic [127:0]        cs0_wdata,
  input  logic [127:0]        cs0_rdata,

  // Coefficient store 1
  output logic                cs1_ce,
  output logic                cs1_we,
  output logic [7:0]          cs1_addr,
  output logic [127:0]        cs1_wdata,
  input  logic [127:0]        cs1_rdata,

  // Result-out port
  output logic                ro_valid,
  input  logic                ro_ready,
  output logic                ro_first,
  output logic                ro_last,
  output logic [191:0]        ro_data
);

  localparam logic [7:0] RECON_WORD    = 8'd112;
  localparam logic [7:0] DECISION_WORD = 8'd116;

  // Read kinds
  localparam logic [1:0] KIND_DECISION = 2'd0;
  localparam logic [1:0] KIND_RECON    = 2'd1;
  localparam logic [1:0] KIND_LEVEL    = 2'd2;

  // ==========================================================================
  // Level writer
  // ==========================================================================

  logic [7:0][15:0] assembly8;
  logic [7:0][15:0] assembly4;
  logic [7:0][15:0] merged;
  logic [2:0]       slot_base;
  logic             word_done;
  logic [7:0]       level_addr;

  // Slot of lane 0 in the word
  always_comb begin
    if (lvl_tag.size8) begin
      slot_base = 3'(int'(lvl_tag.part) * LANES);
    end else begin
      slot_base = 3'({lvl_tag.index[0], 2'b00} + int'(lvl_tag.part) * LANES);
    end
  end

  // Word complete, and its store address
  always_comb begin
    if (lvl_tag.size8) begin
      word_done  = lvl_valid & (int'(lvl_tag.part) == PARTS8 - 1);
      level_addr = {2'b00, lvl_tag.ttype, lvl_tag.index};
    end else begin
      word_done  = lvl_valid & lvl_tag.index[0] & (int'(lvl_tag.part) == PARTS4 - 1);
      level_addr = 8'd56 + 8'd14 * 8'(lvl_tag.leaf) + {4'd0, lvl_tag.ttype, lvl_tag.index[1]};
    end
  end

  // Beat merged into its stream's word
  always_comb begin
    merged = lvl_tag.size8 ? assembly8 : assembly4;
    for (int lane = 0; lane < LANES; lane++) begin
      merged[slot_base + 3'(lane)] = lvl_level[lane];
    end
  end

  always_ff @(posedge clk) begin
    if (lvl_valid && lvl_tag.size8) begin
      assembly8 <= merged;
    end
    if (lvl_valid && !lvl_tag.size8) begin
      assembly4 <= merged;
    end
  end

  // ==========================================================================
  // Final words 112..116
  // ==========================================================================

  logic [127:0] final_words [5];
  logic         final_active;
  logic [2:0]   final_index;
  logic         final_store;
  logic         final_write;

  // Level writes go first because their word is not held anywhere else
  assign final_write = final_active & ~word_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      final_active <= 1'b0;
    end else if (final_valid) begin
      final_active <= 1'b1;
    end else if (final_write && final_index == 3'd4) begin
      final_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (final_valid) begin
      final_index <= 3'd0;
      final_store <= blk_store;
      for (int k = 0; k < 4; k++) begin
        final_words[k] <= final_recon[128 * k +: 128];
      end
      final_words[4] <= decision_word;
    end else if (final_write) begin
      final_index <= final_index + 3'd1;
    end
  end

  // Winner of each store
  logic        split_of [2];
  logic [2:0]  type8_of [2];
  logic [11:0] type4_of [2];

  always_ff @(posedge clk) begin
    if (final_valid) begin
      split_of[blk_store] <= final_split;
      type8_of[blk_store] <= final_type8;
      type4_of[blk_store] <= final_type4;
    end
  end

  // ==========================================================================
  // Packet reader
  // ==========================================================================

  logic       read_store;
  logic       reader_active;
  logic [3:0] read_step;
  logic       issuing;
  logic       read_go;
  logic       store_ready;
  logic [1:0] step_kind;
  logic [2:0] step_word;
  logic [7:0] read_addr;
  logic       step_credit;
  logic       credit_ok;

  // In-flight reads, one entry per cycle of SRAM latency
  logic       flight_valid [3];
  logic [1:0] flight_kind  [3];
  logic       flight_odd   [3];
  logic       flight_last  [3];

  // Store write of this cycle
  logic         write_go;
  logic         write_store;
  logic [7:0]   write_addr;
  logic [127:0] write_word;

  // Output buffer, head drives the port
  logic         head_valid;
  logic         head_first;
  logic         head_last;
  logic [191:0] head_data;
  logic         skid_valid;
  logic         skid_first;
  logic         skid_last;
  logic [191:0] skid_data;

  logic [1:0]   beats_held;
  logic [127:0] read_word;
  logic [127:0] recon_word;
  logic         beat_push;
  logic [191:0] beat_data;
  logic         beat_first;
  logic         beat_last;
  logic         packet_done;

  // Read order: decision, then each reconstruction word before its two level words
  always_comb begin
    case (read_step)
      4'd0:    {step_kind, step_word} = {KIND_DECISION, 3'd0};
      4'd1:    {step_kind, step_word} = {KIND_RECON, 3'd0};
      4'd2:    {step_kind, step_word} = {KIND_LEVEL, 3'd0};
      4'd3:    {step_kind, step_word} = {KIND_LEVEL, 3'd1};
      4'd4:    {step_kind, step_word} = {KIND_RECON, 3'd1};
      4'd5:    {step_kind, step_word} = {KIND_LEVEL, 3'd2};
      4'd6:    {step_kind, step_word} = {KIND_LEVEL, 3'd3};
      4'd7:    {step_kind, step_word} = {KIND_RECON, 3'd2};
      4'd8:    {step_kind, step_word} = {KIND_LEVEL, 3'd4};
      4'd9:    {step_kind, step_word} = {KIND_LEVEL, 3'd5};
      4'd10:   {step_kind, step_word} = {KIND_RECON, 3'd3};
      4'd11:   {step_kind, step_word} = {KIND_LEVEL, 3'd6};
      default: {step_kind, step_word} = {KIND_LEVEL, 3'd7};
    endcase
  end

  // Store address of the step
  always_comb begin
    logic [1:0] leaf;
    logic [2:0] leaf_type;

    leaf      = step_word[2:1];
    leaf_type = type4_of[read_store][3 * leaf +: 3];
    case (step_kind)
      KIND_DECISION: read_addr = DECISION_WORD;
      KIND_RECON:    read_addr = RECON_WORD + {5'd0, step_word};
      default: begin
        if (split_of[read_store]) begin
          read_addr = 8'd56 + 8'd14 * {6'd0, leaf} + {4'd0, leaf_type, step_word[0]};
        end else begin
          read_addr = {2'b00, type8_of[read_store], step_word};
        end
      end
    endcase
  end

  // A beat read is issued only if the output buffer has room for it
  always_comb begin
    logic [2:0] pending;

    pending = {1'b0, beats_held};
    for (int stage = 0; stage < 3; stage++) begin
      if (flight_valid[stage] && flight_kind[stage] != KIND_RECON) begin
        pending = pending + 3'd1;
      end
    end
    credit_ok = pending < 3'd2;
  end

  assign store_ready = ~store_free[read_store] & ~(final_active & (final_store == read_store));
  assign issuing     = reader_active & (read_step <= 4'd12);
  assign step_credit = (step_kind == KIND_RECON) | credit_ok;
  assign read_go     = issuing & step_credit & ~(write_go & (write_store == read_store));
  assign packet_done = flight_valid[2] & flight_last[2];

  always_ff @(posedge clk) begin
    if (rst) begin
      reader_active <= 1'b0;
      read_store    <= 1'b0;
      read_step     <= 4'd0;
    end else begin
      if (!reader_active && store_ready) begin
        reader_active <= 1'b1;
        read_step     <= 4'd0;
      end else if (read_go) begin
        read_step <= read_step + 4'd1;
      end

      if (packet_done) begin
        reader_active <= 1'b0;
        read_store    <= ~read_store;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stage = 0; stage < 3; stage++) begin
        flight_valid[stage] <= 1'b0;
      end
    end else begin
      flight_valid[0] <= read_go;
      flight_valid[1] <= flight_valid[0];
      flight_valid[2] <= flight_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    flight_kind[0] <= step_kind;
    flight_odd[0]  <= step_word[0];
    flight_last[0] <= read_step == 4'd12;
    for (int stage = 1; stage < 3; stage++) begin
      flight_kind[stage] <= flight_kind[stage - 1];
      flight_odd[stage]  <= flight_odd[stage - 1];
      flight_last[stage] <= flight_last[stage - 1];
    end
  end

  // Beat from the returning word
  assign read_word  = read_store ? cs1_rdata : cs0_rdata;
  assign beat_push  = flight_valid[2] & (flight_kind[2] != KIND_RECON);
  assign beat_first = flight_kind[2] == KIND_DECISION;
  assign beat_last  = flight_last[2];

  always_comb begin
    if (flight_kind[2] == KIND_DECISION) begin
      beat_data = {64'd0, read_word};
    end else if (flight_odd[2]) begin
      beat_data = {recon_word[127:64], read_word};
    end else begin
      beat_data = {recon_word[63:0], read_word};
    end
  end

  always_ff @(posedge clk) begin
    if (flight_valid[2] && flight_kind[2] == KIND_RECON) begin
      recon_word <= read_word;
    end
  end

  // ==========================================================================
  // Store state
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      store_free <= 2'b11;
    end else begin
      if (final_valid) begin
        store_free[blk_store] <= 1'b0;
      end
      if (packet_done) begin
        store_free[read_store] <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // SRAM ports
  // ==========================================================================

  logic         write_to   [2];
  logic         read_from  [2];
  logic         port_ce    [2];
  logic         port_we    [2];
  logic [7:0]   port_addr  [2];
  logic [127:0] port_wdata;

  assign write_go    = word_done | final_write;
  assign write_store = word_done ? blk_store : final_store;
  assign write_addr  = word_done ? level_addr : RECON_WORD + {5'd0, final_index};
  assign write_word  = word_done ? merged : final_words[final_index];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      write_to[s]  = write_go & (write_store == 1'(s));
      read_from[s] = read_go & (read_store == 1'(s));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < 2; s++) begin
        port_ce[s] <= 1'b0;
        port_we[s] <= 1'b0;
      end
    end else begin
      for (int s = 0; s < 2; s++) begin
        port_ce[s] <= write_to[s] | read_from[s];
        port_we[s] <= write_to[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      port_addr[s] <= write_to[s] ? write_addr : read_addr;
    end
    if (write_go) begin
      port_wdata <= write_word;
    end
  end

  assign cs0_ce    = port_ce[0];
  assign cs0_we    = port_we[0];
  assign cs0_addr  = port_addr[0];
  assign cs0_wdata = port_wdata;
  assign cs1_ce    = port_ce[1];
  assign cs1_we    = port_we[1];
  assign cs1_addr  = port_addr[1];
  assign cs1_wdata = port_wdata;

  // ==========================================================================
  // Output skid buffer
  // ==========================================================================

  logic pop;

  // ro_valid is gated by rst so that no beat leaves in the first cycle of a
  // reset, before the buffer registers have been cleared.
  assign ro_valid   = head_valid & ~rst;
  assign ro_first   = head_first;
  assign ro_last    = head_last;
  assign ro_data    = head_data;
  assign pop        = ro_valid & ro_ready;
  assign beats_held = {1'b0, head_valid} + {1'b0, skid_valid};

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      head_valid <= skid_valid | beat_push | (head_valid & ~pop);
      skid_valid <= skid_valid ? (~pop | beat_push) : (beat_push & head_valid & ~pop);
    end
  end

  // The head loads when it pops or is empty. Its flops are split into groups,
  // each with its own registered empty flag and enable gate, so that the
  // ro_ready input reaches a few gates instead of a buffer tree over every
  // head flop.
  localparam int HEAD_BITS       = 194;
  localparam int HEAD_GROUPS     = 16;
  localparam int HEAD_GROUP_BITS = (HEAD_BITS + HEAD_GROUPS - 1) / HEAD_GROUPS;

  logic [HEAD_BITS-1:0] head_next;
  logic [HEAD_BITS-1:0] head_word;
  logic                 head_empty [HEAD_GROUPS];
  logic                 head_load  [HEAD_GROUPS];

  always_ff @(posedge clk) begin
    for (int g = 0; g < HEAD_GROUPS; g++) begin
      if (rst) begin
        head_empty[g] <= 1'b1;
      end else begin
        head_empty[g] <= ~(skid_valid | beat_push | (head_valid & ~pop));
      end
    end
  end

  always_comb begin
    for (int g = 0; g < HEAD_GROUPS; g++) begin
      head_load[g] = ro_ready | head_empty[g];
    end
  end

  assign head_next = skid_valid ? {skid_first, skid_last, skid_data} : {beat_first, beat_last, beat_data};

  always_ff @(posedge clk) begin
    for (int b = 0; b < HEAD_BITS; b++) begin
      if (head_load[b / HEAD_GROUP_BITS]) begin
        head_word[b] <= head_next[b];
      end
    end
  end

  assign {head_first, head_last, head_data} = head_word;

  // A beat arriving behind a held head goes to the skid register. Writing it
  // also when the head pops in the same cycle is harmless, because the skid
  // then stays empty, and it keeps ro_ready off these enables.
  always_ff @(posedge clk) begin
    if (beat_push && head_valid) begin
      skid_first <= beat_first;
      skid_last  <= beat_last;
      skid_data  <= beat_data;
    end
  end

endmodule
