// ============================================================================
// fme_align.sv
// Window capture, set select and row rotation
// ============================================================================

module fme_align (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_mode,

  // Read issued this cycle
  input  logic          rd_valid,
  input  logic          rd_second,
  input  logic          rd_set,
  input  logic [1:0]    rd_bank,
  input  logic          rd_swap,
  input  logic [2:0]    rd_rotate,
  input  logic [4:0]    rd_row,
  input  logic          rd_px,
  input  logic          rd_py,
  input  logic          rd_wide,

  // Window macros
  input  logic [63:0]   win_a0_dout,
  input  logic [63:0]   win_a1_dout,
  input  logic [63:0]   win_b0_dout,
  input  logic [63:0]   win_b1_dout,

  // Rotated row, 22 pixels from the pass's left column
  output logic          row_valid,
  output logic [175:0]  row_pixels,
  output logic [4:0]    row_index,
  output logic          row_px,
  output logic          row_py,
  output logic          row_wide
);

  // --------------------------------------------------------------------------
  // Stage 1: capture
  // --------------------------------------------------------------------------

  logic          request_valid;
  logic          request_second;
  logic          request_set;
  logic [1:0]    request_bank;
  logic          request_swap;
  logic [2:0]    request_rotate;
  logic [4:0]    request_row;
  logic          request_px;
  logic          request_py;
  logic          request_wide;
  logic          capture_clk;
  logic [63:0]   capture_a0;
  logic [63:0]   capture_a1;
  logic [63:0]   capture_b0;
  logic [63:0]   capture_b1;
  logic          tag_valid;
  logic          tag_second;
  logic          tag_set;
  logic          tag_swap;
  logic [2:0]    tag_rotate;
  logic [4:0]    tag_row;
  logic          tag_px;
  logic          tag_py;
  logic          tag_wide;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      tag_valid     <= 1'b0;
    end else begin
      request_valid <= rd_valid;
      tag_valid     <= request_valid;
    end
  end

  logic request_clk;

  fme_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (rd_valid),
    .test_enable (test_mode),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_second <= rd_second;
    request_set    <= rd_set;
    request_bank   <= rd_bank;
    request_swap   <= rd_swap;
    request_rotate <= rd_rotate;
    request_row    <= rd_row;
    request_px     <= rd_px;
    request_py     <= rd_py;
    request_wide   <= rd_wide;
  end

  fme_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (request_valid),
    .test_enable (test_mode),
    .gated_clk   (capture_clk)
  );

  // Only the macros that were read are captured
  logic [3:0] capture_enable;
  logic [3:0] capture_word_clk;

  assign capture_enable = {request_bank & {2{request_valid & request_set}},
                           request_bank & {2{request_valid & ~request_set}}};

  for (genvar index = 0; index < 4; index++) begin : g_capture
    fme_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (capture_enable[index]),
      .test_enable (test_mode),
      .gated_clk   (capture_word_clk[index])
    );
  end

  // The macro outputs arrive late in the cycle, so they go straight into
  // these registers.
  always_ff @(posedge capture_word_clk[0])
    capture_a0 <= win_a0_dout;

  always_ff @(posedge capture_word_clk[1])
    capture_a1 <= win_a1_dout;

  always_ff @(posedge capture_word_clk[2])
    capture_b0 <= win_b0_dout;

  always_ff @(posedge capture_word_clk[3])
    capture_b1 <= win_b1_dout;

  always_ff @(posedge capture_clk) begin
    tag_second <= request_second;
    tag_set    <= request_set;
    tag_swap   <= request_swap;
    tag_rotate <= request_rotate;
    tag_row    <= request_row;
    tag_px     <= request_px;
    tag_py     <= request_py;
    tag_wide   <= request_wide;
  end

  // --------------------------------------------------------------------------
  // Stage 2: set select and rotate
  // --------------------------------------------------------------------------

  logic [127:0]  read_pixels;
  logic [127:0]  first_pixels;
  logic [255:0]  both_pixels;
  logic [255:0]  rotated;

  always_comb begin
    logic [63:0] bank0;
    logic [63:0] bank1;
    bank0 = tag_set ? capture_b0 : capture_a0;
    bank1 = tag_set ? capture_b1 : capture_a1;
    read_pixels = tag_swap ? {bank0, bank1} : {bank1, bank0};
  end

  assign both_pixels = {read_pixels, first_pixels};
  assign rotated     = both_pixels >> {tag_rotate, 3'b000};

  logic first_clk;

  fme_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (tag_valid & ~tag_second),
    .test_enable (test_mode),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_pixels <= read_pixels;
  end

  // The rotated row goes to the interpolator's line buffer and vertical
  // filter in the same cycle
  assign row_valid  = tag_valid & tag_second;
  assign row_pixels = rotated[175:0];
  assign row_index  = tag_row;
  assign row_px     = tag_px;
  assign row_py     = tag_py;
  assign row_wide   = tag_wide;

endmodule
