// ============================================================================
// txs_block_in.sv : block-in port, staging buffer, protocol checks
// ============================================================================

module txs_block_in
  import txs_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  // Block-in port
  input  logic         bi_valid,
  output logic         bi_ready,
  input  logic         bi_header,
  input  logic [63:0]  bi_data,

  // Staged block
  output logic         blk_valid,
  output logic [1:0]   blk_mode,
  output logic [8:0]   blk_column,
  output logic         blk_top,
  output logic         blk_left,
  output logic [1:0]   blk_segment,
  output logic [7:0]   blk_tag,
  output logic [511:0] blk_src,
  input  logic         blk_take,

  // Protocol counters
  output logic [31:0]  hdr_aborts,
  output logic [31:0]  orphan_rows,
  output logic [31:0]  resync_drops
);

  // Skid buffer
  logic        head_valid;
  logic        head_header;
  logic [63:0] head_data;
  logic        skid_valid;
  logic        skid_header;
  logic [63:0] skid_data;
  logic        push;
  logic        pop;

  // Block framing
  logic       in_block;
  logic       dropping;
  logic       waiting_restart;
  logic [2:0] row_index;

  // Beat decode
  logic header_beat;
  logic row_beat;
  logic restart_point;
  logic abort;
  logic wait_after_header;
  logic accept_header;

  // bi_ready is gated by rst so that no beat transfers in the first cycle of
  // a reset, before the skid registers have been cleared.
  assign bi_ready = ~skid_valid & ~rst;
  assign push     = bi_valid & bi_ready;
  assign pop      = head_valid & ~blk_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      head_valid <= skid_valid | push | (head_valid & ~pop);
      skid_valid <= skid_valid ? ~pop : (push & head_valid & ~pop);
    end
  end

  always_ff @(posedge clk) begin
    if (skid_valid) begin
      if (pop) begin
        head_header <= skid_header;
        head_data   <= skid_data;
      end
    end else if (push) begin
      if (!head_valid || pop) begin
        head_header <= bi_header;
        head_data   <= bi_data;
      end else begin
        skid_header <= bi_header;
        skid_data   <= bi_data;
      end
    end
  end

  // Header and restart rule
  assign header_beat       = pop & head_header;
  assign row_beat          = pop & ~head_header;
  assign restart_point     = ~head_data[11] & ~head_data[12];
  assign abort             = header_beat & in_block;
  assign wait_after_header = waiting_restart | in_block;
  assign accept_header     = header_beat & (~wait_after_header | restart_point);

  always_ff @(posedge clk) begin
    if (rst) begin
      in_block        <= 1'b0;
      dropping        <= 1'b0;
      waiting_restart <= 1'b1;
      row_index       <= 3'd0;
      blk_valid       <= 1'b0;
    end else begin
      if (header_beat) begin
        in_block        <= 1'b1;
        dropping        <= ~accept_header;
        waiting_restart <= wait_after_header & ~restart_point;
        row_index       <= 3'd0;
      end else if (row_beat && in_block) begin
        row_index <= row_index + 3'd1;
        if (row_index == 3'd7) begin
          in_block  <= 1'b0;
          blk_valid <= ~dropping;
        end
      end

      if (blk_take) begin
        blk_valid <= 1'b0;
      end
    end
  end

  // Staging buffer
  always_ff @(posedge clk) begin
    if (accept_header) begin
      blk_mode    <= head_data[1:0];
      blk_column  <= head_data[10:2];
      blk_top     <= head_data[11];
      blk_left    <= head_data[12];
      blk_segment <= head_data[14:13];
      blk_tag     <= head_data[22:15];
    end

    // Constant slices, because Yosys turns a variable write offset into a
    // negative shift, which the netlist simulation in Verilator gets wrong.
    for (int r = 0; r < 8; r++) begin
      if (row_beat && in_block && !dropping && row_index == 3'(r)) begin
        blk_src[64 * r +: 64] <= head_data;
      end
    end
  end

  // Protocol counters
  //
  // Each counter runs in two 16-bit halves. The upper half steps when the
  // lower half is all ones, which a flag registered one step ahead tells, so
  // no carry runs through 32 bits and both halves change in the same cycle.
  localparam int COUNTERS = 3;

  logic        count_event [COUNTERS];
  logic [15:0] count_low   [COUNTERS];
  logic [15:0] count_high  [COUNTERS];
  logic        count_full  [COUNTERS];

  assign count_event[0] = abort;
  assign count_event[1] = row_beat & ~in_block;
  assign count_event[2] = row_beat & in_block & dropping & (row_index == 3'd7);

  always_ff @(posedge clk) begin
    for (int n = 0; n < COUNTERS; n++) begin
      if (rst) begin
        count_low[n]  <= 16'd0;
        count_high[n] <= 16'd0;
        count_full[n] <= 1'b0;
      end else if (count_event[n]) begin
        count_low[n]  <= count_low[n] + 16'd1;
        count_full[n] <= count_low[n] == 16'hFFFE;
        if (count_full[n]) begin
          count_high[n] <= count_high[n] + 16'd1;
        end
      end
    end
  end

  assign hdr_aborts   = {count_high[0], count_low[0]};
  assign orphan_rows  = {count_high[1], count_low[1]};
  assign resync_drops = {count_high[2], count_low[2]};

endmodule
