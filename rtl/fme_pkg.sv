// ============================================================================
// fme_pkg.sv
// Shared types and constants of the fme block
// ============================================================================

package fme_pkg;

  // Vectors
  typedef struct packed {
    logic signed [15:0] y;
    logic signed [15:0] x;
  } vec_t;

  // Command slot contents. The lower range bounds keep bits 15:1 alone,
  // because the clamp rounds them up to an even or a multiple of four and
  // bit 0 never reaches the result.
  typedef struct packed {
    logic [7:0]          tag;
    logic                rp;
    logic                bt8;
    logic                s1en;
    logic                qen;
    logic [7:0]          lambda;
    logic signed [15:1]  xmin;
    logic signed [15:0]  xmax;
    logic signed [15:1]  ymin;
    logic signed [15:0]  ymax;
    vec_t                wc;
    vec_t                vb;
    vec_t [4:0]          s0;
    vec_t [4:0]          mvp;
  } slot_t;

  // One partition of a result record
  typedef struct packed {
    logic signed [15:0]  mvx;
    logic signed [15:0]  mvy;
    logic [23:0]         cost;
  } part_result_t;

  // Record types and error codes
  localparam logic [3:0] REC_RESULT      = 4'd1;
  localparam logic [3:0] REC_ERROR       = 4'd2;

  localparam logic [7:0] ERR_CMD_LENGTH  = 8'd1;
  localparam logic [7:0] ERR_CMD_TYPE    = 8'd2;
  localparam logic [7:0] ERR_WIN_LENGTH  = 8'd3;
  localparam logic [7:0] ERR_WIN_STRAY   = 8'd4;
  localparam logic [7:0] ERR_WIN_SKIP    = 8'd5;
  localparam logic [7:0] ERR_ORG_LENGTH  = 8'd6;
  localparam logic [7:0] ERR_ORG_STRAY   = 8'd7;
  localparam logic [7:0] ERR_ORG_SKIP    = 8'd8;

  // Packet and load types
  localparam logic [3:0] PKT_MB          = 4'd1;
  localparam logic [3:0] PKT_CONFIG      = 4'd2;
  localparam logic [3:0] LOAD_WINDOW     = 4'd3;
  localparam logic [3:0] LOAD_ORIGINAL   = 4'd4;

endpackage
