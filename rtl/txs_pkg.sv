// ============================================================================
// txs_pkg.sv : sighet-txs parameters, depths and stream types
// ============================================================================

package txs_pkg;

  // Lanes
  localparam int LANES = 4;
  localparam int PARTS4 = 4 / LANES;
  localparam int PARTS8 = 8 / LANES;

  // Pipeline depths, read by model/schedule.py
  localparam int PRED_DEPTH  = 3;
  localparam int FWD_DEPTH4  = 5;
  localparam int FWD_DEPTH8  = 11;
  localparam int QUANT_DEPTH = 4;
  localparam int DEQ_DEPTH   = 2;
  localparam int INV_DEPTH4  = 6;
  localparam int INV_DEPTH8  = 9;
  localparam int RATE_DEPTH  = 3;
  localparam int COST_DEPTH  = 12;
  localparam int DECIDE_DEPTH = 3;

  // Kernels
  localparam logic [1:0] KERNEL_DCT  = 2'd0;
  localparam logic [1:0] KERNEL_ADST = 2'd1;
  localparam logic [1:0] KERNEL_ID   = 2'd2;

  // Intra modes
  localparam logic [1:0] MODE_DC    = 2'd0;
  localparam logic [1:0] MODE_V     = 2'd1;
  localparam logic [1:0] MODE_H     = 2'd2;
  localparam logic [1:0] MODE_PAETH = 2'd3;

  // Stream tag
  typedef struct packed {
    logic       size8;
    logic [1:0] leaf;
    logic [2:0] ttype;
    logic       row_pass;
    logic [2:0] index;
    logic [1:0] part;
    logic [2:0] bank;
    logic       last;
  } tag_t;

  // Configuration set of one segment
  typedef struct packed {
    logic [15:0] qmul_dc;
    logic [15:0] qmul_ac;
    logic [15:0] dq_dc;
    logic [15:0] dq_ac;
    logic [7:0]  round;
    logic [15:0] lambda;
  } seg_config_t;

  localparam seg_config_t SEG_CONFIG_RESET = {
    16'd1024,
    16'd1024,
    16'd64,
    16'd64,
    8'd128,
    16'd64
  };

  // Kernel of a transform type, column pass first
  function automatic logic [1:0] column_kernel(input logic [2:0] ttype);
    case (ttype)
      3'd1, 3'd3: column_kernel = KERNEL_ADST;
      3'd4, 3'd6: column_kernel = KERNEL_ID;
      default:    column_kernel = KERNEL_DCT;
    endcase
  endfunction

  function automatic logic [1:0] row_kernel(input logic [2:0] ttype);
    case (ttype)
      3'd2, 3'd3: row_kernel = KERNEL_ADST;
      3'd4, 3'd5: row_kernel = KERNEL_ID;
      default:    row_kernel = KERNEL_DCT;
    endcase
  endfunction

endpackage
