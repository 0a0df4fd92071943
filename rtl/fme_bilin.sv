// ============================================================================
// fme_bilin.sv
// Candidate select, quarter-pel average and residual upsampling
// ============================================================================

module fme_bilin #(
  parameter int SATD_LANES = 2
) (
  input  logic                      clk,
  input  logic                      test_mode,

  // Half-lines of the current block row
  input  logic [2375:0]             lines,

  // One candidate block per lane
  input  logic [2*SATD_LANES-1:0]   issue_column,
  input  logic [2*SATD_LANES-1:0]   issue_first_x,
  input  logic [2*SATD_LANES-1:0]   issue_first_y,
  input  logic [2*SATD_LANES-1:0]   issue_second_x,
  input  logic [2*SATD_LANES-1:0]   issue_second_y,

  output logic [128*SATD_LANES-1:0] pred,

  // Base residual rows for one enhancement row
  input  logic                      upsample_valid,
  input  logic                      upsample_even,
  input  logic                      upsample_bt8,
  input  logic [71:0]               base_first,
  input  logic [71:0]               base_second,

  output logic [143:0]              upsampled
);

  localparam int LATTICE = 33;

  // --------------------------------------------------------------------------
  // Candidate select and average
  // --------------------------------------------------------------------------

  // Lane l of two only ever takes block columns of its own parity
  function automatic logic column_reachable(input int lane, input int column);
    if (SATD_LANES == 2) begin
      return (column % 2) == lane;
    end
    return 1'b1;
  endfunction

  function automatic logic [7:0] pick(input logic [7:0] patch [9][9], input int row, input int col,
                                      input logic [1:0] offset_x, input logic [1:0] offset_y);
    logic [7:0] row_values [3];
    for (int k = 0; k < 3; k++) begin
      case (offset_x)
        2'd0:    row_values[k] = patch[row + k][col];
        2'd1:    row_values[k] = patch[row + k][col + 1];
        default: row_values[k] = patch[row + k][col + 2];
      endcase
    end
    case (offset_y)
      2'd0:    return row_values[0];
      2'd1:    return row_values[1];
      default: return row_values[2];
    endcase
  endfunction

  for (genvar lane = 0; lane < SATD_LANES; lane++) begin : g_lane
    logic [7:0]   patch [9][9];
    logic [1:0]   column;
    logic [127:0] average;

    assign pred[128*lane +: 128] = average;

    assign column = issue_column[2*lane +: 2];

    always_comb begin
      for (int r = 0; r < 9; r++) begin
        for (int c = 0; c < 9; c++) begin
          patch[r][c] = 8'd0;
          for (int b = 0; b < 4; b++) begin
            if (column_reachable(lane, b) && column == 2'(b)) begin
              patch[r][c] = lines[r*8*LATTICE + 8*(8*b + c) +: 8];
            end
          end
        end
      end
    end

    always_comb begin
      for (int j = 0; j < 4; j++) begin
        for (int i = 0; i < 4; i++) begin
          average[8*(4*j + i) +: 8] = 8'(({1'b0, pick(patch, 2*j, 2*i, issue_first_x[2*lane +: 2], issue_first_y[2*lane +: 2])}
                                         + {1'b0, pick(patch, 2*j, 2*i, issue_second_x[2*lane +: 2], issue_second_y[2*lane +: 2])}
                                         + 9'd1) >> 1);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Residual upsampling
  // --------------------------------------------------------------------------

  // Weights are carried in quarters (1 and 3 for 4 and 12), so the final
  // rounding is (sum + 8) >> 4.
  function automatic logic signed [11:0] weigh(input logic signed [8:0] light, input logic signed [8:0] heavy);
    return 12'(light) + (12'(heavy) <<< 1) + 12'(heavy);
  endfunction

  logic signed [11:0] first_sum  [16];
  logic signed [11:0] second_sum [16];
  logic [143:0]       upsampled_next;

  always_comb begin
    for (int x = 0; x < 16; x++) begin
      int k;
      int neighbour;
      logic edge_block;
      k = x / 2;
      if (x % 2 == 0) begin
        edge_block = (k == 0) || (!upsample_bt8 && k == 4);
        neighbour  = edge_block ? k : k - 1;
      end else begin
        edge_block = (k == 7) || (!upsample_bt8 && k == 3);
        neighbour  = edge_block ? k : k + 1;
      end
      first_sum[x]  = weigh(base_first[9*neighbour +: 9], base_first[9*k +: 9]);
      second_sum[x] = weigh(base_second[9*neighbour +: 9], base_second[9*k +: 9]);
    end
  end

  always_comb begin
    for (int x = 0; x < 16; x++) begin
      logic signed [13:0] light;
      logic signed [13:0] heavy;
      logic signed [13:0] total;
      light = upsample_even ? 14'(first_sum[x]) : 14'(second_sum[x]);
      heavy = upsample_even ? 14'(second_sum[x]) : 14'(first_sum[x]);
      total = light + (heavy <<< 1) + heavy + 14'sd8;
      upsampled_next[9*x +: 9] = 9'(total >>> 4);
    end
  end

  logic upsample_clk;

  fme_clock_gate u_upsample_gate (
    .clk         (clk),
    .enable      (upsample_valid),
    .test_enable (test_mode),
    .gated_clk   (upsample_clk)
  );

  always_ff @(posedge upsample_clk) begin
    upsampled <= upsampled_next;
  end

endmodule
