// ============================================================================
// fme_interp.sv
// Six-tap half-pel interpolator and phase buffer
// ============================================================================

module fme_interp (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_mode,

  // Rotated rows
  input  logic            row_valid,
  input  logic [175:0]    row_pixels,
  input  logic [4:0]      row_index,
  input  logic            row_px,
  input  logic            row_py,
  input  logic            row_wide,

  // Block row release
  input  logic            shift_four,
  input  logic            shift_five,

  // Half-lines 0 to 8 of the current block row
  output logic [2375:0]   lines,
  output logic [3:0]      pair_count,
  output logic            pair_written
);

  localparam int COLUMNS = 22;
  localparam int SAMPLES = 17;
  localparam int LATTICE = 33;
  localparam int LEFT    = 14;

  // --------------------------------------------------------------------------
  // Arithmetic
  // --------------------------------------------------------------------------

  function automatic logic signed [15:0] tap_pixels(input logic [7:0] e, input logic [7:0] f,
                                                    input logic [7:0] g, input logic [7:0] h,
                                                    input logic [7:0] i, input logic [7:0] j);
    logic signed [15:0] outer;
    logic signed [15:0] inner;
    logic signed [15:0] centre;
    outer  = $signed({8'd0, e}) + $signed({8'd0, j});
    inner  = $signed({8'd0, f}) + $signed({8'd0, i});
    centre = $signed({8'd0, g}) + $signed({8'd0, h});
    return outer - (inner <<< 2) - inner + (centre <<< 4) + (centre <<< 2);
  endfunction

  function automatic logic signed [20:0] tap_half(input logic signed [14:0] e, input logic signed [14:0] f,
                                                  input logic signed [14:0] g, input logic signed [14:0] h,
                                                  input logic signed [14:0] i, input logic signed [14:0] j);
    logic signed [20:0] outer;
    logic signed [20:0] inner;
    logic signed [20:0] centre;
    outer  = 21'(e) + 21'(j);
    inner  = 21'(f) + 21'(i);
    centre = 21'(g) + 21'(h);
    return outer - (inner <<< 2) - inner + (centre <<< 4) + (centre <<< 2);
  endfunction

  function automatic logic [7:0] clip_pixel(input logic signed [15:0] value);
    if (value < 0) begin
      return 8'd0;
    end else if (value > 255) begin
      return 8'd255;
    end
    return value[7:0];
  endfunction

  // --------------------------------------------------------------------------
  // Line buffer
  // --------------------------------------------------------------------------

  // A narrow pass uses only columns 0 to 13 and samples 0 to 8, so the
  // right columns and the second half of stage B are clocked only for the
  // rows of a wide pass. A wide pass fills all five rows before its first
  // filtered row.
  logic [175:0]                line_rows  [5];
  logic [8*LEFT-1:0]           line_left  [5];
  logic [8*(COLUMNS-LEFT)-1:0] line_right [5];
  logic                        line_clk;
  logic                        line_right_clk;

  for (genvar r = 0; r < 5; r++) begin : g_line_row
    assign line_rows[r] = {line_right[r], line_left[r]};
  end

  fme_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (row_valid),
    .test_enable (test_mode),
    .gated_clk   (line_clk)
  );

  fme_clock_gate u_line_right_gate (
    .clk         (clk),
    .enable      (row_valid & row_wide),
    .test_enable (test_mode),
    .gated_clk   (line_right_clk)
  );

  // The right columns of the row that leaves the buffer are kept for the
  // second cycle of the vertical filter
  logic [8*(COLUMNS-LEFT)-1:0] leaving_row;

  always_ff @(posedge line_clk) begin
    for (int r = 0; r < 4; r++) begin
      line_left[r] <= line_left[r + 1];
    end
    line_left[4] <= row_pixels[0 +: 8*LEFT];
  end

  always_ff @(posedge line_right_clk) begin
    for (int r = 0; r < 4; r++) begin
      line_right[r] <= line_right[r + 1];
    end
    line_right[4] <= row_pixels[8*LEFT +: 8*(COLUMNS-LEFT)];
    leaving_row   <= line_right[0];
  end

  // --------------------------------------------------------------------------
  // Stage A: vertical six-tap, in two parts
  // --------------------------------------------------------------------------

  // Columns 0 to 13 are filtered as the row arrives and columns 14 to 21 in
  // the next cycle, from the shifted buffer, by the same filters. The first
  // half of stage B needs only the left part.
  logic                    vertical_valid;
  logic                    vertical_px;
  logic                    vertical_py;
  logic                    vertical_wide;
  logic [175:0]            centre_row;
  logic signed [14:0]      vertical_sum [COLUMNS];
  logic signed [14:0]      left_sum [LEFT];
  logic signed [14:0]      right_sum [COLUMNS-LEFT];
  logic signed [14:0]      column_sum [LEFT];
  logic                    produce;

  assign produce = row_valid & (row_index >= 5'd5);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vertical_valid <= 1'b0;
    end else begin
      vertical_valid <= produce;
    end
  end

  always_comb begin
    for (int c = 0; c < LEFT; c++) begin
      if (vertical_valid && c < COLUMNS - LEFT) begin
        column_sum[c] = 15'(tap_pixels(leaving_row[8*c +: 8], line_rows[0][8*(c+LEFT) +: 8],
                                          line_rows[1][8*(c+LEFT) +: 8], line_rows[2][8*(c+LEFT) +: 8],
                                          line_rows[3][8*(c+LEFT) +: 8], line_rows[4][8*(c+LEFT) +: 8]));
      end else begin
        column_sum[c] = 15'(tap_pixels(line_rows[0][8*c +: 8], line_rows[1][8*c +: 8],
                                          line_rows[2][8*c +: 8], line_rows[3][8*c +: 8],
                                          line_rows[4][8*c +: 8], row_pixels[8*c +: 8]));
      end
    end
  end

  logic left_clk;
  logic right_clk;

  fme_clock_gate u_left_gate (
    .clk         (clk),
    .enable      (produce),
    .test_enable (test_mode),
    .gated_clk   (left_clk)
  );

  fme_clock_gate u_right_gate (
    .clk         (clk),
    .enable      (vertical_valid & vertical_wide),
    .test_enable (test_mode),
    .gated_clk   (right_clk)
  );

  // With py set the pair is the h/j line of sample row r followed by the
  // G/b line of row r + 1, so the integer row comes one row later.
  always_ff @(posedge left_clk) begin
    vertical_px   <= row_px;
    vertical_py   <= row_py;
    vertical_wide <= row_wide;
    centre_row    <= row_py ? line_rows[3] : line_rows[2];
    for (int c = 0; c < LEFT; c++) begin
      left_sum[c] <= column_sum[c];
    end
  end

  always_ff @(posedge right_clk) begin
    for (int c = 0; c < COLUMNS - LEFT; c++) begin
      right_sum[c] <= column_sum[c];
    end
  end

  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      vertical_sum[c] = (c < LEFT) ? left_sum[c] : right_sum[c - LEFT];
    end
  end

  // --------------------------------------------------------------------------
  // Stage B: horizontal six-tap and centre phase, in two halves
  // --------------------------------------------------------------------------

  // A row arrives at most every other cycle, so one set of filters takes
  // samples 0 to 8 in the first cycle and 9 to 16 in the second.
  localparam int HALF = 9;

  logic                 second_half;
  logic                 lattice_valid;
  logic                 horizontal_px;
  logic                 horizontal_py;
  logic                 horizontal_wide;
  logic [7:0]           integer_value  [SAMPLES];
  logic [7:0]           vertical_value [SAMPLES];
  logic signed [9:0]    half_value     [SAMPLES];
  logic signed [9:0]    centre_value   [SAMPLES];
  logic [7:0]           integer_first  [HALF];
  logic [7:0]           vertical_first [HALF];
  logic signed [9:0]    half_first     [HALF];
  logic signed [9:0]    centre_first   [HALF];
  logic [7:0]           integer_second  [SAMPLES-HALF];
  logic [7:0]           vertical_second [SAMPLES-HALF];
  logic signed [9:0]    half_second     [SAMPLES-HALF];
  logic signed [9:0]    centre_second   [SAMPLES-HALF];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_half   <= 1'b0;
      lattice_valid <= 1'b0;
    end else begin
      second_half   <= vertical_valid;
      lattice_valid <= second_half;
    end
  end

  logic [7:0]           half_pixels [HALF + 5];
  logic signed [14:0]   half_sums   [HALF + 5];
  logic [7:0]           integer_next  [HALF];
  logic [7:0]           vertical_next [HALF];
  logic signed [9:0]    half_next     [HALF];
  logic signed [9:0]    centre_next   [HALF];

  always_comb begin
    for (int c = 0; c < HALF + 5; c++) begin
      if (second_half && c + HALF < COLUMNS) begin
        half_pixels[c] = centre_row[8*(c + HALF) +: 8];
        half_sums[c]   = vertical_sum[c + HALF];
      end else begin
        half_pixels[c] = centre_row[8*c +: 8];
        half_sums[c]   = vertical_sum[c];
      end
    end
    for (int s = 0; s < HALF; s++) begin
      logic signed [15:0] b_sum;
      logic signed [20:0] j_sum;
      b_sum = tap_pixels(half_pixels[s], half_pixels[s+1], half_pixels[s+2],
                         half_pixels[s+3], half_pixels[s+4], half_pixels[s+5]);
      j_sum = tap_half(half_sums[s], half_sums[s+1], half_sums[s+2],
                       half_sums[s+3], half_sums[s+4], half_sums[s+5]);
      integer_next[s]  = half_pixels[s+2];
      vertical_next[s] = clip_pixel((16'(half_sums[s+2]) + 16'sd16) >>> 5);
      half_next[s]     = 10'((b_sum + 16'sd16) >>> 5);
      centre_next[s]   = 10'((j_sum + 21'sd512) >>> 10);
    end
  end

  logic first_half_clk;
  logic second_half_clk;

  fme_clock_gate u_first_half_gate (
    .clk         (clk),
    .enable      (vertical_valid),
    .test_enable (test_mode),
    .gated_clk   (first_half_clk)
  );

  fme_clock_gate u_second_half_gate (
    .clk         (clk),
    .enable      (second_half & horizontal_wide),
    .test_enable (test_mode),
    .gated_clk   (second_half_clk)
  );

  always_ff @(posedge first_half_clk) begin
    horizontal_px   <= vertical_px;
    horizontal_py   <= vertical_py;
    horizontal_wide <= vertical_wide;
    for (int s = 0; s < HALF; s++) begin
      integer_first[s]  <= integer_next[s];
      vertical_first[s] <= vertical_next[s];
      half_first[s]     <= half_next[s];
      centre_first[s]   <= centre_next[s];
    end
  end

  always_ff @(posedge second_half_clk) begin
    for (int s = 0; s < SAMPLES - HALF; s++) begin
      integer_second[s]  <= integer_next[s];
      vertical_second[s] <= vertical_next[s];
      half_second[s]     <= half_next[s];
      centre_second[s]   <= centre_next[s];
    end
  end

  always_comb begin
    for (int s = 0; s < SAMPLES; s++) begin
      if (s < HALF) begin
        integer_value[s]  = integer_first[s];
        vertical_value[s] = vertical_first[s];
        half_value[s]     = half_first[s];
        centre_value[s]   = centre_first[s];
      end else begin
        integer_value[s]  = integer_second[s - HALF];
        vertical_value[s] = vertical_second[s - HALF];
        half_value[s]     = half_second[s - HALF];
        centre_value[s]   = centre_second[s - HALF];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage C: clip and lattice lines
  // --------------------------------------------------------------------------

  logic [8*2*SAMPLES-1:0]  integer_line;
  logic [8*2*SAMPLES-1:0]  vertical_line;
  logic [8*LATTICE-1:0]    new_first;
  logic [8*LATTICE-1:0]    new_second;

  always_comb begin
    for (int s = 0; s < SAMPLES; s++) begin
      integer_line[16*s +: 8]      = integer_value[s];
      integer_line[16*s + 8 +: 8]  = clip_pixel(16'(half_value[s]));
      vertical_line[16*s +: 8]     = vertical_value[s];
      vertical_line[16*s + 8 +: 8] = clip_pixel(16'(centre_value[s]));
    end
  end

  // Start the lattice one value later when px is set
  always_comb begin
    logic [8*LATTICE-1:0] integer_shifted;
    logic [8*LATTICE-1:0] vertical_shifted;
    integer_shifted  = horizontal_px ? integer_line[8 +: 8*LATTICE]  : integer_line[0 +: 8*LATTICE];
    vertical_shifted = horizontal_px ? vertical_line[8 +: 8*LATTICE] : vertical_line[0 +: 8*LATTICE];
    new_first  = horizontal_py ? vertical_shifted : integer_shifted;
    new_second = horizontal_py ? integer_shifted  : vertical_shifted;
  end

  // --------------------------------------------------------------------------
  // Phase buffer
  // --------------------------------------------------------------------------

  // Nine pairs of half-lines. The lanes read pairs 0 to 4. A finished block
  // row moves the buffer down by four pairs, or by five at the end of a pass
  // because pass boundaries share no half-line.
  logic [2*LATTICE*8-1:0]  pairs [9];
  logic [3:0]              count;
  logic [3:0]              shift;
  logic [3:0]              write_slot;

  assign shift      = shift_five ? 4'd5 : (shift_four ? 4'd4 : 4'd0);
  assign write_slot = count - shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count        <= 4'd0;
      pair_written <= 1'b0;
    end else begin
      count        <= count - shift + {3'd0, lattice_valid};
      pair_written <= lattice_valid;
    end
  end

  for (genvar i = 0; i < 9; i++) begin : g_pair
    logic                   write_here;
    logic                   shift_here;
    logic                   pair_clk;
    logic [2*LATTICE*8-1:0] stored;

    assign pairs[i] = stored;

    assign write_here = lattice_valid & (write_slot == 4'(i));
    assign shift_here = (shift == 4'd4 && i + 4 < 9) || (shift == 4'd5 && i + 5 < 9);

    fme_clock_gate u_pair_gate (
      .clk         (clk),
      .enable      (write_here | shift_here),
      .test_enable (test_mode),
      .gated_clk   (pair_clk)
    );

    if (i + 5 < 9) begin : g_both
      always_ff @(posedge pair_clk) begin
        if (write_here) begin
          stored <= {new_second, new_first};
        end else if (shift == 4'd5) begin
          stored <= pairs[i + 5];
        end else begin
          stored <= pairs[i + 4];
        end
      end
    end else if (i + 4 < 9) begin : g_four
      always_ff @(posedge pair_clk) begin
        if (write_here) begin
          stored <= {new_second, new_first};
        end else begin
          stored <= pairs[i + 4];
        end
      end
    end else begin : g_write
      always_ff @(posedge pair_clk) begin
        stored <= {new_second, new_first};
      end
    end
  end

  assign pair_count = count;

  for (genvar l = 0; l < 9; l++) begin : g_line
    assign lines[l*8*LATTICE +: 8*LATTICE] = pairs[l/2][(l%2)*8*LATTICE +: 8*LATTICE];
  end

  // Checks wait for the first reset, since every register may start at any
  // value in simulation.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  always_comb begin
    assert (!reset_seen || !rst_n || count <= 4'd9);
  end

endmodule
