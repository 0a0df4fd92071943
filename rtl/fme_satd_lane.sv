// ============================================================================
// fme_satd_lane.sv
// 4x4 Hadamard transform and absolute sum
// ============================================================================

module fme_satd_lane (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_mode,

  input  logic          residual_valid,
  input  logic [159:0]  residual,

  output logic          satd_valid,
  output logic [17:0]   satd
);

  function automatic logic [47:0] butterfly_row(input logic signed [11:0] a, input logic signed [11:0] b,
                                                input logic signed [11:0] c, input logic signed [11:0] d);
    logic signed [11:0] sum_first;
    logic signed [11:0] sum_second;
    logic signed [11:0] difference_first;
    logic signed [11:0] difference_second;
    sum_first         = a + b;
    sum_second        = c + d;
    difference_first  = a - b;
    difference_second = c - d;
    return {difference_first + difference_second, difference_first - difference_second,
            sum_first - sum_second, sum_first + sum_second};
  endfunction

  function automatic logic [55:0] butterfly_column(input logic signed [13:0] a, input logic signed [13:0] b,
                                                   input logic signed [13:0] c, input logic signed [13:0] d);
    logic signed [13:0] sum_first;
    logic signed [13:0] sum_second;
    logic signed [13:0] difference_first;
    logic signed [13:0] difference_second;
    sum_first         = a + b;
    sum_second        = c + d;
    difference_first  = a - b;
    difference_second = c - d;
    return {difference_first + difference_second, difference_first - difference_second,
            sum_first - sum_second, sum_first + sum_second};
  endfunction

  // --------------------------------------------------------------------------
  // Stage valids
  // --------------------------------------------------------------------------

  logic row_valid;
  logic column_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_valid    <= 1'b0;
      column_valid <= 1'b0;
      satd_valid   <= 1'b0;
    end else begin
      row_valid    <= residual_valid;
      column_valid <= row_valid;
      satd_valid   <= column_valid;
    end
  end

  logic row_clk;
  logic column_clk;
  logic sum_clk;

  fme_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (residual_valid),
    .test_enable (test_mode),
    .gated_clk   (row_clk)
  );

  fme_clock_gate u_column_gate (
    .clk         (clk),
    .enable      (row_valid),
    .test_enable (test_mode),
    .gated_clk   (column_clk)
  );

  fme_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (column_valid),
    .test_enable (test_mode),
    .gated_clk   (sum_clk)
  );

  // --------------------------------------------------------------------------
  // Hadamard rows
  // --------------------------------------------------------------------------

  logic [191:0] row_transform;

  always_ff @(posedge row_clk) begin
    for (int j = 0; j < 4; j++) begin
      row_transform[48*j +: 48] <= butterfly_row(12'($signed(residual[40*j +: 10])),
                                                 12'($signed(residual[40*j + 10 +: 10])),
                                                 12'($signed(residual[40*j + 20 +: 10])),
                                                 12'($signed(residual[40*j + 30 +: 10])));
    end
  end

  // --------------------------------------------------------------------------
  // Hadamard columns
  // --------------------------------------------------------------------------

  // Negative coefficients are stored inverted, with their signs, and the
  // missing ones are added as a count in the next stage. This keeps the
  // negation out of the adder tree.
  logic [207:0] column_magnitude;
  logic [15:0]  column_sign;

  always_ff @(posedge column_clk) begin
    for (int i = 0; i < 4; i++) begin
      logic [55:0] column;
      column = butterfly_column(14'($signed(row_transform[12*i +: 12])),
                                14'($signed(row_transform[48 + 12*i +: 12])),
                                14'($signed(row_transform[96 + 12*i +: 12])),
                                14'($signed(row_transform[144 + 12*i +: 12])));
      for (int j = 0; j < 4; j++) begin
        logic [13:0] coefficient;
        coefficient                         = column[14*j +: 14];
        column_magnitude[13*(4*j + i) +: 13] <= coefficient[13] ? ~coefficient[12:0] : coefficient[12:0];
        column_sign[4*j + i]                 <= coefficient[13];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Absolute sum
  // --------------------------------------------------------------------------

  logic [17:0] absolute_total;

  always_comb begin
    logic [17:0] total;
    logic [4:0]  negatives;
    total     = 18'd0;
    negatives = 5'd0;
    for (int k = 0; k < 16; k++) begin
      total     = total + {5'd0, column_magnitude[13*k +: 13]};
      negatives = negatives + {4'd0, column_sign[k]};
    end
    absolute_total = total + {13'd0, negatives};
  end

  always_ff @(posedge sum_clk) begin
    satd <= absolute_total;
  end

endmodule
